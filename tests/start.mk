# Sector-start testbench of sova_detector
#
# Run from the project root, included by the top Makefile after eco/eco.mk
# and eco/fix.mk:
#   make start-bench        every run on the fixed, ECO, compact, low-power and spare RTL
#   make start-bench-early  the sector 4 write one cycle early, which must fail
#   make start-bench-late   the sector 2 commit one cycle late, which must fail

ifndef FIX_RTL_LIST
$(error tests/start.mk: FIX_RTL_LIST is not set, include eco/fix.mk first)
endif
ifndef ECO_RTL_LIST
$(error tests/start.mk: ECO_RTL_LIST is not set, include eco/eco.mk first)
endif
ifndef COMPACT_RTL_LIST
$(error tests/start.mk: COMPACT_RTL_LIST is not set, include compact/compact.mk first)
endif
ifndef LP_RTL_LIST
$(error tests/start.mk: LP_RTL_LIST is not set, include lp/lp.mk first)
endif
ifndef SPARE_RTL_LIST
$(error tests/start.mk: SPARE_RTL_LIST is not set, include spare/spare.mk first)
endif

START_TOP := sector_start_tb
START_SOURCES := tb/sova_cfg_checker.sv tb/sector_start_tb.sv
START_SEED := 3
START_THREADS ?= 4

# The base as frozen is retired. Its outputs no longer match the vectors, and
# it lacks the hold steps that the bench probes, so it is not built.
START_VARIANTS := fix eco compact lp spare
START_EARLY_VARIANTS := fix eco

# One run per test, each from reset
START_TESTS := start edges cut_ready cut_rebuild cut_apriori restart

# Runs known to fail, as variant:test. They run and are reported, but do not
# fail the target. Every variant built here carries the cut fix and the stall
# repair, so none is listed.
START_MISSES :=

START_LIST_fix := $(FIX_RTL_LIST)
START_LIST_eco := $(ECO_RTL_LIST)
START_LIST_compact := $(COMPACT_RTL_LIST)
START_LIST_lp := $(LP_RTL_LIST)
START_LIST_spare := $(SPARE_RTL_LIST)
START_MODELS_fix := $(FIX_SRC)/sim
START_MODELS_eco := $(ECO_SRC)/sim
START_MODELS_compact := $(COMPACT_SRC)/sim
START_MODELS_lp := $(LP_SRC)/sim
START_MODELS_spare := $(SPARE_SRC)/sim
START_ARGS_fix := +cases=tests/cases
START_ARGS_eco := +revision=eco +cases=tests/cases/eco
START_ARGS_compact := +cases=tests/cases
START_ARGS_lp := +cases=tests/cases
START_ARGS_spare := +cases=tests/cases

START_DIR := build/start

start_space := $(subst ,, )
start_binary = $(START_DIR)/$(1)/verilator/$(START_TOP)
start_entries = $(foreach variant,$(1),$(variant):$(subst $(start_space),:,$(START_ARGS_$(variant))))

# Build the bench on one variant in its own folder
# The patched copies are written anew whenever their sources or patches
# change, so the date of their file list is enough to rebuild.
define start_build
$(call start_binary,$(1)): $(START_SOURCES) $(START_LIST_$(1)) $(START_INPUTS_$(1))
	@command -v verilator > /dev/null || { echo "start-bench: verilator not found"; exit 1; }
	@mkdir -p $(START_DIR)/$(1)
	@echo "building $(START_TOP) on the $(1) RTL"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(START_TOP) \
	  -f $(START_LIST_$(1)) $$(sort $$(wildcard $(START_MODELS_$(1))/*.sv)) $(START_SOURCES) \
	  -Mdir $(START_DIR)/$(1)/verilator -o $(START_TOP) -j $(START_THREADS) > $(START_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(START_DIR)/$(1)/build.log; exit 1; }
endef

$(foreach variant,$(START_VARIANTS),$(eval $(call start_build,$(variant))))

.PHONY: start-bench start-bench-early start-bench-late

# Run every test on every variant, pass only on a closing BENCH PASS
# A listed miss must fail, and one that passes fails the target, so that the
# list is kept true.
start-bench: $(foreach variant,$(START_VARIANTS),$(call start_binary,$(variant)))
	@failed=0; missed=0; \
	for entry in $(call start_entries,$(START_VARIANTS)); do \
	  variant=$${entry%%:*}; \
	  for test in $(START_TESTS); do \
	    args="$$(echo $${entry#*:} | tr ':' ' ') +seed=$(START_SEED) +test=$$test"; \
	    log=$(START_DIR)/$$variant/$$test.log; \
	    echo "run $$variant $$test: $$args"; \
	    start=$$(date +%s%N); \
	    $(START_DIR)/$$variant/verilator/$(START_TOP) $$args > $$log 2>&1; \
	    status=$$?; \
	    millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    if [ $$status -ne 0 ]; then last="exit status $$status, $$last"; fi; \
	    case " $(START_MISSES) " in *" $$variant:$$test "*) miss=1 ;; *) miss=0 ;; esac; \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      if [ $$miss -eq 1 ]; then \
	        echo "  UNEXPECTED pass of a listed miss in $$millis ms"; \
	        failed=$$((failed + 1)); \
	      else \
	        echo "  pass in $$millis ms, $$(grep -m 1 '^summary: ' $$log | sed 's/^summary: //')"; \
	      fi; \
	    elif [ $$miss -eq 1 ]; then \
	      echo "  listed miss in $$millis ms: $$last"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "  FAIL in $$millis ms: $$last"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$missed -ne 0 ]; then echo "$$missed listed miss(es): $(START_MISSES)"; fi; \
	if [ $$failed -ne 0 ]; then echo "$$failed run(s) failed, logs in $(START_DIR)"; exit 1; fi; \
	echo "all other runs passed, logs in $(START_DIR)"

# Run with the write one cycle ahead of the take, pass only where the R22 output check fails
# A failure with any other message, or a pass, means the check was not shown to work.
start-bench-early: $(foreach variant,$(START_EARLY_VARIANTS),$(call start_binary,$(variant)))
	@failed=0; \
	for entry in $(call start_entries,$(START_EARLY_VARIANTS)); do \
	  variant=$${entry%%:*}; \
	  args="$$(echo $${entry#*:} | tr ':' ' ') +seed=$(START_SEED) +early=1"; \
	  log=$(START_DIR)/$$variant/early.log; \
	  echo "run $$variant: $$args"; \
	  $(START_DIR)/$$variant/verilator/$(START_TOP) $$args > $$log 2>&1; \
	  placed=$$(grep -m 1 'R22: CTRL write in cycle' $$log | sed 's/.*R22: //'); \
	  result=$$(grep -m 1 '^BENCH ' $$log); \
	  echo "  placement: $${placed:-not reached}"; \
	  echo "  result: $${result:-no result line}"; \
	  if [ -n "$$placed" ] && echo "$$result" | grep -q '^BENCH FAIL R22: output pair'; then \
	    echo "  fails as expected"; \
	  else \
	    echo "  UNEXPECTED: the R22 output check did not fail"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed early run(s) did not fail as expected, logs in $(START_DIR)"; exit 1; fi; \
	echo "every early run failed the R22 output check, logs in $(START_DIR)"

# Run edges with sector 2's first pair one cycle later against its commit, so
# that it waits for the rebuild and takes the new set a sector early
# Pass only where the V4 output check fails after the wait was placed.
start-bench-late: $(foreach variant,$(START_EARLY_VARIANTS),$(call start_binary,$(variant)))
	@failed=0; \
	for entry in $(call start_entries,$(START_EARLY_VARIANTS)); do \
	  variant=$${entry%%:*}; \
	  args="$$(echo $${entry#*:} | tr ':' ' ') +seed=$(START_SEED) +test=edges +late=1"; \
	  log=$(START_DIR)/$$variant/late.log; \
	  echo "run $$variant: $$args"; \
	  $(START_DIR)/$$variant/verilator/$(START_TOP) $$args > $$log 2>&1; \
	  placed=$$(grep -m 1 'V4 sector 2: commit in cycle' $$log | sed 's/.*V4 sector 2: //'); \
	  result=$$(grep -m 1 '^BENCH ' $$log); \
	  echo "  placement: $${placed:-not reached}"; \
	  echo "  result: $${result:-no result line}"; \
	  if [ -n "$$placed" ] && echo "$$result" | grep -q '^BENCH FAIL V4: output pair [0-9]* of sector 2 '; then \
	    echo "  fails as expected"; \
	  else \
	    echo "  UNEXPECTED: the V4 output check did not fail on sector 2"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed late run(s) did not fail as expected, logs in $(START_DIR)"; exit 1; fi; \
	echo "every late run failed the V4 output check, logs in $(START_DIR)"
