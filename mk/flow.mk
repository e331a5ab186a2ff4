FLOW := $(BUILD)/flow
TOP ?= snowpack_top
RTL_FILES ?= $(sort $(shell find rtl -name '*.sv'))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
LINT_CONFIGS := $(sort $(shell find rtl sim -name '*.vlt'))
LPF ?= constraints/snowpack.lpf
CLOCK_TABLE ?= constraints/clocks.csv
CROSSING_TABLE ?= constraints/crossings.csv
ESTIMATES := constraints/estimates.csv
SEED := $(shell cat constraints/seed)
SEEDS := $(SEED) $(shell echo $$(( $(SEED) + 1 )) $$(( $(SEED) + 2 )) $$(( $(SEED) + 3 )))
DEVICE_OPTIONS := --85k --package CABGA381 --speed 8
# router1 had 238,000 of 256,000 arcs left after 13 minutes on the full design, router2 finished in 8
PNR_OPTIONS := $(DEVICE_OPTIONS) --placer static --router router2
ECP5_CELLS := $(FLOW)/ecp5_cells.v

VARIANT_waveform := 0
VARIANT_pulse := 1
VARIANT_NUMBER = $(or $(VARIANT_$(VARIANT)),$(error VARIANT must be waveform or pulse))
OUT := $(FLOW)/$(VARIANT)

.PHONY: pins pins-check lint synth pack pnr seeds ooc full flow-clean FORCE

# content keys: a stage reruns when the hash of its inputs and settings changes, never for a new date
define content_key
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# pin plan
pins:
	$(PYTHON) tools/pinplan.py --lpf $(LPF) --rst doc/gen/pins.rst

pins-check:
	@mkdir -p $(FLOW)/pins
	$(PYTHON) tools/pinplan.py --lpf $(FLOW)/pins/snowpack.lpf --rst $(FLOW)/pins/pins.rst
	diff -u $(LPF) $(FLOW)/pins/snowpack.lpf
	diff -u doc/gen/pins.rst $(FLOW)/pins/pins.rst

# lint
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -Mdir $(FLOW)/lint --top-module $(TOP) $(LINT_CONFIGS) $(RTL_FILES) $(SIM_MODELS)

# synthesis
SYNTH_SETTINGS = "$(TOP) VARIANT=$(VARIANT_NUMBER) synth_ecp5 -nowidelut" "$$(yosys -V)"

$(ECP5_CELLS): FORCE
	@mkdir -p $(@D)
	@tools/ecp5_cells.sh $@

$(OUT)/synth.key: $(ECP5_CELLS) FORCE
	$(call content_key,$(SYNTH_SETTINGS),$(RTL_FILES) $(ECP5_CELLS))

$(OUT)/snowpack.json: $(OUT)/synth.key
	@echo "yosys: $(TOP) VARIANT=$(VARIANT_NUMBER), $(words $(RTL_FILES)) files, log in $(OUT)/synth.log"
	@yosys -q -l $(OUT)/synth.log -p "read_slang --top $(TOP) -G VARIANT=$(VARIANT_NUMBER) --empty-blackboxes -v $(ECP5_CELLS) $(RTL_FILES); synth_ecp5 -nowidelut -top $(TOP) -json $@.tmp; tee -q -o $(OUT)/stat.json stat -json" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(OUT)/synth.log | head -40; exit 1; }
	mv $@.tmp $@

synth: $(OUT)/snowpack.json
	@$(PYTHON) tools/flow_report.py synth --stat $(OUT)/stat.json --estimates $(ESTIMATES) --variant $(VARIANT) \
	    > $(OUT)/utilization.txt; status=$$?; cat $(OUT)/utilization.txt; exit $$status

# packing
$(OUT)/pack.key: $(OUT)/snowpack.json FORCE
	$(call content_key,"$(DEVICE_OPTIONS)" "$$(nextpnr-ecp5 --version 2>&1)",$< $(LPF))

$(OUT)/packed.json: $(OUT)/pack.key
	@echo "nextpnr-ecp5: pack $(OUT)/snowpack.json with $(LPF), log in $(OUT)/pack.log"
	@nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(OUT)/snowpack.json --lpf $(LPF) --pack-only --write $@.tmp \
	    --log $(OUT)/pack.log > /dev/null 2>&1 || { grep -E "^ERROR" $(OUT)/pack.log; exit 1; }
	mv $@.tmp $@

pack: $(OUT)/packed.json
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO):" $(OUT)/pack.log

# place and route, full size; a run that ends with a report is judged by the summary
.PRECIOUS: $(OUT)/seed-%/pnr.key $(OUT)/seed-%/report.json

$(OUT)/seed-%/pnr.key: $(OUT)/snowpack.json FORCE
	$(call content_key,"$(PNR_OPTIONS) --seed $*" "$$(nextpnr-ecp5 --version 2>&1)",$< $(LPF))

$(OUT)/seed-%/report.json: $(OUT)/seed-%/pnr.key
	rm -f $@ $(@D)/report.tmp
	status=0; nextpnr-ecp5 $(PNR_OPTIONS) --seed $* --json $(OUT)/snowpack.json --lpf $(LPF) \
	    --write $(@D)/routed.json --report $(@D)/report.tmp --placed-svg $(@D)/placed.svg \
	    --log $(@D)/pnr.log > /dev/null 2>&1 || status=$$?; \
	if [ -f $(@D)/report.tmp ]; then mv $(@D)/report.tmp $@; else grep -E "^ERROR" $(@D)/pnr.log; exit $$status; fi
	if command -v rsvg-convert > /dev/null; then rsvg-convert -w 2048 $(@D)/placed.svg -o $(@D)/placed.png; fi
	$(PYTHON) tools/placement_png.py $(@D)/routed.json $(@D)/placement.png --source "$(VARIANT) image, seed $*" > /dev/null

run_list = $(foreach seed,$(1),$(seed):$(OUT)/seed-$(seed)/pnr.log:$(OUT)/seed-$(seed)/report.json)

pnr: $(OUT)/seed-$(SEED)/report.json
	@$(PYTHON) tools/flow_report.py full --clocks $(CLOCK_TABLE) --crossings $(CROSSING_TABLE) --estimates $(ESTIMATES) --variant $(VARIANT) \
	    $(call run_list,$(SEED)) > $(OUT)/summary-$(SEED).txt; status=$$?; cat $(OUT)/summary-$(SEED).txt; exit $$status

# nextpnr places on one core, so the seeds run two at a time
seeds:
	-$(MAKE) -j2 -k $(foreach seed,$(SEEDS),$(OUT)/seed-$(seed)/report.json)
	@$(PYTHON) tools/flow_report.py full --clocks $(CLOCK_TABLE) --crossings $(CROSSING_TABLE) --estimates $(ESTIMATES) --variant $(VARIANT) \
	    $(call run_list,$(SEEDS)) > $(OUT)/summary-seeds.txt; status=$$?; cat $(OUT)/summary-seeds.txt; exit $$status

# out of context, for one unit
ooc:
	tools/ooc.sh $(if $(filter command line,$(origin TOP)),$(TOP),$(error set TOP=<module>)) \
	    $(or $(FREQ),$(error set FREQ=<MHz>)) "$(CLOCKS)" $(OOC_FILES)

# every full-size result; other areas append their targets to FULL_TARGETS
FULL_TARGETS += pins-check flow-full

.PHONY: flow-full
flow-full:
	$(MAKE) synth seeds VARIANT=waveform
	$(MAKE) synth seeds VARIANT=pulse

full:
	$(MAKE) -k $(FULL_TARGETS)

flow-clean:
	rm -rf $(FLOW)
