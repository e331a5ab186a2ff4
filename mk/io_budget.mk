IO_BUDGET := $(BUILD)/io_budget
TRELLIS_TIMING ?= $(abspath $(dir $(shell command -v ecppack))/../share/trellis/database/ECP5/timing/speed_8/cells.json)
IO_PARTS := constraints/io_parts.csv
# the run that made the routed images, named in the generated table
IO_BUDGET_RUN ?= $(shell git rev-parse --short HEAD)
# every image unless one is named on the command line
IO_BUDGET_VARIANTS ?= $(if $(filter command line,$(origin VARIANT)),$(VARIANT),waveform pulse)
IO_BUDGET_PATHS = $(foreach image,$(IO_BUDGET_VARIANTS),$(FLOW)/$(image)/seed-$(SEED)/io_paths.json)
IO_BUDGET_RST = $(if $(filter 2,$(words $(IO_BUDGET_VARIANTS))),doc/gen/io_budget.rst,$(IO_BUDGET)/$(IO_BUDGET_VARIANTS).rst)

.PHONY: io-budget

# the routed netlist stays where make pnr wrote it, so a missing one is an error here
$(FLOW)/%/io_paths.json: $(FLOW)/%/routed.json tools/io_paths.py tools/io_budget.py
	$(PYTHON) tools/io_budget.py extract $< -o $@

$(FLOW)/%/routed.json:
	@echo "$@ is missing: run make synth pnr for that image" >&2
	@exit 1

io-budget: $(IO_BUDGET_PATHS)
	@mkdir -p $(IO_BUDGET)
	$(PYTHON) tools/io_budget.py table $(foreach image,$(IO_BUDGET_VARIANTS),--image $(image)=$(FLOW)/$(image)/seed-$(SEED)/io_paths.json) \
	    --parts $(IO_PARTS) --pins constraints/pins.csv --timing $(TRELLIS_TIMING) \
	    --source "make pnr of $(IO_BUDGET_RUN), seed $(SEED), images $(IO_BUDGET_VARIANTS)" --rst $(IO_BUDGET_RST)

FULL_ROUTED_TARGETS += io-budget
