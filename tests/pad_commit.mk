# Commit-after-pad testbench of sova_detector
#
# Run from the project root, included by the top Makefile:
#   make pad-commit        the check on the base, fixed, ECO, compact and low-power RTL
#   make pad-commit-fault  the check on the fixed base with a planted fault, which must fail

ifndef FIX_RTL_LIST
$(error tests/pad_commit.mk: FIX_RTL_LIST is not set, include eco/fix.mk first)
endif
ifndef ECO_RTL_LIST
$(error tests/pad_commit.mk: ECO_RTL_LIST is not set, include eco/eco.mk first)
endif
ifndef COMPACT_DIR
$(error tests/pad_commit.mk: COMPACT_DIR is not set, include compact/compact.mk first)
endif
ifndef LP_RTL_LIST
$(error tests/pad_commit.mk: LP_RTL_LIST is not set, include lp/lp.mk first)
endif

PAD_COMMIT_TOP := pad_commit_tb
PAD_COMMIT_SOURCES := tb/sova_cfg_checker.sv tests/pad_commit/pad_commit_tb.sv
PAD_COMMIT_THREADS ?= 4
# The runs take well under a second, so the C++ is compiled without
# optimization, which takes a third less time than Verilator's default
PAD_COMMIT_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
PAD_COMMIT_DIR := build/pad_commit

# Two seeds, whose clk_cfg phases and read delays (3 and 0 clk_cfg cycles) place the
# STATUS reads on other cycles
PAD_COMMIT_SEEDS := 3 7
PAD_COMMIT_VARIANTS := base fix eco compact lp

# Runs that must fail, as variant:seed; the rule holds on every revision, the
# base as frozen included. A listed miss that passes fails the target.
PAD_COMMIT_MISSES :=

PAD_COMMIT_LIST_base := rtl/files.f
PAD_COMMIT_LIST_fix := $(FIX_RTL_LIST)
PAD_COMMIT_LIST_eco := $(ECO_RTL_LIST)
PAD_COMMIT_LIST_compact := $(COMPACT_RTL_LIST)
PAD_COMMIT_LIST_lp := $(LP_RTL_LIST)
PAD_COMMIT_MODELS_base := sim
PAD_COMMIT_MODELS_fix := $(FIX_SRC)/sim
PAD_COMMIT_MODELS_eco := $(ECO_SRC)/sim
PAD_COMMIT_MODELS_compact := $(COMPACT_SRC)/sim
PAD_COMMIT_MODELS_lp := $(LP_SRC)/sim
PAD_COMMIT_INPUTS_base := $(shell cat rtl/files.f) $(wildcard sim/*.sv)

# The planted fault: pad steps carry the copy that the next sector will take,
# so the copy that the pad run held is free at once and the rebuild finishes
# before the new sector's first output leaves. It is applied to a copy of the
# fixed base's sources in a folder of its own.
PAD_COMMIT_FAULT := tests/faults/pad_commit_early.patch
PAD_COMMIT_FAULT_SRC := $(PAD_COMMIT_DIR)/fault/src
PAD_COMMIT_LIST_fault := $(PAD_COMMIT_FAULT_SRC)/files.f
PAD_COMMIT_MODELS_fault := $(PAD_COMMIT_FAULT_SRC)/sim
PAD_COMMIT_FAULT_SEED := 3

pad_commit_binary = $(PAD_COMMIT_DIR)/$(1)/verilator/$(PAD_COMMIT_TOP)

# Build the bench on one variant in its own folder
# The patched copies are written anew whenever their sources or patches
# change, so the date of their file list is enough to rebuild.
define pad_commit_build
$(call pad_commit_binary,$(1)): $(PAD_COMMIT_SOURCES) $(PAD_COMMIT_LIST_$(1)) $(PAD_COMMIT_INPUTS_$(1))
	@command -v verilator > /dev/null || { echo "pad-commit: verilator not found"; exit 1; }
	@mkdir -p $(PAD_COMMIT_DIR)/$(1)
	@echo "building $(PAD_COMMIT_TOP) on the $(1) RTL"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(PAD_COMMIT_TOP) \
	  -f $(PAD_COMMIT_LIST_$(1)) $$(sort $$(wildcard $(PAD_COMMIT_MODELS_$(1))/*.sv)) $(PAD_COMMIT_SOURCES) \
	  -Mdir $(PAD_COMMIT_DIR)/$(1)/verilator -o $(PAD_COMMIT_TOP) -j $(PAD_COMMIT_THREADS) $(PAD_COMMIT_OPT) \
	  > $(PAD_COMMIT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(PAD_COMMIT_DIR)/$(1)/build.log; exit 1; }
endef

$(foreach variant,$(PAD_COMMIT_VARIANTS) fault,$(eval $(call pad_commit_build,$(variant))))

# Copy the fixed base's sources and plant the fault
$(PAD_COMMIT_LIST_fault): $(FIX_RTL_LIST) $(PAD_COMMIT_FAULT)
	@echo "pad-commit: planting $(PAD_COMMIT_FAULT) in a copy of $(FIX_SRC)"
	@rm -rf $(PAD_COMMIT_FAULT_SRC) && mkdir -p $(PAD_COMMIT_FAULT_SRC)
	@cp -r $(FIX_SRC)/rtl $(FIX_SRC)/sim $(PAD_COMMIT_FAULT_SRC)/
	@patch -d $(PAD_COMMIT_FAULT_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(PAD_COMMIT_FAULT) \
	  || { echo "pad-commit: $(PAD_COMMIT_FAULT) does not apply"; exit 1; }
	@sed 's|^\([[:space:]]*\)rtl/|\1$(PAD_COMMIT_FAULT_SRC)/rtl/|' $(PAD_COMMIT_FAULT_SRC)/rtl/files.f > $@

.PHONY: pad-commit pad-commit-fault

# Run every seed on every variant, pass only on exit status 0 and a closing BENCH PASS
# A listed miss must fail, and one that passes fails the target, so that the
# list is kept true.
pad-commit: $(foreach variant,$(PAD_COMMIT_VARIANTS),$(call pad_commit_binary,$(variant)))
	@failed=0; missed=0; \
	for variant in $(PAD_COMMIT_VARIANTS); do \
	  for seed in $(PAD_COMMIT_SEEDS); do \
	    log=$(PAD_COMMIT_DIR)/$$variant/seed$$seed.log; \
	    echo "run $$variant +seed=$$seed"; \
	    start=$$(date +%s%N); \
	    $(PAD_COMMIT_DIR)/$$variant/verilator/$(PAD_COMMIT_TOP) +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    result=$$(grep '^BENCH ' $$log | tail -n 1); \
	    case " $(PAD_COMMIT_MISSES) " in *" $$variant:$$seed "*) miss=1 ;; *) miss=0 ;; esac; \
	    if [ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ]; then \
	      if [ $$miss -eq 1 ]; then \
	        echo "  UNEXPECTED pass of a listed miss in $$millis ms"; \
	        failed=$$((failed + 1)); \
	      else \
	        echo "  pass in $$millis ms, $$(grep -m 1 '^summary: ' $$log | sed 's/^summary: //')"; \
	      fi; \
	    elif [ $$miss -eq 1 ]; then \
	      echo "  listed miss in $$millis ms: $${result:-exit status $$status, no result line}"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "  FAIL in $$millis ms (exit status $$status): $${result:-no result line} ($$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$missed -ne 0 ]; then echo "$$missed listed miss(es): $(PAD_COMMIT_MISSES)"; fi; \
	if [ $$failed -ne 0 ]; then echo "$$failed pad-commit run(s) failed, logs in $(PAD_COMMIT_DIR)"; exit 1; fi; \
	echo "all pad-commit runs passed, logs in $(PAD_COMMIT_DIR)"

# Run the check on the planted fault, pass only where it fails as it should
# The run must exit with a failure whose first error is round 1's early
# finish, and every error must be an early finish or round 2's early take.
# A pass, or a failure for any other reason, means the check was not shown to
# work.
pad-commit-fault: $(call pad_commit_binary,fault)
	@log=$(PAD_COMMIT_DIR)/fault/seed$(PAD_COMMIT_FAULT_SEED).log; \
	echo "run fixed base with $(PAD_COMMIT_FAULT) +seed=$(PAD_COMMIT_FAULT_SEED)"; \
	$(PAD_COMMIT_DIR)/fault/verilator/$(PAD_COMMIT_TOP) +seed=$(PAD_COMMIT_FAULT_SEED) > $$log 2>&1; \
	status=$$?; \
	result=$$(grep '^BENCH ' $$log | tail -n 1); \
	echo "  exit status $$status, result: $${result:-no result line}"; \
	others=$$(grep '^ERROR ' $$log | grep -v -E '^ERROR cycle [0-9]+: R[12] early (finish|take): ' | head -n 1); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -q '^BENCH FAIL R1 early finish: ' \
	  && grep -q '^ERROR cycle [0-9]*: R2 early take: ' $$log && [ -z "$$others" ]; then \
	  echo "  fails as expected: $$(grep -c '^ERROR ' $$log) early error(s), log $$log"; \
	else \
	  [ -z "$$others" ] || echo "  other error: $$others"; \
	  echo "  UNEXPECTED: the check did not fail on the planted fault with R1 early finish and R2 early take ($$log)"; \
	  exit 1; \
	fi
