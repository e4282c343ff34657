# Limit tests of sova_detector

ifndef FIX_RTL_LIST
$(error tests/limits.mk: FIX_RTL_LIST is not set, include eco/fix.mk first)
endif
ifndef ECO_RTL_LIST
$(error tests/limits.mk: ECO_RTL_LIST is not set, include eco/eco.mk first)
endif
ifndef LP_RTL_LIST
$(error tests/limits.mk: LP_RTL_LIST is not set, include lp/lp.mk first)
endif

LIMITS_DIR := build/limits
LIMITS_THREADS := 4
LIMITS_REVISIONS := base fix eco lp
LIMITS_TESTS := counters traffic energy

# Where each revision's sources are and where its builds go
# The fixed and ECO builds sit under their own folders, so that another
# FIX_DIR or ECO_DIR (a further patch on top) gets builds of its own.
LIMITS_LIST_base := rtl/files.f
LIMITS_LIST_fix := $(FIX_RTL_LIST)
LIMITS_LIST_eco := $(ECO_RTL_LIST)
LIMITS_LIST_lp := $(LP_RTL_LIST)
LIMITS_SRC_base := .
LIMITS_SRC_fix := $(FIX_SRC)
LIMITS_SRC_eco := $(ECO_SRC)
LIMITS_SRC_lp := $(LP_SRC)
LIMITS_OUT_base := $(LIMITS_DIR)/base
LIMITS_OUT_fix := $(FIX_DIR)/limits
LIMITS_OUT_eco := $(ECO_DIR)/limits
LIMITS_OUT_lp := $(LP_DIR)/limits
LIMITS_DEPS_base := $(shell cat rtl/files.f 2>/dev/null) $(wildcard sim/*.sv)
LIMITS_DEPS_fix := $(FIX_RTL_LIST)
LIMITS_DEPS_eco := $(ECO_RTL_LIST)
LIMITS_DEPS_lp := $(LP_RTL_LIST)
LIMITS_MODEL_base := base
LIMITS_MODEL_fix := base
LIMITS_MODEL_eco := eco
LIMITS_MODEL_lp := base

# Window runs, with their plusargs
WINDOWS := 20 48
WINDOW_CASES := workload cwlen apriori cuts
WINDOW_ARGS_workload := +test=workload
WINDOW_ARGS_cwlen := +test=cwlen +seed=4
WINDOW_ARGS_apriori := +test=apriori +seed=3
WINDOW_ARGS_cuts := +test=cuts +seed=8

# The base as frozen takes no step while a cutting pair waits for its a
# priori pairs (V1), which the cuts case's decoder withholds until the cut
# sector's last output, so its cuts run is a listed miss. It must end in the
# bench's deadlock check with no error but the withheld pairs' report, and a
# pass or any other failure fails the target.
WINDOW_MISSES := base:cuts

# Latency bound: 140 cycles, and one more for every two window bits above 32
window_bound = $(shell echo $$(( 140 + ($(1) > 32 ? ($(1) - 32) / 2 : 0) )))

limits_space := $(subst ,, )
limits_binary = $(LIMITS_OUT_$(1))/limits/verilator/limits_tb
window_binary = $(LIMITS_OUT_$(1))/w$(2)/verilator/sova_detector_tb
window_cases = $(LIMITS_DIR)/cases/$(LIMITS_MODEL_$(1))/w$(2)

# Build the limits bench on one revision
define limits_build
$(call limits_binary,$(1)): tb/sova_cfg_checker.sv tb/limits_tb.sv $(LIMITS_LIST_$(1)) $(LIMITS_DEPS_$(1))
	@command -v verilator > /dev/null || { echo "limits: verilator not found"; exit 1; }
	@mkdir -p $(LIMITS_OUT_$(1))/limits
	@echo "building limits_tb on the $(1) RTL"
	@verilator --binary --timing -Wno-fatal --assert --top-module limits_tb \
	  -f $(LIMITS_LIST_$(1)) $$(sort $$(wildcard $(LIMITS_SRC_$(1))/sim/*.sv)) tb/sova_cfg_checker.sv tb/limits_tb.sv \
	  -Mdir $(LIMITS_OUT_$(1))/limits/verilator -o limits_tb -j $(LIMITS_THREADS) \
	  > $(LIMITS_OUT_$(1))/limits/build.log 2>&1 \
	  || { tail -n 30 $(LIMITS_OUT_$(1))/limits/build.log; exit 1; }
endef

$(foreach revision,$(LIMITS_REVISIONS),$(eval $(call limits_build,$(revision))))

# Write the model's vectors for one window
define window_vectors
$(LIMITS_DIR)/cases/$(1)/w$(2)/written: model/gen_cases.py model/sova_model.py model/channel.py
	@mkdir -p $$(@D)
	@echo "writing the $(1) vectors at WINDOW_BITS $(2)"
	@$(PYTHON) model/gen_cases.py --revision $(1) --window $(2) --out $$(@D) $(WINDOW_CASES) \
	  > $$(@D)/gen.log 2>&1 || { tail -n 20 $$(@D)/gen.log; exit 1; }
	@touch $$@
endef

$(foreach model,base eco,$(foreach window,$(WINDOWS),$(eval $(call window_vectors,$(model),$(window)))))

# Copy a revision's bench with the window set on the detector and the latency bound
# Sign-off's bench must not set parameters, so only this copy does. The copy
# stops unless each replaced line is found exactly once.
define window_build
$(LIMITS_OUT_$(1))/w$(2)/sova_detector_tb.sv: tests/limits.mk $(LIMITS_LIST_$(1)) \
    $(if $(filter base,$(1)),tb/sova_detector_tb.sv)
	@mkdir -p $$(@D)
	@source=$(LIMITS_SRC_$(1))/tb/sova_detector_tb.sv; \
	for line in '  localparam int LATENCY_LIMIT = 140;' '  sova_detector dut ('; do \
	  count=$$$$(grep -c -x -F "$$$$line" $$$$source); \
	  [ "$$$$count" = 1 ] || { echo "windows: '$$$$line' found $$$$count times in $$$$source"; exit 1; }; \
	done; \
	sed -e 's/^  localparam int LATENCY_LIMIT = 140;$$$$/  localparam int LATENCY_LIMIT = $(call window_bound,$(2));/' \
	  -e 's/^  sova_detector dut ($$$$/  sova_detector #(.WINDOW_BITS($(2))) dut (/' $$$$source > $$@

$(call window_binary,$(1),$(2)): $(LIMITS_OUT_$(1))/w$(2)/sova_detector_tb.sv tb/sova_cfg_checker.sv \
    $(LIMITS_DEPS_$(1))
	@command -v verilator > /dev/null || { echo "windows: verilator not found"; exit 1; }
	@echo "building sova_detector_tb on the $(1) RTL at WINDOW_BITS $(2)"
	@verilator --binary --timing -Wno-fatal --assert --top-module sova_detector_tb \
	  -f $(LIMITS_LIST_$(1)) $$(sort $$(wildcard $(LIMITS_SRC_$(1))/sim/*.sv)) \
	  $(LIMITS_SRC_$(1))/tb/sova_cfg_checker.sv $(LIMITS_OUT_$(1))/w$(2)/sova_detector_tb.sv \
	  -Mdir $(LIMITS_OUT_$(1))/w$(2)/verilator -o sova_detector_tb -j $(LIMITS_THREADS) \
	  > $(LIMITS_OUT_$(1))/w$(2)/build.log 2>&1 \
	  || { tail -n 30 $(LIMITS_OUT_$(1))/w$(2)/build.log; exit 1; }
endef

$(foreach revision,$(LIMITS_REVISIONS),$(foreach window,$(WINDOWS),$(eval $(call window_build,$(revision),$(window)))))

LIMITS_ENTRIES := $(foreach revision,$(LIMITS_REVISIONS),$(foreach test,$(LIMITS_TESTS),\
  $(revision):$(test):$(call limits_binary,$(revision))))
WINDOW_ENTRIES := $(foreach revision,$(LIMITS_REVISIONS),$(foreach window,$(WINDOWS),$(foreach case,$(WINDOW_CASES),\
  $(revision):$(window):$(case):$(call window_binary,$(revision),$(window)):$(call window_cases,$(revision),$(window)):$(subst $(limits_space),:,$(WINDOW_ARGS_$(case))))))

.PHONY: limits windows

# Run the counter wrap and energy saturation tests on every revision
# A run passes only on a closing BENCH PASS.
limits: $(foreach revision,$(LIMITS_REVISIONS),$(call limits_binary,$(revision)))
	@failed=0; \
	for entry in $(LIMITS_ENTRIES); do \
	  revision=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; binary=$${rest#*:}; \
	  log=$$(dirname $$(dirname $$binary))/$$test.log; \
	  echo "run $$revision $$test"; \
	  start=$$(date +%s%N); \
	  $$binary +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "  pass in $$millis ms, $$(grep -m 1 '^summary: ' $$log | sed 's/^summary: //')"; \
	  else \
	    [ $$status -eq 0 ] || last="exit status $$status, $$last"; \
	    echo "  FAIL in $$millis ms: $$last ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed limits run(s) failed"; exit 1; fi; \
	echo "all limits runs passed"

# Run the window cases on every revision and report the largest latency of each
windows: $(foreach revision,$(LIMITS_REVISIONS),$(foreach window,$(WINDOWS),\
    $(call window_binary,$(revision),$(window)) $(call window_cases,$(revision),$(window))/written))
	@failed=0; \
	for entry in $(WINDOW_ENTRIES); do \
	  IFS=: read -r revision window case binary cases args <<< "$$entry"; \
	  args="$$(echo $$args | tr ':' ' ') +cases=$$cases +period_ns=1.111"; \
	  log=$$(dirname $$(dirname $$binary))/$$case.log; \
	  echo "run $$revision WINDOW_BITS $$window $$case: $$args"; \
	  start=$$(date +%s%N); \
	  $$binary $$args > $$log 2>&1; \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  latency=$$(sed -n 's/^summary: .*largest \([0-9]*\) cycles.*/\1/p' $$log); \
	  bound=$$(sed -n 's/^  localparam int LATENCY_LIMIT = \([0-9]*\);/\1/p' $$(dirname $$(dirname $$binary))/sova_detector_tb.sv); \
	  if echo " $(WINDOW_MISSES) " | grep -q " $$revision:$$case "; then \
	    if [ $$status -eq 0 ] && echo "$$last" | grep -q '^BENCH FAIL deadlock: ' \
	      && ! grep '^ERROR ' $$log | grep -v -q '^ERROR cycle [0-9]*: sector [0-9]*: a priori pairs due '; then \
	      echo "  listed miss in $$millis ms: $$last"; \
	    else \
	      echo "  UNEXPECTED in $$millis ms, the listed miss did not end in the deadlock check: $$last ($$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$latency" ] && [ $$latency -le $$bound ]; then \
	    echo "  pass in $$millis ms, largest latency $$latency cycles, bound $$bound"; \
	  else \
	    [ $$status -eq 0 ] || last="exit status $$status, $$last"; \
	    echo "  FAIL in $$millis ms: $$last ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed window run(s) failed"; exit 1; fi; \
	echo "all window runs passed"
