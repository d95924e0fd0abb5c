MODEL_PYTHON ?= python3

.PHONY: cases

cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_cases.py tests/cases
