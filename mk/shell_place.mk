SHELL_PLACE := $(FLOW)/shell
SHELL_NETLIST := $(FLOW)/waveform/shell.json
SHELL_CLOCK_TABLE ?= constraints/shell_clocks.csv
SHELL_LPF ?= constraints/shell_alone.lpf
STUB_CORE := $(SHELL_PLACE)/stub_core.sv

.PHONY: shell-place shell-place-run shell-lock

# stub core with the port list of the variant core
$(STUB_CORE): $(VARIANT_PORTS) tools/stub_core.py
	@mkdir -p $(@D)
	$(PYTHON) tools/stub_core.py core $(VARIANT_PORTS) -o $@

$(SHELL_PLACE)/stub.key: $(ECP5_CELLS) $(STUB_CORE) FORCE
	$(call content_key,"stub $(VARIANT_TOP) synth_ecp5 -nowidelut" "$$(yosys -V)",$(STUB_CORE) $(ECP5_CELLS))

$(SHELL_PLACE)/stub.json: $(SHELL_PLACE)/stub.key
	@yosys -q -l $(SHELL_PLACE)/stub.log -p "read_slang --top $(VARIANT_TOP) --empty-blackboxes -v $(ECP5_CELLS) $(STUB_CORE); \
	    synth_ecp5 -nowidelut -top $(VARIANT_TOP); write_json $@.tmp" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(SHELL_PLACE)/stub.log | head -40; exit 1; }
	mv $@.tmp $@

$(SHELL_PLACE)/link.key: $(SHELL_NETLIST) $(SHELL_PLACE)/stub.json FORCE
	$(call content_key,"link $(TOP) stub" "$$(yosys -V)",$(SHELL_NETLIST) $(SHELL_PLACE)/stub.json)

$(SHELL_PLACE)/linked.json: $(SHELL_PLACE)/link.key
	@yosys -q -l $(SHELL_PLACE)/link.log -p "read_json $(SHELL_PLACE)/stub.json; read_json $(SHELL_NETLIST); hierarchy -top $(TOP); \
	    flatten -noscopeinfo; select -assert-none t:$(VARIANT_TOP); write_json $@.tmp" \
	    > /dev/null 2>&1 || { grep -E -A3 "error|ERROR" $(SHELL_PLACE)/link.log | head -40; exit 1; }
	mv $@.tmp $@

# The landing sites come from the site plan (LANDING, constraints/landing.csv). LANDING=$(SHELL_PLACE)/landing.csv
# lands the stub's registers by the same rule at provisional points instead: a channel's ports on a group of
# its half, the rest near the centre.
LANDING_LEFT := 22,10 22,34 36,34 49,34 9,58 22,58 36,58 49,58
LANDING_RIGHT := 101,10 74,34 87,34 101,34 74,58 87,58 101,58 114,58
LANDING_CENTRE := 62,66

$(SHELL_PLACE)/landing.key: FORCE
	$(call content_key,"$(LANDING_LEFT)" "$(LANDING_RIGHT)" "$(LANDING_CENTRE)",tools/stub_core.py)

$(SHELL_PLACE)/landing.csv: $(VARIANT_PORTS) $(SHELL_PLACE)/landing.key
	$(PYTHON) tools/stub_core.py landing $(VARIANT_PORTS) --left "$(LANDING_LEFT)" --right "$(LANDING_RIGHT)" \
	    --centre $(LANDING_CENTRE) -o $@

# The site plan lands no register for the image identity, which is constant in every image, so the
# stub's identity registers take the landing point of the register port.
LANDING_UNLISTED := 63,50

$(SHELL_PLACE)/landing.py: $(VARIANT_PORTS) $(LANDING) tools/stub_core.py
	$(PYTHON) tools/stub_core.py script $(VARIANT_PORTS) $(LANDING) --unlisted $(LANDING_UNLISTED) -o $@

$(SHELL_PLACE)/regions.py: $(REGION_TABLE) tools/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) tools/floorplan.py script $(REGION_TABLE) --variant shell --summary $(abspath $(SHELL_PLACE))/regions.json -o $@

# The heap placer bounds each region's cells by the region's sites; the static placer of the images
# does not finish legalising with regions. nextpnr runs on 6 threads at most, since the machine is shared.
SHELL_PNR_OPTIONS := $(DEVICE_OPTIONS) --placer heap --router router2 --threads 6 --seed $(SEED)
SHELL_PNR_INPUTS = $(SHELL_PLACE)/linked.json $(LPF) $(SHELL_LPF) $(SHELL_PLACE)/regions.py $(SHELL_PLACE)/landing.py

$(SHELL_PLACE)/pnr.key: $(SHELL_PNR_INPUTS) FORCE
	$(call content_key,"$(SHELL_PNR_OPTIONS)" "$$(nextpnr-ecp5 --version 2>&1)",$(SHELL_PNR_INPUTS))

$(SHELL_PLACE)/report.json: $(SHELL_PLACE)/pnr.key
	rm -f $@ $(@D)/report.tmp $(@D)/regions.json $(@D)/landing.txt $(@D)/routed.json $(@D)/summary.txt $(@D)/verify.txt
	start=$$(date +%s); status=0; timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(SHELL_PNR_OPTIONS) --json $(SHELL_PLACE)/linked.json \
	    --lpf $(LPF) --lpf $(SHELL_LPF) --pre-place $(SHELL_PLACE)/regions.py --pre-place $(SHELL_PLACE)/landing.py \
	    --write $(@D)/routed.json --report $(@D)/report.tmp --log $(@D)/pnr.log > /dev/null 2>&1 || status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(@D)/elapsed; \
	if [ -f $(@D)/report.tmp ]; then mv $(@D)/report.tmp $@; else grep -E "^ERROR|ERROR" $(@D)/pnr.log $(@D)/landing.txt 2> /dev/null | head -20; \
	    [ $$status -ne 124 ] || echo "nextpnr-ecp5 stopped after $(PNR_TIMEOUT), see $(@D)/pnr.log" >&2; exit $$status; fi

# the SA refinement can swap a cell out of its region at an edge, so the routed netlist is checked
shell-place-run: $(SHELL_PLACE)/report.json
	@$(PYTHON) tools/flow_report.py full --clocks $(SHELL_CLOCK_TABLE) --crossings $(CROSSING_TABLE) --estimates $(ESTIMATES) \
	    --variant shell --regions $(SHELL_PLACE)/regions.json --elapsed $(SHELL_PLACE)/elapsed \
	    $(SEED):$(SHELL_PLACE)/pnr.log:$(SHELL_PLACE)/report.json > $(SHELL_PLACE)/summary.txt; \
	    timing=$$?; cat $(SHELL_PLACE)/summary.txt; \
	$(PYTHON) tools/floorplan.py verify $(REGION_TABLE) $(SHELL_PLACE)/routed.json --variant shell \
	    --homes $(SHELL_PLACE)/regions.json > $(SHELL_PLACE)/verify.txt; \
	    regions=$$?; tail -5 $(SHELL_PLACE)/verify.txt; [ $$timing -eq 0 ] && [ $$regions -eq 0 ]

# the shell netlist is the waveform image's, which make shell-check shows to be that of every image
shell-place:
	@$(MAKE) --no-print-directory shell VARIANT=waveform GOLDEN=0
	@$(MAKE) --no-print-directory shell-place-run

# A lock of another shell netlist is refused here, before nextpnr starts. The rule reads the image's
# shell netlist, so it stands after mk/flow.mk.
$(FLOORPLAN)/%/shell_lock.py: $(SHELL_LOCK) tools/shell_lock.py $(OUT)/shell.json
	@mkdir -p $(@D)
	$(PYTHON) tools/shell_lock.py fragment $(SHELL_LOCK) --shell $(OUT)/shell.json --top $(TOP) -o $@

# The lock is written from the routed shell-alone run once every cell lies in its region, with the run's
# clocks in its header, and the command fails after writing it when a clock missed its target.
shell-lock:
	@status=0; $(MAKE) --no-print-directory shell-place || status=$$?; \
	grep -q ", 0 outside their region" $(SHELL_PLACE)/verify.txt 2> /dev/null || \
	    { echo "shell-lock: no routed shell-alone run with every cell in its region" >&2; exit 1; }; \
	sed -n '1,/^result/p' $(SHELL_PLACE)/summary.txt > $(SHELL_PLACE)/lock_notes.txt; \
	$(PYTHON) tools/shell_lock.py write $(SHELL_PLACE)/routed.json --shell $(SHELL_NETLIST) --top $(TOP) \
	    --source "the shell placed alone (make shell-place), seed $(SEED)" --notes $(SHELL_PLACE)/lock_notes.txt \
	    -o $(or $(SHELL_LOCK),$(error set SHELL_LOCK=<lock file>)) || exit 1; \
	[ $$status -eq 0 ] || echo "shell-lock: the lock is written, but the shell-alone run missed a target" >&2; \
	exit $$status

FULL_TARGETS += shell-place
