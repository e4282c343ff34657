# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
CASES_DIR ?= tests/cases
ECO_CASES_DIR ?= tests/cases/eco

.PHONY: cases cases-eco model-check quality reachability reachability-eco

# fail when a folder of vectors differs from git, with CHECK_CASES=1
define check_cases
	@if [ "$(CHECK_CASES)" = 1 ]; then \
	  changes="$$(git status --porcelain -- $(1) $(2))"; \
	  if [ -n "$$changes" ]; then echo "$$changes"; echo "$(1) differs from git"; exit 1; fi; \
	  echo "$(1) matches git"; \
	fi
endef

# regenerate the vectors of the base revision
# The ECO vectors sit in a subfolder, so the base check leaves them out.
cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)
	$(call check_cases,$(CASES_DIR),:^$(ECO_CASES_DIR))

# regenerate the vectors of the ECO revision
cases-eco:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --revision eco --out $(ECO_CASES_DIR)
	$(call check_cases,$(ECO_CASES_DIR))

model-check:
	$(PYTHON) $(MODEL_DIR)/check_model.py

reachability:
	$(PYTHON) $(MODEL_DIR)/reachability.py

reachability-eco:
	$(PYTHON) $(MODEL_DIR)/reachability.py --revision eco

quality:
	$(PYTHON) $(MODEL_DIR)/quality.py
