# Low-power revision of sova_detector: the fixed base with the cut fix, and a
# clock gate on each traceback bank and each pair of delay macros

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_KEYS := $(LP_DIR)/keys
LP_BUILD := $(LP_DIR)/flow
LP_BENCH_DIR := $(LP_DIR)/bench
LP_PATCHES := eco/fix.patch eco/cut.patch eco/stream.patch eco/hold.patch eco/lap.patch lp/lp.patch
LP_RTL_LIST := $(LP_SRC)/files.f
LP_CONFIG := signoff/sova_detector_lp.toml
LP_PERIOD_NS := 1.111

# Run a target of the base's flow in the revision's folder, on its RTL, with
# the base's constraints, outline, pins and floorplan. Its port budgets count
# from the reference register that sign-off picks at FF, so that the flow's
# hold at the ports is sign-off's (flow/corners.tcl).
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_LIST=$(LP_RTL_LIST) SIGNOFF_CONFIG=$(LP_CONFIG) \
    PORT_REFERENCE=ff

.PHONY: lp-src lp-bench lp-bench-4state lp-synth lp-floorplan lp-place lp-cts lp-groute lp-route lp-final \
    lp-check lp-equivalence lp-early lp-reset-check own-checks-lp lp-picture

# Key the revision's copy by the base sources and the patches
$(LP_KEYS)/src.key: $(sort $(wildcard rtl/* tb/* sim/*)) $(LP_PATCHES) FORCE
	$(call update_key,$^,lp sources)

# Copy the base RTL, bench and models and patch them: the error-energy fix,
# the cut fix, the stream repairs, then the gated macro clocks and the
# models' read lapse. The
# bench copy is unchanged and serves the window runs.
$(LP_RTL_LIST): $(LP_KEYS)/src.key
	@echo "lp: patching a copy of rtl, tb and sim in $(LP_SRC)"
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r rtl tb sim $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    echo "lp: applying $$patch"; \
	    patch -d $(LP_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "lp: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $@

lp-src: $(LP_RTL_LIST)

# Bench runs of the revision, the fixed base's runs at 1.111 ns
LP_BENCH_MODELS = $(sort $(wildcard $(LP_SRC)/sim/*.sv))

lp-bench: $(LP_RTL_LIST)
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(LP_RTL_LIST) BENCH_DIR=$(LP_BENCH_DIR) \
	    BENCH_MODELS="$(LP_BENCH_MODELS)" BENCH_PERIOD_NS=$(LP_PERIOD_NS)

lp-bench-4state: $(LP_RTL_LIST)
	@$(MAKE) --no-print-directory bench-4state BENCH_RTL_LIST=$(LP_RTL_LIST) BENCH_DIR=$(LP_BENCH_DIR) \
	    BENCH_MODELS="$(LP_BENCH_MODELS)" BENCH_PERIOD_NS=$(LP_PERIOD_NS)

# Implement the revision from RTL with the base's scripts
lp-synth: $(LP_RTL_LIST)
	+$(LP_MAKE) synth

lp-floorplan: $(LP_RTL_LIST)
	+$(LP_MAKE) floorplan

lp-place: $(LP_RTL_LIST)
	+$(LP_MAKE) place

lp-cts: $(LP_RTL_LIST)
	+$(LP_MAKE) cts

lp-groute: $(LP_RTL_LIST)
	+$(LP_MAKE) groute

lp-route: $(LP_RTL_LIST)
	+$(LP_MAKE) route

lp-final: $(LP_RTL_LIST)
	+$(LP_MAKE) final

# Check the placed revision as CI does
lp-check: $(LP_RTL_LIST)
	+$(LP_MAKE) check

lp-equivalence: $(LP_RTL_LIST)
	+$(LP_MAKE) equivalence

lp-early: $(LP_RTL_LIST)
	+$(LP_MAKE) early

# Reset the revision's RTL in four states, as the base's own check does
lp-reset-check: $(LP_RTL_LIST)
	+@$(MAKE) --no-print-directory reset-check RTL_LIST=$(LP_RTL_LIST) SCRIPTS_DIR=build/scripts_lp \
	    RESET_MODELS="$(LP_BENCH_MODELS)"

# Run the project's own checks on the routed revision
own-checks-lp: $(LP_RTL_LIST)
	$(MAKE) --no-print-directory lp-bench
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_lp RTL_LIST=$(LP_RTL_LIST) \
	    RESET_MODELS="$(LP_BENCH_MODELS)" \
	    SCAN_NETLIST=$(LP_BUILD)/final.v CLOCK_DEF=$(LP_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/sova_detector_lp/parasitics FIGURES_DEF=$(LP_BUILD)/final.def \
	    FIGURES_BENCH_LOG=$(LP_BENCH_DIR)/logs/workload.log FIGURES_LIMITS=signoff/sova_detector_lp.limits.toml

.PHONY: views-lp check-views-lp

# Write and check the revision's hand-off views
views-lp: $(LP_BUILD)/final.gds
	$(call write_views,$(LP_BUILD))

check-views-lp:
	$(call check_views,$(LP_BUILD))

# Draw the revision's routed layout for the documents
lp-picture: $(LP_RTL_LIST)
	+$(LP_MAKE) picture-routed
	convert $(LP_BUILD)/routed.png -resize 900x -colors 64 -strip doc/images/routed_lp.png

.PHONY: lp-gate-check lp-gate-check-fault

# Check the macro clock gates cycle by cycle in every run of the main bench
# tests/lp/gate_check.sv binds a checker into the banks and the delay line:
# each gated clock rises at exactly the clk_det edges whose enable before the
# edge is its macros' access or scan_en. RTL only, since it binds to the units.
LP_GATE_DIR := $(LP_DIR)/gate_check
LP_GATE_CHECKER := tests/lp/gate_check.sv

lp-gate-check: $(LP_RTL_LIST)
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(LP_RTL_LIST) BENCH_DIR=$(LP_GATE_DIR) \
	    BENCH_MODELS="$(LP_BENCH_MODELS) $(LP_GATE_CHECKER)" BENCH_PERIOD_NS=$(LP_PERIOD_NS)

# Plant a gate that never stops (bank 2's enable stuck at 1) in a copy and
# pass only where the gate check stops the workload run on that gate
LP_GATE_FAULT_DIR := $(LP_DIR)/gate_fault

lp-gate-check-fault: $(LP_RTL_LIST)
	@rm -rf $(LP_GATE_FAULT_DIR) && mkdir -p $(LP_GATE_FAULT_DIR)/src
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/sim $(LP_GATE_FAULT_DIR)/src/
	@patch -d $(LP_GATE_FAULT_DIR)/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < tests/lp/bank_gate_open.patch \
	    || { echo "lp-gate-check-fault: tests/lp/bank_gate_open.patch does not apply"; exit 1; }
	@sed 's|^\([[:space:]]*\)rtl/|\1$(LP_GATE_FAULT_DIR)/src/rtl/|' $(LP_GATE_FAULT_DIR)/src/rtl/files.f \
	    > $(LP_GATE_FAULT_DIR)/src/files.f
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(LP_GATE_FAULT_DIR)/src/files.f \
	    BENCH_DIR=$(LP_GATE_FAULT_DIR)/bench BENCH_RUNS=workload \
	    BENCH_MODELS="$(sort $(wildcard $(LP_SRC)/sim/*.sv)) $(LP_GATE_CHECKER)" BENCH_PERIOD_NS=$(LP_PERIOD_NS) \
	    > $(LP_GATE_FAULT_DIR)/run.log 2>&1; \
	status=$$?; \
	found=$$(grep -m 1 'GATE CHECK FAIL' $(LP_GATE_FAULT_DIR)/bench/logs/workload.log); \
	echo "  result: $${found:-no gate check failure}"; \
	if [ $$status -ne 0 ] && echo "$$found" | grep -q 'GATE CHECK FAIL bank gate 2:'; then \
	    echo "  fails as expected"; \
	else \
	    echo "  UNEXPECTED: the gate check did not stop bank 2's gate, log in $(LP_GATE_FAULT_DIR)"; exit 1; \
	fi
