# Stalls of two or more cycles, and second stalls, inside the hold window
#
# make stall-window-cases runs the cases stall_two_gap, stall_late_gap and
# stall_second_gap on the fixed base's and the ECO revision's RTL, each in a
# run of its own with no limit on the errors it reports. They state what the
# interface's Latency paragraph states for a stall inside a sector: every pair
# after a gap is taken at once, the pairs before it leave later by their own
# sector's gap cycles alone, and the sector before within the latency limit.
# The input stage runs hold laps instead, so these cases fail on every released
# configuration; they are a listed miss (doc/verification.rst, Open items) and
# are not in CI or in sign-off's bench lists. The target fails while any case
# fails, and prints one line for each case.

STALL_WINDOW_CASES := stall_two_gap stall_late_gap stall_second_gap
STALL_WINDOW_ARGS := +seed=11 +period_ns=$(BENCH_PERIOD_NS) +error_limit=1000000

.PHONY: stall-window-cases

# build one revision's bench: $(1) name, $(2) file list, $(3) patched source folder, $(4) bench folder
define stall_window_build
	@mkdir -p $(4)/logs
	@echo "building $(BENCH_TOP) on the $(1) RTL"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(BENCH_TOP) \
	  -f $(2) $$(ls $(3)/sim/*.sv) $(3)/tb/sova_cfg_checker.sv $(3)/tb/sova_detector_tb.sv \
	  -Mdir $(4)/stall_window -o $(BENCH_TOP) -j $(THREADS) > $(4)/logs/stall_window_build.log 2>&1 \
	  || { tail -n 30 $(4)/logs/stall_window_build.log; exit 1; }
endef

# run each case on one revision and count the failures into $(4)/logs/stall_window.failed
define stall_window_run
	@failed=0; \
	for case in $(STALL_WINDOW_CASES); do \
	  log=$(4)/logs/stall_window_$$case.log; \
	  $(4)/stall_window/$(BENCH_TOP) +test=$$case $(STALL_WINDOW_ARGS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$(1) $$case: pass"; \
	  else \
	    waits=$$(grep -c '^ERROR.*waits with smp_ready low' $$log); \
	    late=$$(grep -c '^ERROR.*above the limit and the' $$log); \
	    other=$$(( $$(grep -c '^ERROR' $$log) - waits - late )); \
	    echo "$(1) $$case: MISS ($$last; $$waits cycles with a pair offered and smp_ready low, $$late pairs late, $$other other errors; $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo $$failed > $(4)/logs/stall_window.failed
endef

stall-window-cases: fix-src eco-src
	$(call stall_window_build,fixed base,$(FIX_RTL_LIST),$(FIX_SRC),$(FIX_BENCH_DIR))
	$(call stall_window_build,ECO revision,$(ECO_RTL_LIST),$(ECO_SRC),$(ECO_BENCH_DIR))
	$(call stall_window_run,fixed base,$(FIX_RTL_LIST),$(FIX_SRC),$(FIX_BENCH_DIR))
	$(call stall_window_run,ECO revision,$(ECO_RTL_LIST),$(ECO_SRC),$(ECO_BENCH_DIR))
	@total=$$(( $$(cat $(FIX_BENCH_DIR)/logs/stall_window.failed) + $$(cat $(ECO_BENCH_DIR)/logs/stall_window.failed) )); \
	if [ $$total -ne 0 ]; then echo "stall-window-cases: $$total of 6 runs fail"; exit 1; fi; \
	echo "stall-window-cases: 6 of 6 runs pass"
