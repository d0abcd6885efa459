# Reference model and cases

PYTHON ?= python3
MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

model-test:
	$(PYTHON) -m pytest -v -o cache_dir=$(MODEL_BUILD)/pytest-cache $(MODEL_SOURCE_DIR)/test_hurley_model.py
