MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_cases.py tests/cases

# without pytest the test file runs its own tests
model-test:
	if $(MODEL_PYTHON) -m pytest --version >/dev/null 2>&1; then \
	  PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py; \
	else \
	  PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/test_model.py; \
	fi
