PYMODEL := $(BUILD)/pymodel

.PHONY: model-test model-figures model-vectors model-mutants

model-test:
	$(PYTHON) -m pytest -q model/tests

# full figure run, outside CI, a few minutes
model-figures:
	PYTHONPATH=model $(PYTHON) -m snowpack_model.figures --output runs/model_figures.rst

model-vectors:
	PYTHONPATH=model $(PYTHON) -m snowpack_model.vectors $(PYMODEL)/vectors

# every model test must fail under at least one broken formula, outside CI
model-mutants:
	$(PYTHON) model/tests/mutants.py
