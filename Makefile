SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
VARIANT ?= waveform

.PHONY: all regmap regmap-check test
all: test

regmap:
	$(PYTHON) tools/regmap.py --sv rtl/gen/regmap_pkg.sv --rst doc/gen/registers.rst

regmap-check:
	$(PYTHON) tools/regmap.py --sv rtl/gen/regmap_pkg.sv --rst doc/gen/registers.rst --check

test:
	$(PYTHON) -m pytest -n auto tests model/tests

include $(sort $(wildcard mk/*.mk))
