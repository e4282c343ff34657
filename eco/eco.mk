# ECO revision of sova_detector

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_KEYS := $(ECO_DIR)/keys
ECO_LOGS := $(ECO_DIR)/logs
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_PATCHES := eco/fix.patch eco/rtl.patch eco/tb.patch eco/cut.patch eco/stream_eco.patch eco/hold_eco.patch eco/lap.patch
ECO_RTL_LIST := $(ECO_SRC)/files.f

.PHONY: eco-src eco-bench eco-bench-4state eco-synth

# Key the patched copy by the content of the base sources and both patches
$(ECO_KEYS)/src.key: $(sort $(wildcard rtl/* tb/* sim/*)) $(ECO_PATCHES) FORCE
	$(call update_key,$^,eco sources)

# Copy the base sources and patch them
# The file list names the patched copy, so that synthesis and the bench read
# nothing from the frozen base.
$(ECO_RTL_LIST): $(ECO_KEYS)/src.key
	@echo "eco: patching a copy of rtl, tb and sim in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb sim $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

eco-src: $(ECO_RTL_LIST)

# Bench runs of the ECO revision
# Runs that the ECO leaves alone keep the base plusargs. The new vector cases
# ride in runs that already exist, because sign-off takes twelve at most.
ECO_BENCH_RUNS := workload backpressure_1 backpressure_2 apriori cwlen r3_boundary_cut_runs config resets_scale \
  drain_scaling_cuts_waits tables repeat_pad_starts_cut_apriori \
  commit_ends_start
ECO_BENCH_ARGS_workload := $(BENCH_ARGS_workload)
ECO_BENCH_ARGS_backpressure_1 := $(BENCH_ARGS_backpressure_1)
ECO_BENCH_ARGS_backpressure_2 := $(BENCH_ARGS_backpressure_2)
ECO_BENCH_ARGS_apriori := $(BENCH_ARGS_apriori)
ECO_BENCH_ARGS_cwlen := $(BENCH_ARGS_cwlen)
ECO_BENCH_ARGS_r3_boundary_cut_runs := +test=r3,boundary,cut_runs,exact +seed=5
ECO_BENCH_ARGS_config := $(BENCH_ARGS_config)
ECO_BENCH_ARGS_resets_scale := +test=resets,scale_timing +seed=7 +cfg_period_ns=5.037
ECO_BENCH_ARGS_drain_scaling_cuts_waits := +test=drain,scaling,cuts,cut_waits,stall_ahead,stall_ahead_two,stall_cut,stall_gap \
  +seed=8
ECO_BENCH_ARGS_tables := $(BENCH_ARGS_tables)
ECO_BENCH_ARGS_repeat_pad_starts_cut_apriori := $(BENCH_ARGS_repeat_pad_starts_cut_apriori)
ECO_BENCH_ARGS_commit_ends_start := $(BENCH_ARGS_commit_ends_start)
ECO_BENCH_ENTRIES := $(foreach run,$(ECO_BENCH_RUNS),$(run):$(subst $(bench_space),:,$(ECO_BENCH_ARGS_$(run))))

ECO_BENCH_MODELS = $(sort $(wildcard $(ECO_SRC)/sim/*.sv))
ECO_BENCH_SOURCES = $(ECO_SRC)/tb/sova_cfg_checker.sv $(ECO_SRC)/tb/sova_detector_tb.sv

# Run the bench loop of tests/bench.mk over the ECO list
eco-bench eco-bench-4state: BENCH_ENTRIES := $(ECO_BENCH_ENTRIES)

eco-bench: $(ECO_RTL_LIST)
	@command -v verilator > /dev/null || { echo "eco-bench: verilator not found"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/logs
	@echo "building $(BENCH_TOP) on the ECO revision"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(BENCH_TOP) \
	  -f $(ECO_RTL_LIST) $(ECO_BENCH_MODELS) $(ECO_BENCH_SOURCES) \
	  -Mdir $(ECO_BENCH_DIR)/verilator -o $(BENCH_TOP) -j $(THREADS) > $(ECO_BENCH_DIR)/logs/build.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_DIR)/logs/build.log; exit 1; }
	@$(call bench_loop,$(ECO_BENCH_DIR)/verilator/$(BENCH_TOP),$(ECO_BENCH_DIR)/logs)

eco-bench-4state: $(ECO_RTL_LIST)
	@test -n "$(FOUR_STATE_SIM_VERSION)" || { echo "eco-bench-4state: the four-state simulator is not installed"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)/4state
	@grep -v '^[[:space:]]*\(//\|#\|$$\)' $(ECO_RTL_LIST) > $(ECO_BENCH_DIR)/4state/files.f
	@printf '%s\n' $(ECO_BENCH_MODELS) $(ECO_BENCH_SOURCES) >> $(ECO_BENCH_DIR)/4state/files.f
	@$(call bench_loop,$(call FOUR_STATE_RUN,$(ECO_BENCH_DIR)/4state/files.f,$(BENCH_TOP),$${seed:-1}),$(ECO_BENCH_DIR)/4state)

# Lay out the ECO revision from its RTL with the base's scripts
# The outline, pins and floorplan are the base's, and the port budgets count
# from sign-off's reference register at FF, as for the fixed revision.
ECO_BUILD := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(TOP)_eco.toml
# The ECO revision's netlist lies at the base outline's 47% ceiling, and a
# balanced build of the hold-lap RTL came out at 47.6%: it is synthesized for
# area (46.6% at 7,356.6 um2, the balanced build rated 2.2% worse).
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) SIGNOFF_CONFIG=$(ECO_CONFIG) \
    PORT_REFERENCE=ff SYNTH_FOR_AREA=1

.PHONY: eco-floorplan eco-place eco-cts eco-groute eco-route eco-final eco-check eco-equivalence eco-early

eco-synth: $(ECO_RTL_LIST)
	+$(ECO_MAKE) synth

eco-floorplan: $(ECO_RTL_LIST)
	+$(ECO_MAKE) floorplan

eco-place: $(ECO_RTL_LIST)
	+$(ECO_MAKE) place

eco-cts: $(ECO_RTL_LIST)
	+$(ECO_MAKE) cts

eco-groute: $(ECO_RTL_LIST)
	+$(ECO_MAKE) groute

eco-route: $(ECO_RTL_LIST)
	+$(ECO_MAKE) route

eco-final: $(ECO_RTL_LIST)
	+$(ECO_MAKE) final

eco-check: $(ECO_RTL_LIST)
	+$(ECO_MAKE) check

eco-equivalence: $(ECO_RTL_LIST)
	+$(ECO_MAKE) equivalence

eco-early: $(ECO_RTL_LIST)
	+$(ECO_MAKE) early
