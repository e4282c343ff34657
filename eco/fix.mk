# Error-energy fix of sova_detector

FIX_DIR := build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_KEYS := $(FIX_DIR)/keys
FIX_LOGS := $(FIX_DIR)/logs
FIX_BENCH_DIR := $(FIX_DIR)/bench
FIX_PATCHES := eco/fix.patch eco/cut.patch eco/stream.patch eco/hold.patch eco/lap.patch
FIX_RTL_LIST := $(FIX_SRC)/files.f

.PHONY: fix-src fix-bench fix-bench-4state fix-synth

# Key the patched copy by the content of the base sources and the patch
$(FIX_KEYS)/src.key: $(sort $(wildcard rtl/* tb/* sim/*)) $(FIX_PATCHES) FORCE
	$(call update_key,$^,fix sources)

# Copy the base sources and patch them
$(FIX_RTL_LIST): $(FIX_KEYS)/src.key
	@echo "fix: patching a copy of rtl, tb and sim in $(FIX_SRC)"
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r rtl tb sim $(FIX_SRC)/
	@for patch in $(FIX_PATCHES); do \
	    echo "fix: applying $$patch"; \
	    patch -d $(FIX_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "fix: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(FIX_SRC)/rtl/|' $(FIX_SRC)/rtl/files.f > $@

fix-src: $(FIX_RTL_LIST)

# Bench runs of the fixed revision, the base's runs on the patched RTL
FIX_BENCH_MODELS = $(sort $(wildcard $(FIX_SRC)/sim/*.sv))
FIX_BENCH_SOURCES = $(FIX_SRC)/tb/sova_cfg_checker.sv $(FIX_SRC)/tb/sova_detector_tb.sv

fix-bench: $(FIX_RTL_LIST)
	@command -v verilator > /dev/null || { echo "fix-bench: verilator not found"; exit 1; }
	@mkdir -p $(FIX_BENCH_DIR)/logs
	@echo "building $(BENCH_TOP) on the fixed revision"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(BENCH_TOP) \
	  -f $(FIX_RTL_LIST) $(FIX_BENCH_MODELS) $(FIX_BENCH_SOURCES) \
	  -Mdir $(FIX_BENCH_DIR)/verilator -o $(BENCH_TOP) -j $(THREADS) > $(FIX_BENCH_DIR)/logs/build.log 2>&1 \
	  || { tail -n 30 $(FIX_BENCH_DIR)/logs/build.log; exit 1; }
	@$(call bench_loop,$(FIX_BENCH_DIR)/verilator/$(BENCH_TOP),$(FIX_BENCH_DIR)/logs)

fix-bench-4state: $(FIX_RTL_LIST)
	@test -n "$(FOUR_STATE_SIM_VERSION)" || { echo "fix-bench-4state: the four-state simulator is not installed"; exit 1; }
	@mkdir -p $(FIX_BENCH_DIR)/4state
	@grep -v '^[[:space:]]*\(//\|#\|$$\)' $(FIX_RTL_LIST) > $(FIX_BENCH_DIR)/4state/files.f
	@printf '%s\n' $(FIX_BENCH_MODELS) $(FIX_BENCH_SOURCES) >> $(FIX_BENCH_DIR)/4state/files.f
	@$(call bench_loop,$(call FOUR_STATE_RUN,$(FIX_BENCH_DIR)/4state/files.f,$(BENCH_TOP),$${seed:-1}),$(FIX_BENCH_DIR)/4state)

# Lay out the fixed revision from its RTL with the base's scripts
# The outline, pins and floorplan are the base's. Its port budgets count from
# the reference register that sign-off picks at FF, as the low-power
# revision's do (flow/corners.tcl).
FIX_BUILD := $(FIX_DIR)/flow
FIX_CONFIG := signoff/$(TOP)_fix.toml
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) RTL_LIST=$(FIX_RTL_LIST) SIGNOFF_CONFIG=$(FIX_CONFIG) \
    PORT_REFERENCE=ff

.PHONY: fix-synth fix-floorplan fix-place fix-cts fix-groute fix-route fix-check fix-equivalence fix-early

fix-synth: $(FIX_RTL_LIST)
	+$(FIX_MAKE) synth

fix-floorplan: $(FIX_RTL_LIST)
	+$(FIX_MAKE) floorplan

fix-place: $(FIX_RTL_LIST)
	+$(FIX_MAKE) place

fix-cts: $(FIX_RTL_LIST)
	+$(FIX_MAKE) cts

fix-groute: $(FIX_RTL_LIST)
	+$(FIX_MAKE) groute

fix-route: $(FIX_RTL_LIST)
	+$(FIX_MAKE) route

# Check the placed revision as CI does
fix-check: $(FIX_RTL_LIST)
	+$(FIX_MAKE) check

fix-equivalence: $(FIX_RTL_LIST)
	+$(FIX_MAKE) equivalence

fix-early: $(FIX_RTL_LIST)
	+$(FIX_MAKE) early

.PHONY: fix-final own-checks-fix views-fix check-views-fix

fix-final: $(FIX_RTL_LIST)
	+$(FIX_MAKE) final

# Run the project's own checks on the fixed revision
own-checks-fix: $(FIX_RTL_LIST)
	$(MAKE) --no-print-directory fix-bench
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_fix RTL_LIST=$(FIX_RTL_LIST) \
	    SCAN_NETLIST=$(FIX_BUILD)/final.v CLOCK_DEF=$(FIX_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/$(TOP)_fix/parasitics FIGURES_DEF=$(FIX_BUILD)/final.def \
	    FIGURES_BENCH_LOG=$(FIX_BENCH_DIR)/logs/workload.log

# Write and check the hand-off views of the fixed revision
views-fix: $(FIX_BUILD)/final.gds
	$(call write_views,$(FIX_BUILD))

check-views-fix:
	$(call check_views,$(FIX_BUILD))

.PHONY: fix-picture

# Draw the fixed base's released routed layout for the documents
# The picture is drawn from the DEF as it stands, so that drawing never
# rebuilds a released database.
fix-picture:
	@test -f $(FIX_BUILD)/final.def || { echo "fix-picture: no $(FIX_BUILD)/final.def, run make fix-final first"; exit 1; }
	@rm -f $(FIX_BUILD)/routed.png
	FLOW_DIR=$(FIX_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl
	convert $(FIX_BUILD)/routed.png -resize 900x -colors 64 -strip doc/images/routed_fix.png
