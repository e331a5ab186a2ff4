CAPTURE_BUILD := $(BUILD)/capture
CAPTURE_MODELS := $(wildcard sim/ecp5/*.v)
CAPTURE_COMMON := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/toggle_xfer.sv
CAPTURE_SIDE := rtl/gen/regmap_pkg.sv $(CAPTURE_COMMON) rtl/capture/capture_pkg.sv rtl/capture/capture_fifo.sv \
	rtl/capture/lane_word.sv rtl/capture/lane_trainer.sv rtl/capture/lane_control.sv rtl/capture/lane_side.sv
CAPTURE_REGS := rtl/gen/regmap_pkg.sv rtl/capture/capture_pkg.sv rtl/capture/adc_spi.sv rtl/capture/capture_regs.sv
CAPTURE_LINT := sim/ecp5/lint.vlt rtl/common/lint.vlt rtl/capture/lint.vlt
CAPTURE_CAP_MHZ ?= 187
CAPTURE_SEED ?= 1
CAPTURE_SYS_MHZ ?= 133
CAPTURE_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: capture-lint capture-models-lint capture-timing capture-regs-timing

capture-models-lint:
	for model in $(CAPTURE_MODELS); do \
	  verilator --lint-only -Wall --timing sim/ecp5/lint.vlt $$model --top-module $$(basename $$model .v) || exit 1; \
	done

capture-lint: capture-models-lint
	verilator --lint-only -Wall --timing $(CAPTURE_LINT) $(CAPTURE_MODELS) $(CAPTURE_SIDE) --top-module lane_side
	verilator --lint-only -Wall --timing $(CAPTURE_LINT) $(CAPTURE_REGS) --top-module capture_regs
	@mkdir -p $(CAPTURE_BUILD)
	iverilog -g2012 -o $(CAPTURE_BUILD)/lint_side.vvp $(CAPTURE_MODELS) $(CAPTURE_SIDE)
	iverilog -g2012 -o $(CAPTURE_BUILD)/lint_regs.vvp $(CAPTURE_REGS)

# lane_side needs its pins, because nextpnr packs DELAYF and IDDRX2F only next to
# a placed input; the harness puts one side on the ADC A pins of the pin plan
capture-timing:
	@mkdir -p $(CAPTURE_BUILD)/timing
	grep -E '"(clk_sample|clk25|adc_a_[a-z]+(\[[0-9]+\])?|led\[[0-3]\]|trig_out)"' constraints/snowpack.lpf \
	  | grep -v FREQUENCY > $(CAPTURE_BUILD)/timing/side.lpf
	printf 'FREQUENCY PORT "clk_sample" 107 MHZ;\nFREQUENCY PORT "clk25" 133 MHZ;\nFREQUENCY PORT "adc_a_dco" 373 MHZ;\n' \
	  >> $(CAPTURE_BUILD)/timing/side.lpf
	printf 'ctx.addClock("cap_clk", $(CAPTURE_CAP_MHZ))\n' > $(CAPTURE_BUILD)/timing/clocks.py
	yosys -q -l $(CAPTURE_BUILD)/timing/synth.log -p "read_slang --empty-blackboxes -v $(CAPTURE_CELLS) \
	  $(CAPTURE_SIDE) rtl/capture/lane_side_timing.sv --top lane_side_timing; \
	  synth_ecp5 -nowidelut -top lane_side_timing -json $(CAPTURE_BUILD)/timing/side.json; \
	  tee -o $(CAPTURE_BUILD)/timing/stat.txt stat"
	set -o pipefail; nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed $(CAPTURE_SEED) --json $(CAPTURE_BUILD)/timing/side.json \
	  --lpf $(CAPTURE_BUILD)/timing/side.lpf --pre-pack $(CAPTURE_BUILD)/timing/clocks.py \
	  --report $(CAPTURE_BUILD)/timing/report.json 2>&1 | tee $(CAPTURE_BUILD)/timing/pnr.log
	grep -q "Program finished normally" $(CAPTURE_BUILD)/timing/pnr.log
	awk '/Routing complete/ {routed = 1} routed && /FAIL at/ {failed = 1} END {exit failed || !routed}' \
	  $(CAPTURE_BUILD)/timing/pnr.log

# out of context the SDIO tristate has no pad to merge into, so it is timed as logic
capture-regs-timing:
	@mkdir -p $(CAPTURE_BUILD)/regs
	yosys -q -l $(CAPTURE_BUILD)/regs/synth.log -p "read_slang $(CAPTURE_REGS) --top capture_regs; \
	  proc; tribuf -formal; synth_ecp5 -nowidelut -top capture_regs -json $(CAPTURE_BUILD)/regs/regs.json; \
	  tee -o $(CAPTURE_BUILD)/regs/stat.txt stat"
	set -o pipefail; nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --seed $(CAPTURE_SEED) \
	  --json $(CAPTURE_BUILD)/regs/regs.json --freq $(CAPTURE_SYS_MHZ) 2>&1 | tee $(CAPTURE_BUILD)/regs/pnr.log
	grep -q "Program finished normally" $(CAPTURE_BUILD)/regs/pnr.log
	awk '/Routing complete/ {routed = 1} routed && /FAIL at/ {failed = 1} END {exit failed || !routed}' \
	  $(CAPTURE_BUILD)/regs/pnr.log
