WAVE_BUILD := $(BUILD)/wave

WAVE_RTL := rtl/gen/regmap_pkg.sv \
	rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/toggle_xfer.sv \
	rtl/common/settings_copy.sv rtl/common/settings_tree.sv rtl/common/status_bridge.sv rtl/common/async_fifo.sv rtl/common/reg_page_port.sv \
	rtl/chan/chan_discriminator.sv \
	rtl/waveform/wave_channel.sv rtl/waveform/wave_coincidence.sv rtl/waveform/wave_builder.sv \
	rtl/waveform/wave_registers.sv rtl/waveform/wave_core.sv \
	rtl/variant/variant_core.sv

WAVE_LINT := rtl/common/lint.vlt rtl/waveform/lint.vlt

# one unit alone out of context, with its clocks a third above target
WAVE_UNITS := wave_channel wave_coincidence wave_builder
wave_clocks_wave_channel     := proc_clk=107 sys_clk=133
wave_clocks_wave_coincidence := proc_clk=107 sys_clk=133
wave_clocks_wave_builder     := clk=133

.PHONY: wave-lint wave-synth wave-timing

wave-lint:
	verilator --lint-only -Wall $(WAVE_LINT) $(WAVE_RTL) --top-module variant_core -GVARIANT=0
	verilator --lint-only -Wall $(WAVE_LINT) $(WAVE_RTL) --top-module variant_core -GVARIANT=1
	iverilog -g2012 -o /dev/null -s variant_core $(WAVE_RTL)

wave-synth: $(WAVE_BUILD)/variant_core_stat.txt

$(WAVE_BUILD)/variant_core_stat.txt: $(WAVE_RTL)
	mkdir -p $(WAVE_BUILD)
	yosys -q -l $(WAVE_BUILD)/variant_core_synth.log -p "read_slang $(WAVE_RTL) --top variant_core; \
		synth_ecp5 -nowidelut -top variant_core -json $(WAVE_BUILD)/variant_core.json; \
		tee -o $@ stat"

wave-timing: $(foreach unit,$(WAVE_UNITS),$(WAVE_BUILD)/$(unit)_route.log)

$(WAVE_BUILD)/%_route.log: $(WAVE_RTL)
	mkdir -p $(WAVE_BUILD)
	yosys -q -l $(WAVE_BUILD)/$*_synth.log -p "read_slang $(WAVE_RTL) --top $*; \
		synth_ecp5 -nowidelut -top $* -json $(WAVE_BUILD)/$*.json"
	printf '%s\n' $(foreach clock,$(wave_clocks_$*),"ctx.addClock('$(word 1,$(subst =, ,$(clock)))', $(word 2,$(subst =, ,$(clock))))") \
		> $(WAVE_BUILD)/$*_clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --seed 1 \
		--json $(WAVE_BUILD)/$*.json --pre-pack $(WAVE_BUILD)/$*_clocks.py \
		--report $(WAVE_BUILD)/$*_report.json --log $@.tmp
	mv $@.tmp $@
	grep -E "Max frequency for clock|Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $@
