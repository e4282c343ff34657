# Testbench runs of sova_detector
#
# Run from the project root, alone or included by the top Makefile:
#   make bench          two-state runs in Verilator, as sign-off runs them
#   make bench-4state   the same runs in the four-state simulator

BENCH_TOP := sova_detector_tb
BENCH_DIR := build/bench
BENCH_RTL_LIST := rtl/files.f
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_SOURCES := tb/sova_cfg_checker.sv tb/sova_detector_tb.sv
BENCH_PERIOD_NS := 1.111
BENCH_EXTRA_ARGS :=

# One entry per run, with its plusargs
# Sign-off takes twelve runs at most, so some runs play several cases in turn.
BENCH_RUNS := workload backpressure_1 backpressure_2 apriori cwlen r3 config resets drain_cuts_waits tables \
  repeat_pad_starts_cut_apriori commit_ends_start
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_backpressure_1 := +test=backpressure +seed=1
BENCH_ARGS_backpressure_2 := +test=backpressure +seed=2
BENCH_ARGS_apriori := +test=apriori +seed=3
BENCH_ARGS_cwlen := +test=cwlen +seed=4
BENCH_ARGS_r3 := +test=r3,exact +seed=5
BENCH_ARGS_config := +test=config +seed=6
BENCH_ARGS_resets := +test=resets +seed=7 +cfg_period_ns=5.037
BENCH_ARGS_drain_cuts_waits := +test=drain,cuts,cut_waits,stall_ahead,stall_ahead_two,stall_cut,stall_gap +seed=8
BENCH_ARGS_tables := +test=tables +seed=9
# A run stops at its first failing case, so the noisy stall cases play after the others, and the window-edge, cut-lap
# and one-gap cases end another run
BENCH_NOISY_STALLS := stall_noisy_gap,stall_noisy_cut,stall_noisy_late,stall_noisy_ahead,stall_apriori_laps
BENCH_ARGS_repeat_pad_starts_cut_apriori := +test=repeat,pad_starts,cut_apriori,apriori_clear,$(BENCH_NOISY_STALLS) +seed=10
BENCH_ARGS_commit_ends_start := +test=commit,ends,start,stall_window_edge,stall_cut_lap,stall_one_gap +seed=11

bench_space := $(subst ,, )
BENCH_ENTRIES := $(foreach run,$(BENCH_RUNS),$(run):$(subst $(bench_space),:,$(BENCH_ARGS_$(run))))

# Run every entry with COMMAND, pass only on a closing BENCH PASS
# The simulator's own closing report starts with "- " and is skipped.
define bench_loop
	failed=0; \
	for entry in $(BENCH_ENTRIES); do \
	  name=$${entry%%:*}; \
	  args="$$(echo $${entry#*:} | tr ':' ' ') $(BENCH_EXTRA_ARGS) +period_ns=$(BENCH_PERIOD_NS)"; \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(2)/$$name.log; \
	  echo "run $$name: $$args"; \
	  start=$$(date +%s%N); \
	  $(1) $$args > $$log 2>&1; \
	  status=$$?; \
	  millis=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  pass in $$millis ms"; \
	  else \
	    reason="$$last"; \
	    if [ $$status -ne 0 ]; then reason="exit status $$status, $$(grep -m 1 -i -E '^%?error' $$log)"; fi; \
	    echo "  FAIL in $$millis ms: $$reason"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed run(s) failed, logs in $(2)"; exit 1; fi; \
	echo "all runs passed, logs in $(2)"
endef

.PHONY: bench bench-4state

bench:
	@command -v verilator > /dev/null || { echo "bench: verilator not found"; exit 1; }
	@test -f $(BENCH_RTL_LIST) || { echo "bench: $(BENCH_RTL_LIST) not found"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	@echo "building $(BENCH_TOP)"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(BENCH_TOP) \
	  -f $(BENCH_RTL_LIST) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -j $(THREADS) > $(BENCH_DIR)/logs/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/logs/build.log; exit 1; }
	@$(call bench_loop,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(BENCH_DIR)/logs)

bench-4state:
	@test -n "$(FOUR_STATE_SIM_VERSION)" || { echo "bench-4state: the four-state simulator is not installed"; exit 1; }
	@test -f $(BENCH_RTL_LIST) || { echo "bench-4state: $(BENCH_RTL_LIST) not found"; exit 1; }
	@mkdir -p $(BENCH_DIR)/4state
	@grep -v '^[[:space:]]*\(//\|#\|$$\)' $(BENCH_RTL_LIST) > $(BENCH_DIR)/4state/files.f
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) >> $(BENCH_DIR)/4state/files.f
	@$(call bench_loop,$(call FOUR_STATE_RUN,$(BENCH_DIR)/4state/files.f,$(BENCH_TOP),$${seed:-1}),$(BENCH_DIR)/4state)
