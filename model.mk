# Reference model and test cases

PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-test cases

# Test the model arithmetic
model-test:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m pytest -p no:cacheprovider -q model/ --junitxml=$(MODEL_BUILD)/model-test.xml

# Regenerate the cases and compare them with the committed ones
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases
	@if [ -n "$$(git status --porcelain -- tests/cases)" ]; then \
	  echo "tests/cases differs from the committed files:"; \
	  git status --short -- tests/cases; \
	  exit 1; \
	fi
	@echo "tests/cases matches the generator"
