# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
CASES_DIR ?= tests/cases

.PHONY: cases model-check quality reachability

# regenerate the vectors, and with CHECK_CASES=1 fail when they differ from git
cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)
	@if [ "$(CHECK_CASES)" = 1 ]; then \
	  changes="$$(git status --porcelain -- $(CASES_DIR))"; \
	  if [ -n "$$changes" ]; then echo "$$changes"; echo "$(CASES_DIR) differs from git"; exit 1; fi; \
	  echo "$(CASES_DIR) matches git"; \
	fi

model-check:
	$(PYTHON) $(MODEL_DIR)/check_model.py

reachability:
	$(PYTHON) $(MODEL_DIR)/reachability.py

quality:
	$(PYTHON) $(MODEL_DIR)/quality.py
