NETLIST_CELLS_DIR = $(shell yosys-config --datdir)
NETLIST_OUT = $(FLOW)/$(VARIANT)

.PHONY: netlist netlist-smoke netlist-smoke-break netlist-smoke-images netlist-smoke-image-% four-state four-state-break

FULL_TARGETS += netlist-smoke-images four-state

# The bidirectional pads are written as tristate assignments, because Verilator takes no
# TRELLIS_IO of cells_sim.v on a top-level port.
$(NETLIST_OUT)/netlist.v: $(NETLIST_OUT)/snowpack.json tools/netlist_pads.v
	yosys -q -l $(NETLIST_OUT)/netlist.log -p "read_json $<; hierarchy -top $(TOP); \
	    techmap -map tools/netlist_pads.v t:TRELLIS_IO; opt_clean; select -assert-none t:TRELLIS_IO; \
	    write_verilog -noattr $@.tmp"
	mv $@.tmp $@

netlist: $(NETLIST_OUT)/netlist.v

# the smoke tests of the top-level testbench on the synthesized netlist, outside CI; the event
# test speaks the waveform registers, so the pulse image runs the identifier test alone
NETLIST_TESTS_waveform := tests/top/test_top_smoke.py
NETLIST_TESTS_pulse := tests/top/test_top_smoke.py::test_smoke

netlist-smoke: $(NETLIST_OUT)/netlist.v
	TOP_NETLIST=$(abspath $(NETLIST_OUT)/netlist.v) TOP_NETLIST_VARIANT=$(VARIANT_NUMBER) TOP_NETLIST_BUILD=$(BUILD_ID_HEX) \
	TOP_NETLIST_CELLS=$(NETLIST_CELLS_DIR)/ecp5/cells_sim.v:$(NETLIST_CELLS_DIR)/simcells.v \
	    $(PYTHON) -m pytest -q -n 2 -p no:cacheprovider $(NETLIST_TESTS_$(VARIANT))

# a netlist with one LUT of the identification page's read path inverted must fail the identifier test
netlist-smoke-break: $(NETLIST_OUT)/netlist.v
	! TOP_BREAK=netlist TOP_NETLIST=$(abspath $(NETLIST_OUT)/netlist.v) TOP_NETLIST_VARIANT=$(VARIANT_NUMBER) \
	TOP_NETLIST_CELLS=$(NETLIST_CELLS_DIR)/ecp5/cells_sim.v:$(NETLIST_CELLS_DIR)/simcells.v \
	    $(PYTHON) -m pytest -q -p no:cacheprovider tests/top/test_top_smoke.py::test_smoke

# the two images side by side under make -j
netlist-smoke-images: netlist-smoke-image-waveform netlist-smoke-image-pulse

netlist-smoke-image-%:
	$(MAKE) --no-print-directory netlist-smoke VARIANT=$*

# the top-level testbench of both images in Icarus Verilog, about ten minutes each, outside CI
four-state:
	$(PYTHON) -m pytest -q -n 2 -p no:cacheprovider tests/top/four_state.py tests/top_pulse/pulse_four_state.py

# with a copy of rtl/ whose flash chip select has no reset, the control check of each image must fail
four-state-break:
	! TOP_BREAK=unknown $(PYTHON) -m pytest -q -p no:cacheprovider -k controls tests/top/four_state.py
	! TOP_BREAK=unknown $(PYTHON) -m pytest -q -p no:cacheprovider -k controls tests/top_pulse/pulse_four_state.py
