MODEL_PYTHON ?= python3

.PHONY: model-cases model-test model-study

model-cases:
	$(MODEL_PYTHON) model/gen_unit_cases.py --out tests/cases

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

model-study:
	mkdir -p build/model
	$(MODEL_PYTHON) model/study_loading.py --out build/model/study_loading.txt
