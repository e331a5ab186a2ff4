PINS_INPUTS := constraints/pins.csv constraints/banks.csv doc/units.rst tools/pinplan.py

.PHONY: pins pins-check

pins:
	$(PYTHON) tools/pinplan.py --lpf constraints/snowpack.lpf --rst doc/gen/pins.rst

pins-check:
	@mkdir -p $(BUILD)/flow/pins
	$(PYTHON) tools/pinplan.py --lpf $(BUILD)/flow/pins/snowpack.lpf --rst $(BUILD)/flow/pins/pins.rst
	diff -u constraints/snowpack.lpf $(BUILD)/flow/pins/snowpack.lpf
	diff -u doc/gen/pins.rst $(BUILD)/flow/pins/pins.rst
