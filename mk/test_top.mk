.PHONY: test-top test-top-full test-top-break

test-top:
	$(PYTHON) -m pytest -q -n 8 tests/top

# twenty realignments for the trigger-out latency, outside CI
test-top-full:
	TOP_REALIGNMENTS=20 $(PYTHON) -m pytest -q tests/top/test_top_trigger.py

# every top-level test must fail on each bad input
test-top-break:
	$(PYTHON) tests/top/break_check.py address
	$(PYTHON) tests/top/break_check.py model
	$(PYTHON) tests/top/break_check.py response
