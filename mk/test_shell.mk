SHELL_TESTS := tests/common tests/sdram tests/net

.PHONY: test-shell test-shell-faults

test-shell:
	$(PYTHON) -m pytest -n auto $(SHELL_TESTS)

# plants each fault of tests/common/shell_mutants.py in a copy and fails unless every one is caught
test-shell-faults:
	$(PYTHON) tests/common/shell_mutants.py
