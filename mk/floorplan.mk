FLOORPLAN := $(BUILD)/floorplan
REGION_TABLE ?= constraints/regions.csv
FLOORPLAN_SCRIPT = $(FLOORPLAN)/$(VARIANT)/regions.py

# the pulse image's variant part from the specification's estimates (48,800 less the shell's 16,500 LUT4),
# at the 114 % that the waveform image synthesizes to against its own estimate; its EBR as synthesized,
# 150 with the event queues in block RAM, above the estimates' 122 less 18; eight whole channel groups
# per half, each six multipliers with the five block RAMs of a pulse channel
PULSE_RESERVE := --reserve-luts 32300 --reserve-ebr 150 --reserve-mult 96 --overrun 1.14 --groups 8 --group-mult 6 --group-ebr 5 --beside 3

# The regions stay off in place and route until REGIONS=on. With them the static placer did not
# finish legalising the full image in 87 minutes, because only its legaliser knows the regions.
REGIONS ?= off
# the shell is frozen, so every run takes its lock; SHELL_LOCK= places without it, e.g. to write a new lock
SHELL_LOCK ?= constraints/shell_lock.csv
SHELL_LOCK_SCRIPT = $(FLOORPLAN)/$(VARIANT)/shell_lock.py

# the lock confines every free cell to its own region of free sites
ifeq ($(REGIONS)$(if $(SHELL_LOCK),lock),onlock)
$(error REGIONS=on and SHELL_LOCK=$(SHELL_LOCK) both constrain the free cells; set one of them)
endif

# every block RAM and multiplier of the variant core on its planned site; SITE_PLAN= places without the plan
SITE_PLAN ?= constraints/site_plan_$(VARIANT).csv
SITE_PLAN_SCRIPT = $(FLOORPLAN)/$(VARIANT)/site_plan.py
SITE_GROUPS := constraints/site_groups.csv
LANDING := constraints/landing.csv
SITE_GRID := $(FLOORPLAN)/grid/grid.json
SITE_PLAN_INPUTS = --grid $(SITE_GRID) --groups $(SITE_GROUPS) --regions $(REGION_TABLE) --lock "$(SHELL_LOCK)"

# the lock binds the shell first, so a planned site that the shell holds is reported by the plan
PNR_FLOORPLAN_INPUTS = $(if $(filter on,$(REGIONS)),$(FLOORPLAN_SCRIPT)) $(if $(SHELL_LOCK),$(SHELL_LOCK_SCRIPT)) \
    $(if $(SITE_PLAN),$(SITE_PLAN_SCRIPT))
PNR_FLOORPLAN_OPTIONS = $(foreach script,$(PNR_FLOORPLAN_INPUTS),--pre-place $(script))

.PHONY: floorplan floorplan-check floorplan-doc placement-check site-plan site-plan-check site-plan-current

$(FLOORPLAN)/%/regions.py: $(REGION_TABLE) tools/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) tools/floorplan.py script $(REGION_TABLE) --variant $* -o $@

.PRECIOUS: $(FLOORPLAN)/%/site_plan.key

$(FLOORPLAN)/%/site_plan.key: FORCE
	@[ -f "$(SITE_PLAN)" ] || { echo "no site plan $(SITE_PLAN): make site-plan VARIANT=$* writes it, SITE_PLAN= places without one" >&2; exit 1; }
	$(call content_key,"site plan $(SITE_PLAN)",$(SITE_PLAN) tools/site_plan.py)

$(FLOORPLAN)/%/site_plan.py: $(FLOORPLAN)/%/site_plan.key
	$(PYTHON) tools/site_plan.py fragment $(SITE_PLAN) -o $@

floorplan: $(FLOORPLAN_SCRIPT) $(if $(SHELL_LOCK),$(SHELL_LOCK_SCRIPT)) $(if $(SITE_PLAN),$(SITE_PLAN_SCRIPT))

# regions on the packed netlist: every pattern takes a cell, every region fits its cells
floorplan-check:
	$(MAKE) --no-print-directory synth VARIANT=$(VARIANT)
	@mkdir -p $(FLOORPLAN)/$(VARIANT)
	$(PYTHON) tools/floorplan.py script $(REGION_TABLE) --variant $(VARIANT) --mode check \
	    --summary $(FLOORPLAN)/$(VARIANT)/summary.json -o $(FLOORPLAN)/$(VARIANT)/check.py
	@nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(OUT)/snowpack.json --lpf $(LPF) --run $(FLOORPLAN)/$(VARIANT)/check.py \
	    --log $(FLOORPLAN)/$(VARIANT)/check.log > $(FLOORPLAN)/$(VARIANT)/check.txt 2>&1; status=$$?; \
	grep -E "^floorplan|^ERROR" $(FLOORPLAN)/$(VARIANT)/check.txt; exit $$status
	$(PYTHON) tools/floorplan.py budget $(FLOORPLAN)/$(VARIANT)/summary.json $(PULSE_RESERVE)
	@$(MAKE) --no-print-directory floorplan-doc FLOORPLAN_DOC=$(FLOORPLAN)/sites/floorplan.rst
	diff -u doc/gen/floorplan.rst $(FLOORPLAN)/sites/floorplan.rst

# The document's site table needs the device only, so any netlist serves. It lists the regions of both
# parts of the table, so every image compares it with the same file.
FLOORPLAN_DOC ?= doc/gen/floorplan.rst

floorplan-doc:
	@mkdir -p $(FLOORPLAN)/sites
	yosys -q -p "read_slang --top blink tests/cases/flow/blink.sv; synth_ecp5 -top blink -json $(FLOORPLAN)/sites/blink.json"
	$(PYTHON) tools/floorplan.py script $(REGION_TABLE) --variant waveform --mode sites \
	    --summary $(FLOORPLAN)/sites/summary.json -o $(FLOORPLAN)/sites/sites.py
	nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(FLOORPLAN)/sites/blink.json --lpf tests/cases/flow/blink.lpf \
	    --run $(FLOORPLAN)/sites/sites.py --log $(FLOORPLAN)/sites/sites.log > /dev/null
	$(PYTHON) tools/floorplan.py budget $(FLOORPLAN)/sites/summary.json $(PULSE_RESERVE) --rst $(FLOORPLAN_DOC)

# shell placement of the two routed images on the committed seed, cell for cell; a run that fails
# timing still leaves its routed netlist, so the check goes on and judges the placement alone
placement-check:
	@[ -n "$(SHELL_LOCK)" ] || { echo "placement-check: set SHELL_LOCK=<lock file>, the images are not locked" >&2; exit 1; }
	-$(MAKE) --no-print-directory synth pnr VARIANT=waveform
	-$(MAKE) --no-print-directory synth pnr VARIANT=pulse
	$(PYTHON) tools/placement_compare.py $(FLOW)/waveform/seed-$(SEED)/routed.json $(FLOW)/pulse/seed-$(SEED)/routed.json

# site grid of the device from nextpnr, on a small design
$(SITE_GRID): FORCE
	@mkdir -p $(@D)
	@yosys -q -p "read_slang --top blink tests/cases/flow/blink.sv; synth_ecp5 -top blink -json $(@D)/blink.json"
	@$(PYTHON) tools/site_plan.py grid-script $@ -o $(@D)/grid.py
	@nextpnr-ecp5 $(DEVICE_OPTIONS) --json $(@D)/blink.json --lpf tests/cases/flow/blink.lpf --run $(@D)/grid.py \
	    --log $(@D)/grid.log > /dev/null 2>&1 || { grep -E "^ERROR" $(@D)/grid.log; exit 1; }

# the plan of the image from its netlist, and the landing tiles, which need the device only
site-plan: $(SITE_GRID)
	$(MAKE) --no-print-directory synth VARIANT=$(VARIANT)
	$(PYTHON) tools/site_plan.py plan $(SITE_PLAN_INPUTS) --variant $(VARIANT) --netlist $(OUT)/snowpack.json \
	    --source "make synth VARIANT=$(VARIANT) at $$(git rev-parse --short HEAD)" -o constraints/site_plan_$(VARIANT).csv
	$(PYTHON) tools/site_plan.py landing $(SITE_PLAN_INPUTS) -o $(LANDING)

# committed plans and landing tiles against the device, the regions, the lock and the eight groups per half
site-plan-check: $(SITE_GRID)
	$(PYTHON) tools/site_plan.py check $(SITE_PLAN_INPUTS) --landing $(LANDING) \
	    $(foreach image,waveform pulse,--plan $(image)=constraints/site_plan_$(image).csv)

# the committed plans are those that the synthesized netlists give
site-plan-current: $(SITE_GRID)
	@for image in waveform pulse; do \
	    $(MAKE) --no-print-directory synth VARIANT=$$image || exit 1; \
	    $(PYTHON) tools/site_plan.py plan $(SITE_PLAN_INPUTS) --variant $$image --netlist $(FLOW)/$$image/snowpack.json \
	        --source "check" -o $(FLOORPLAN)/site_plan_$$image.csv || exit 1; \
	    diff -u -I '^#' constraints/site_plan_$$image.csv $(FLOORPLAN)/site_plan_$$image.csv || exit 1; \
	done

FULL_TARGETS += floorplan-check site-plan-check
FULL_ROUTED_TARGETS += placement-check site-plan-current
