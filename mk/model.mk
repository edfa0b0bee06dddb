# REFERENCE MODEL AND BENCH CASES

MODEL_PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) -B model/generate_cases.py --output tests/cases

# The cases are generated again into the build folder and must match the
# committed ones, so a generator change without new cases fails here.
model-test:
	$(MODEL_PYTHON) -B -m unittest discover -s model -p 'test_*.py'
	$(MODEL_PYTHON) -B model/tcu_model.py tests/cases/*.txt
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) -B model/generate_cases.py --quiet --output $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
