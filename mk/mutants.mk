MUTANTS_PARALLEL ?= 4
MUTANTS_JOBS ?= 2

.PHONY: planted planted-tool

# every active row of the fault table is planted in its own copy and must be caught
planted:
	$(PYTHON) tools/plant.py run --parallel $(MUTANTS_PARALLEL) --jobs $(MUTANTS_JOBS)

planted-tool:
	$(PYTHON) -m pytest -q tests/mutants
