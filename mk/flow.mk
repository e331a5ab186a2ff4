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
PNR_OPTIONS = $(DEVICE_OPTIONS) --placer static --router router2 $(PNR_FLOORPLAN_OPTIONS)
ECP5_CELLS := $(FLOW)/ecp5_cells.v

VARIANT_waveform := 0
VARIANT_pulse := 1
VARIANT_NUMBER = $(or $(VARIANT_$(VARIANT)),$(error VARIANT must be waveform or pulse))
GOLDEN ?= 0

# page 0 reads the first 8 hex digits of the commit, so a tree outside git must be given BUILD_ID
ifeq ($(origin BUILD_ID),undefined)
BUILD_ID := $(shell git rev-parse --verify --quiet HEAD 2> /dev/null | cut -c1-8)
endif
BUILD_ID_HEX = $(if $(BUILD_ID),$(if $(shell echo '$(BUILD_ID)' | grep -Ex '[0-9a-fA-F]{8}'),$(BUILD_ID),\
    $(error BUILD_ID=$(BUILD_ID) is not 8 hex digits)),\
    $(error no BUILD_ID: git rev-parse HEAD found no commit here, so give BUILD_ID=<8 hex digits> on the command line))
OUT := $(FLOW)/$(VARIANT)$(if $(filter 1,$(GOLDEN)),-golden)

.PHONY: pins pins-check lint shell variant synth pack pnr seeds shell-check ooc full flow-clean FORCE

# content keys: a stage reruns when the hash of its inputs and settings changes, never for a new date
# The temporary file is named by the shell's process, because the runs of make full look at the same
# keys from several make processes at once.
define content_key
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { printf '%s\n' $(1); sha256sum $(2); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# Synthesis runs in three stages. The shell is synthesized with variant_core as
# a black box whose instance parameters are removed, the variant core alone
# with the image parameters, and the two netlists are linked and flattened
# without further optimization. The shell key holds no variant file, so an edit
# of the variant core leaves the shell netlist as it is.
VARIANT_TOP := variant_core
VARIANT_FOLDERS := rtl/variant rtl/waveform rtl/pulse rtl/chan
SHARED_FOLDERS := rtl/common rtl/gen
SHELL_FILES ?= $(filter-out $(addsuffix /%,$(VARIANT_FOLDERS)),$(RTL_FILES))
VARIANT_FILES ?= $(filter $(addsuffix /%,$(VARIANT_FOLDERS) $(SHARED_FOLDERS)),$(RTL_FILES))
IMAGE_PARAMETERS = -G VARIANT=$(VARIANT_NUMBER) -G GOLDEN=$(GOLDEN) -G BUILD_ID=32'h$(BUILD_ID_HEX)
VARIANT_PORTS := $(FLOW)/$(VARIANT_TOP)_ports.sv

$(ECP5_CELLS): FORCE
	@mkdir -p $(@D)
	@tools/ecp5_cells.sh $@

# the black box is the port list of the variant core, rewritten only when it changes
$(VARIANT_PORTS): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sed -n '/^module $(VARIANT_TOP)\b/,/^);/p' $(VARIANT_FILES) > $$new; \
	[ -s $$new ] || { echo "no module $(VARIANT_TOP) in VARIANT_FILES" >&2; rm $$new; exit 1; }; \
	echo endmodule >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

SHELL_SETTINGS = "$(TOP) $(IMAGE_PARAMETERS) black box $(VARIANT_TOP) synth_ecp5 -nowidelut" "$$(yosys -V)"

$(OUT)/shell.key: $(ECP5_CELLS) $(VARIANT_PORTS) FORCE
	$(call content_key,$(SHELL_SETTINGS),$(SHELL_FILES) $(VARIANT_PORTS) $(ECP5_CELLS))

$(OUT)/shell.json: $(OUT)/shell.key
	@echo "yosys: shell $(TOP) VARIANT=$(VARIANT_NUMBER) GOLDEN=$(GOLDEN), $(words $(SHELL_FILES)) files, log in $(OUT)/shell.log"
	@yosys -q -l $(OUT)/shell.log -p "read_slang --top $(TOP) $(IMAGE_PARAMETERS) --empty-blackboxes -v $(ECP5_CELLS) $(VARIANT_PORTS) $(SHELL_FILES); \
	    setparam -unset VARIANT -unset GOLDEN -unset BUILD_ID t:$(VARIANT_TOP); synth_ecp5 -nowidelut -top $(TOP); \
	    tee -q -o $(OUT)/shell_stat.json stat -json; delete =A:blackbox =A:whitebox; write_json $@.tmp" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(OUT)/shell.log | head -40; exit 1; }
	mv $@.tmp $@

VARIANT_SETTINGS = "$(VARIANT_TOP) $(IMAGE_PARAMETERS) synth_ecp5 -nowidelut" "$$(yosys -V)"

$(OUT)/variant.key: $(ECP5_CELLS) FORCE
	$(call content_key,$(VARIANT_SETTINGS),$(VARIANT_FILES) $(ECP5_CELLS))

$(OUT)/variant.json: $(OUT)/variant.key
	@echo "yosys: $(VARIANT_TOP) VARIANT=$(VARIANT_NUMBER) GOLDEN=$(GOLDEN) BUILD_ID=$(BUILD_ID_HEX), $(words $(VARIANT_FILES)) files, log in $(OUT)/variant.log"
	@yosys -q -l $(OUT)/variant.log -p "read_slang --top $(VARIANT_TOP) $(IMAGE_PARAMETERS) --empty-blackboxes -v $(ECP5_CELLS) $(VARIANT_FILES); \
	    synth_ecp5 -nowidelut -top $(VARIANT_TOP); tee -q -o $(OUT)/variant_stat.json stat -json; write_json $@.tmp" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(OUT)/variant.log | head -40; exit 1; }
	mv $@.tmp $@

# the variant netlist brings the cell library, so the shell netlist carries none
$(OUT)/link.key: $(OUT)/shell.json $(OUT)/variant.json FORCE
	$(call content_key,"link $(TOP) $(VARIANT_TOP)" "$$(yosys -V)",$(OUT)/shell.json $(OUT)/variant.json)

$(OUT)/snowpack.json: $(OUT)/link.key
	@echo "yosys: link $(OUT)/shell.json and $(OUT)/variant.json, log in $(OUT)/link.log"
	@yosys -q -l $(OUT)/link.log -p "read_json $(OUT)/variant.json; read_json $(OUT)/shell.json; hierarchy -top $(TOP); \
	    flatten -noscopeinfo; select -assert-none t:$(VARIANT_TOP); tee -q -o $(OUT)/stat.json stat -json; write_json $@.tmp" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(OUT)/link.log | head -40; exit 1; }
	mv $@.tmp $@

shell: $(OUT)/shell.json

variant: $(OUT)/variant.json

synth: $(OUT)/snowpack.json
	@$(PYTHON) tools/flow_report.py synth --stat $(OUT)/stat.json --estimates $(ESTIMATES) --variant $(VARIANT) \
	    --part shell=$(OUT)/shell_stat.json --part $(VARIANT_TOP)=$(OUT)/variant_stat.json \
	    > $(OUT)/utilization.txt; status=$$?; cat $(OUT)/utilization.txt; exit $$status

# The shell netlists of the waveform image, the pulse image and a golden build
# with another build identifier must be the same, cell for cell.
CHECK_BUILD_ID := 5eb0c4ec

shell-check:
	@$(MAKE) --no-print-directory shell VARIANT=waveform GOLDEN=0
	@$(MAKE) --no-print-directory shell VARIANT=pulse GOLDEN=0
	@$(MAKE) --no-print-directory shell VARIANT=waveform GOLDEN=1 BUILD_ID=$(CHECK_BUILD_ID)
	$(PYTHON) tools/netlist_hash.py --top $(TOP) $(FLOW)/waveform/shell.json $(FLOW)/pulse/shell.json \
	    $(FLOW)/waveform-golden/shell.json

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

$(OUT)/seed-%/pnr.key: $(OUT)/snowpack.json $(PNR_FLOORPLAN_INPUTS) FORCE
	$(call content_key,"$(PNR_OPTIONS) --seed $*" "$$(nextpnr-ecp5 --version 2>&1)",$< $(LPF) $(PNR_FLOORPLAN_INPUTS))

# router2 has no iteration limit, and on the pulse image its overuse stops falling, so a run ends after
# PNR_TIMEOUT and fails
PNR_TIMEOUT ?= 3h

$(OUT)/seed-%/report.json: $(OUT)/seed-%/pnr.key
	rm -f $@ $(@D)/report.tmp
	status=0; timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_OPTIONS) --seed $* --json $(OUT)/snowpack.json --lpf $(LPF) \
	    --write $(@D)/routed.json --textcfg $(@D)/snowpack.config --report $(@D)/report.tmp --placed-svg $(@D)/placed.svg \
	    --log $(@D)/pnr.log > /dev/null 2>&1 || status=$$?; \
	if [ -f $(@D)/report.tmp ]; then mv $(@D)/report.tmp $@; else grep -E "^ERROR" $(@D)/pnr.log; \
	    [ $$status -ne 124 ] || echo "nextpnr-ecp5 stopped after $(PNR_TIMEOUT), see $(@D)/pnr.log" >&2; exit $$status; fi
	if command -v rsvg-convert > /dev/null; then rsvg-convert -w 2048 $(@D)/placed.svg -o $(@D)/placed.png; fi
	$(PYTHON) tools/placement_png.py $(@D)/routed.json $(@D)/placement.png --source "$(VARIANT) image, seed $*" \
	    $(if $(SITE_PLAN),--site-plan $(SITE_PLAN)) > /dev/null

run_list = $(foreach seed,$(1),$(seed):$(OUT)/seed-$(seed)/pnr.log:$(OUT)/seed-$(seed)/report.json)

# variant cells may take free sites inside the shell regions, and the summary counts them
SHELL_REGION_COUNT = $(if $(REGION_TABLE),--shell-regions $(REGION_TABLE))

# every planned block on its site after placement
verify_plan = $(if $(SITE_PLAN),for seed in $(1); do [ ! -f $(OUT)/seed-$$seed/routed.json ] || \
    $(PYTHON) tools/site_plan.py verify $(OUT)/seed-$$seed/routed.json $(SITE_PLAN) || exit 1; done)

pnr: $(OUT)/seed-$(SEED)/report.json
	@$(call verify_plan,$(SEED))
	@$(PYTHON) tools/flow_report.py full --clocks $(CLOCK_TABLE) --crossings $(CROSSING_TABLE) --estimates $(ESTIMATES) --variant $(VARIANT) \
	    $(SHELL_REGION_COUNT) $(call run_list,$(SEED)) > $(OUT)/summary-$(SEED).txt; status=$$?; cat $(OUT)/summary-$(SEED).txt; exit $$status

# nextpnr places on one core, so the seeds run two at a time unless SEED_JOBS says otherwise
SEED_JOBS ?= 2

seeds:
	-$(MAKE) -j$(SEED_JOBS) -k $(foreach seed,$(SEEDS),$(OUT)/seed-$(seed)/report.json)
	@$(call verify_plan,$(SEEDS))
	@$(PYTHON) tools/flow_report.py full --clocks $(CLOCK_TABLE) --crossings $(CROSSING_TABLE) --estimates $(ESTIMATES) --variant $(VARIANT) \
	    $(SHELL_REGION_COUNT) $(call run_list,$(SEEDS)) > $(OUT)/summary-seeds.txt; status=$$?; cat $(OUT)/summary-seeds.txt; exit $$status

# out of context, for one unit, in the build folder
ooc:
	OUT=$(FLOW)/ooc/$(TOP) tools/ooc.sh $(if $(filter command line,$(origin TOP)),$(TOP),$(error set TOP=<module>)) \
	    $(or $(FREQ),$(error set FREQ=<MHz>)) "$(CLOCKS)" $(OOC_FILES)

# Every full-size result, in three stages. The three netlists come first, side by side. Then every run
# that needs a netlist or nothing goes at once: other areas append these to FULL_TARGETS. Last come the
# targets that read the routed images or synthesize a shell again, appended to FULL_ROUTED_TARGETS.
FULL_TARGETS += pins-check flow-full
FULL_ROUTED_TARGETS += shell-check
FULL_JOBS ?= 12

IMAGE_OPTIONS_waveform := VARIANT=waveform GOLDEN=0
IMAGE_OPTIONS_pulse := VARIANT=pulse GOLDEN=0
IMAGE_OPTIONS_golden := VARIANT=waveform GOLDEN=1

.PHONY: flow-full flow-netlists flow-fragments flow-synth-% flow-seeds-% flow-golden

flow-synth-%:
	$(MAKE) --no-print-directory synth $(IMAGE_OPTIONS_$*)

flow-netlists: flow-synth-waveform flow-synth-pulse flow-synth-golden

# the floorplan fragments of the waveform and golden runs share one folder, so they are written first
flow-fragments:
	$(MAKE) --no-print-directory floorplan $(IMAGE_OPTIONS_waveform)
	$(MAKE) --no-print-directory floorplan $(IMAGE_OPTIONS_golden)
	$(MAKE) --no-print-directory floorplan $(IMAGE_OPTIONS_pulse)

flow-seeds-%:
	$(MAKE) --no-print-directory seeds VARIANT=$* SEED_JOBS=4

flow-golden:
	$(MAKE) --no-print-directory pnr $(IMAGE_OPTIONS_golden)

# the four seeds of both images and the golden image's committed seed, nine runs side by side
flow-full:
	$(MAKE) -j3 -k flow-netlists
	$(MAKE) flow-fragments
	status=0; $(MAKE) -j3 -k flow-seeds-waveform flow-seeds-pulse flow-golden || status=1; \
	$(MAKE) flash || status=1; exit $$status

full:
	$(MAKE) -j3 -k flow-netlists
	status=0; $(MAKE) -j$(FULL_JOBS) -k $(FULL_TARGETS) || status=1; \
	$(MAKE) -k $(FULL_ROUTED_TARGETS) || status=1; exit $$status

flow-clean:
	rm -rf $(FLOW)
