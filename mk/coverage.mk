COVERAGE_DIR := $(BUILD)/coverage

.PHONY: coverage

FULL_TARGETS += coverage

# every top-level test of both images with Verilator line coverage, then the table per unit
coverage:
	rm -rf $(COVERAGE_DIR)/data
	@mkdir -p $(COVERAGE_DIR)
	status=0; TOP_COVERAGE=$(abspath $(COVERAGE_DIR))/data $(PYTHON) -m pytest -q -n 8 -p no:cacheprovider \
	    tests/top tests/top_pulse || status=$$?; \
	$(PYTHON) tools/coverage_report.py --data $(COVERAGE_DIR)/data --table $(COVERAGE_DIR)/table.rst \
	    --uncovered $(COVERAGE_DIR)/uncovered.txt waveform pulse || status=1; exit $$status
