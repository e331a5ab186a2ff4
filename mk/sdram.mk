SDRAM_BUILD := $(BUILD)/sdram
SDRAM_CTRL_SOURCES := rtl/sdram/sdram_io_reg.sv rtl/sdram/sdram_ctrl.sv
SDRAM_DMA_SOURCES := rtl/gen/regmap_pkg.sv rtl/sdram/dma_fifo.sv rtl/sdram/dma_registers.sv rtl/sdram/event_dma.sv
SDRAM_IO_MODELS := sim/ecp5/OFS1P3DX.v sim/ecp5/IFS1P3DX.v sim/ecp5/BB.v
SDRAM_MHZ ?= 133
SDRAM_SEED ?= 1

.PHONY: sdram-lint sdram-timing

# every tool must accept the sources without a warning, with the I/O cells and without them
sdram-lint: $(ECP5_CELLS)
	@mkdir -p $(SDRAM_BUILD)
	verilator --lint-only -Wall -Mdir $(SDRAM_BUILD)/lint rtl/sdram/lint.vlt $(SDRAM_CTRL_SOURCES) \
	  -GIO_CELLS=0 --top-module sdram_ctrl
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Mdir $(SDRAM_BUILD)/lint sim/ecp5/lint.vlt \
	  rtl/sdram/lint.vlt $(SDRAM_IO_MODELS) $(SDRAM_CTRL_SOURCES) --top-module sdram_ctrl
	verilator --lint-only -Wall -Mdir $(SDRAM_BUILD)/lint rtl/sdram/lint.vlt $(SDRAM_DMA_SOURCES) --top-module event_dma
	iverilog -g2012 -o $(SDRAM_BUILD)/lint_ctrl.vvp -P sdram_ctrl.IO_CELLS=0 $(SDRAM_CTRL_SOURCES)
	iverilog -g2012 -o $(SDRAM_BUILD)/lint_cells.vvp -s sdram_ctrl $(SDRAM_IO_MODELS) $(SDRAM_CTRL_SOURCES)
	iverilog -g2012 -o $(SDRAM_BUILD)/lint_dma.vvp $(SDRAM_DMA_SOURCES)
	yosys -q -p "read_slang --empty-blackboxes -v $(ECP5_CELLS) $(SDRAM_CTRL_SOURCES) --top sdram_ctrl; hierarchy -check"
	yosys -q -p "read_slang $(SDRAM_DMA_SOURCES) --top event_dma; hierarchy -check"

# Out of context there is no pad for the I/O registers, so plain flops stand in
# for them and the data bus of the controller becomes an internal net.
sdram-timing:
	@mkdir -p $(SDRAM_BUILD)/ooc_sdram_ctrl
	yosys -q -l $(SDRAM_BUILD)/ooc_sdram_ctrl/synth.log -p "read_slang $(SDRAM_CTRL_SOURCES) -G IO_CELLS=0 \
	  --top sdram_ctrl; hierarchy -top sdram_ctrl; proc; delete -port sdram_ctrl/sdram_dq; tribuf -logic; \
	  synth_ecp5 -nowidelut -top sdram_ctrl -json $(SDRAM_BUILD)/ooc_sdram_ctrl/sdram_ctrl.json; \
	  tee -q -o $(SDRAM_BUILD)/ooc_sdram_ctrl/utilization.txt stat"
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --placer static \
	  --json $(SDRAM_BUILD)/ooc_sdram_ctrl/sdram_ctrl.json --freq $(SDRAM_MHZ) --seed $(SDRAM_SEED) \
	  --report $(SDRAM_BUILD)/ooc_sdram_ctrl/report.json --log $(SDRAM_BUILD)/ooc_sdram_ctrl/pnr.log > /dev/null 2>&1 \
	  || { grep ERROR $(SDRAM_BUILD)/ooc_sdram_ctrl/pnr.log; exit 1; }
	$(PYTHON) tools/flow_report.py ooc --log $(SDRAM_BUILD)/ooc_sdram_ctrl/pnr.log \
	  --report $(SDRAM_BUILD)/ooc_sdram_ctrl/report.json --utilization $(SDRAM_BUILD)/ooc_sdram_ctrl/utilization.txt
	OUT=$(abspath $(SDRAM_BUILD))/ooc_event_dma tools/ooc.sh event_dma $(SDRAM_MHZ) "" $(SDRAM_DMA_SOURCES)
