# Sector-start testbench of sova_detector
#
# Run from the project root, included by the top Makefile after eco/eco.mk
# and eco/fix.mk:
#   make start-bench        CTRL writes at sector starts on the base, fixed, ECO and compact RTL
#   make start-bench-early  the sector 4 write one cycle early, which must fail

ifndef FIX_RTL_LIST
$(error tests/start.mk: FIX_RTL_LIST is not set, include eco/fix.mk first)
endif
ifndef ECO_RTL_LIST
$(error tests/start.mk: ECO_RTL_LIST is not set, include eco/eco.mk first)
endif
ifndef COMPACT_RTL_LIST
$(error tests/start.mk: COMPACT_RTL_LIST is not set, include compact/compact.mk first)
endif

START_TOP := sector_start_tb
START_DIR := build/start
START_SOURCES := tb/sova_cfg_checker.sv tb/sector_start_tb.sv
START_SEED := 3
START_VARIANTS := base fix eco compact
START_EARLY_VARIANTS := base eco

START_LIST_base := rtl/files.f
START_LIST_fix := $(FIX_RTL_LIST)
START_LIST_eco := $(ECO_RTL_LIST)
START_MODELS_base := sim
START_MODELS_fix := $(FIX_SRC)/sim
START_MODELS_eco := $(ECO_SRC)/sim
START_ARGS_base := +cases=tests/cases
START_ARGS_fix := +cases=tests/cases
START_ARGS_eco := +revision=eco +cases=tests/cases/eco
START_LIST_compact := $(COMPACT_RTL_LIST)
START_MODELS_compact := $(COMPACT_SRC)/sim
START_ARGS_compact := +cases=tests/cases

start_space := $(subst ,, )
start_binary = $(START_DIR)/$(1)/verilator/$(START_TOP)
start_entries = $(foreach variant,$(1),$(variant):$(subst $(start_space),:,$(START_ARGS_$(variant))))

# Build the bench on one variant in its own folder
# The patched copies are written anew whenever their sources or patches
# change, so the date of their file list is enough to rebuild.
define start_build
$(call start_binary,$(1)): $(START_SOURCES) $(START_LIST_$(1)) $(2)
	@command -v verilator > /dev/null || { echo "start-bench: verilator not found"; exit 1; }
	@mkdir -p $(START_DIR)/$(1)
	@echo "building $(START_TOP) on the $(1) RTL"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(START_TOP) \
	  -f $(START_LIST_$(1)) $$(sort $$(wildcard $(START_MODELS_$(1))/*.sv)) $(START_SOURCES) \
	  -Mdir $(START_DIR)/$(1)/verilator -o $(START_TOP) -j $(THREADS) > $(START_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(START_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call start_build,base,$(shell cat rtl/files.f) $(wildcard sim/*.sv)))
$(eval $(call start_build,fix,))
$(eval $(call start_build,eco,))
$(eval $(call start_build,compact,))

.PHONY: start-bench start-bench-early

# Run every variant, pass only on a closing BENCH PASS
start-bench: $(foreach variant,$(START_VARIANTS),$(call start_binary,$(variant)))
	@failed=0; \
	for entry in $(call start_entries,$(START_VARIANTS)); do \
	  variant=$${entry%%:*}; \
	  args="$$(echo $${entry#*:} | tr ':' ' ') +seed=$(START_SEED)"; \
	  log=$(START_DIR)/$$variant/run.log; \
	  echo "run $$variant: $$args"; \
	  start=$$(date +%s%N); \
	  $(START_DIR)/$$variant/verilator/$(START_TOP) $$args > $$log 2>&1; \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  pass in $$millis ms, $$(grep -m 1 '^summary: ' $$log | sed 's/^summary: //')"; \
	  else \
	    if [ $$status -ne 0 ]; then last="exit status $$status, $$last"; fi; \
	    echo "  FAIL in $$millis ms: $$last"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed run(s) failed, logs in $(START_DIR)"; exit 1; fi; \
	echo "all runs passed, logs in $(START_DIR)"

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
