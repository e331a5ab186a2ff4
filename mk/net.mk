NET_BUILD := $(BUILD)/net
NET_SOURCES := rtl/gen/regmap_pkg.sv rtl/net/net_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
  rtl/net/net_frame_fifo.sv rtl/net/net_rgmii_rx.sv rtl/net/net_rgmii_tx.sv rtl/net/net_mac_rx.sv \
  rtl/net/net_mac_tx.sv rtl/net/net_stream.sv rtl/net/net_control.sv \
  rtl/net/net_bridge.sv rtl/net/net_regs.sv rtl/net/net_mdio.sv rtl/net/net_top.sv
NET_DDR_MODELS := sim/ecp5/DELAYG.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v
NET_SYS_MHZ ?= 133
NET_ETH_MHZ ?= 167
NET_SEED ?= 1

.PHONY: net-lint net-synth net-timing

# every tool must accept the sources without a warning
net-lint:
	@mkdir -p $(NET_BUILD)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps sim/ecp5/lint.vlt rtl/common/lint.vlt \
	  rtl/net/lint.vlt $(NET_DDR_MODELS) $(NET_SOURCES) --top-module net_top
	iverilog -g2012 -o $(NET_BUILD)/lint.vvp -s net_top $(NET_DDR_MODELS) $(NET_SOURCES) 2> $(NET_BUILD)/iverilog.txt; \
	  status=$$?; grep -v "sorry: constant selects" $(NET_BUILD)/iverilog.txt; \
	  test $$status -eq 0 && ! grep -qv "sorry: constant selects" $(NET_BUILD)/iverilog.txt
	yosys -q -p "read_slang --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(NET_SOURCES) --top net_top"

net-synth:
	@mkdir -p $(NET_BUILD)
	yosys -q -l $(NET_BUILD)/synth.log -p "read_slang --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(NET_SOURCES) --top net_top; synth_ecp5 -nowidelut -top net_top -json $(NET_BUILD)/net_top.json; \
	  tee -o $(NET_BUILD)/net_top_cells.txt stat"

# Out of context the RGMII DDR cells cannot be placed in I/O tiles, so the
# behavioral models stand in for them, and the MDIO pin becomes an internal net.
net-timing:
	@mkdir -p $(NET_BUILD)
	yosys -q -l $(NET_BUILD)/timing_synth.log -p "read_slang $(NET_DDR_MODELS) $(NET_SOURCES) --top net_top; \
	  hierarchy -top net_top; proc; delete -port net_top/eth_mdio; tribuf -logic; \
	  synth_ecp5 -nowidelut -top net_top -json $(NET_BUILD)/timing.json"
	printf 'ctx.addClock("eth_rxc", %s)\nctx.addClock("eth_tx_clk", %s)\nctx.addClock("sys_clk", %s)\n' \
	  $(NET_ETH_MHZ) $(NET_ETH_MHZ) $(NET_SYS_MHZ) > $(NET_BUILD)/clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json $(NET_BUILD)/timing.json \
	  --pre-pack $(NET_BUILD)/clocks.py --seed $(NET_SEED) --report $(NET_BUILD)/timing_report.json \
	  -l $(NET_BUILD)/timing.log
