# Compact derivative of sova_detector: the fixed base's function at 900 MHz
# on a 2:1 outline sized at 55% starting utilization

COMPACT_DIR := build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_KEYS := $(COMPACT_DIR)/keys
COMPACT_BUILD := $(COMPACT_DIR)/flow
COMPACT_BASELINE := $(COMPACT_DIR)/baseline
COMPACT_BENCH_DIR := $(COMPACT_DIR)/bench
COMPACT_PATCHES := eco/fix.patch eco/cut.patch eco/stream.patch eco/hold.patch eco/lap.patch
COMPACT_RTL_LIST := $(COMPACT_SRC)/files.f
COMPACT_CONFIG := signoff/sova_detector_compact.toml
COMPACT_PERIOD_NS := 1.111
COMPACT_SETTINGS := compact/floorplan.tcl
COMPACT_INPUTS := compact/outline.tcl compact/pins.txt

# Run a target of the base's flow in the compact's folder, on its RTL and
# floorplan settings, with the base's constraints
# The compact's outline leaves the netlist least room, so it is synthesized
# for area as well as balanced (SYNTH_FOR_AREA).
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_LIST=$(COMPACT_RTL_LIST) \
    SIGNOFF_CONFIG=$(COMPACT_CONFIG) FLOOR_SETTINGS=$(COMPACT_SETTINGS) FLOOR_INPUTS=$(COMPACT_INPUTS) \
    SYNTH_FOR_AREA=1

# The baseline: the base's floorplan scripts on the compact's outline
COMPACT_BASELINE_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BASELINE) RTL_LIST=$(COMPACT_RTL_LIST) \
    SIGNOFF_CONFIG=$(COMPACT_CONFIG) FLOOR_SETTINGS=compact/baseline.tcl FLOOR_INPUTS=$(COMPACT_INPUTS)

.PHONY: compact-src compact-bench compact-synth compact-floorplan compact-place compact-groute compact-route \
    compact-final compact-check compact-equivalence compact-early compact-reset-check compact-baseline

# Key the compact's copy by the base sources and the patches
$(COMPACT_KEYS)/src.key: $(sort $(wildcard rtl/* sim/*)) $(COMPACT_PATCHES) FORCE
	$(call update_key,$^,compact sources)

# Copy the base RTL and models and apply the error-energy fix, the cut fix and
# the stream repairs
$(COMPACT_RTL_LIST): $(COMPACT_KEYS)/src.key
	@echo "compact: patching a copy of rtl and sim in $(COMPACT_SRC)"
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@cp -r rtl sim $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCHES); do \
	    echo "compact: applying $$patch"; \
	    patch -d $(COMPACT_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "compact: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(COMPACT_SRC)/rtl/|' $(COMPACT_SRC)/rtl/files.f > $@

compact-src: $(COMPACT_RTL_LIST)

# Bench runs of the compact, the base's runs at 1.111 ns
COMPACT_BENCH_MODELS = $(sort $(wildcard $(COMPACT_SRC)/sim/*.sv))

compact-bench: $(COMPACT_RTL_LIST)
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(COMPACT_RTL_LIST) BENCH_DIR=$(COMPACT_BENCH_DIR) \
	    BENCH_MODELS="$(COMPACT_BENCH_MODELS)" BENCH_PERIOD_NS=$(COMPACT_PERIOD_NS)

# Implement the compact from RTL with the base's scripts and its own settings
compact-synth: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) synth

compact-floorplan: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) place

compact-groute: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) groute

compact-route: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) route

compact-final: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) final

# Run the baseline through global route
compact-baseline: $(COMPACT_RTL_LIST)
	+$(COMPACT_BASELINE_MAKE) groute

# Check the placed compact as CI does
compact-check: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) check CHECK_UTILIZATION=55

compact-equivalence: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) equivalence

compact-early: $(COMPACT_RTL_LIST) $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) early

# Reset the compact's RTL in four states, as the base's own check does
compact-reset-check: $(COMPACT_RTL_LIST)
	+@$(MAKE) --no-print-directory reset-check RTL_LIST=$(COMPACT_RTL_LIST) SCRIPTS_DIR=build/scripts_compact

# Check that the pins keep the fixed base's order on every edge
compact-pin-order: $(COMPACT_RTL_LIST)
	+@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_place.odb
	python3 scripts/pin_plan.py check --def $(COMPACT_BUILD)/6_place.def --plan compact/pins.txt

# Rewrite the pin plan from the fixed base's routed database
# The east pin range ends 2.16 um below the lowest delay macro.
.PHONY: compact-pin-plan compact-pin-order
compact-pin-plan: $(FIX_BUILD)/final.gds
	python3 scripts/pin_plan.py write --def $(FIX_BUILD)/final.def --plan compact/pins.txt --right-extent 63.696

# Count the crossings of the traceback columns and the density by region
.PHONY: compact-floorplan-report
compact-floorplan-report: $(COMPACT_RTL_LIST)
	+@$(COMPACT_MAKE) groute
	@for db in 6_place 8_groute; do \
	    $(MAKE) --no-print-directory crossings CROSS_DB=$(COMPACT_BUILD)/$$db.odb CROSS_OUT=$(COMPACT_DIR)/floorplan || exit 1; \
	    $(MAKE) --no-print-directory region-density DENSITY_DB=$(COMPACT_BUILD)/$$db.odb DENSITY_OUT=$(COMPACT_DIR)/floorplan \
	        || exit 1; \
	done

# Run the project's own checks on the compact, with its limits and starting utilization
.PHONY: own-checks-compact views-compact check-views-compact compact-picture
own-checks-compact: $(COMPACT_RTL_LIST)
	$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(COMPACT_RTL_LIST) BENCH_DIR=$(COMPACT_BENCH_DIR) \
	    BENCH_MODELS="$(sort $(wildcard $(COMPACT_SRC)/sim/*.sv))" BENCH_PERIOD_NS=$(COMPACT_PERIOD_NS)
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_compact RTL_LIST=$(COMPACT_RTL_LIST) \
	    SCAN_NETLIST=$(COMPACT_BUILD)/final.v CLOCK_DEF=$(COMPACT_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/sova_detector_compact/parasitics FIGURES_DEF=$(COMPACT_BUILD)/final.def \
	    FIGURES_BENCH_LOG=$(COMPACT_BENCH_DIR)/logs/workload.log FIGURES_LIMITS=signoff/sova_detector_compact.limits.toml \
	    FIGURES_START_UTILIZATION=55
	python3 scripts/pin_plan.py check --def $(COMPACT_BUILD)/final.def --plan compact/pins.txt

# Write and check the compact's hand-off views
views-compact: $(COMPACT_BUILD)/final.gds
	$(call write_views,$(COMPACT_BUILD))

check-views-compact:
	$(call check_views,$(COMPACT_BUILD))

# Draw the compact's routed layout for the documents
compact-picture: $(COMPACT_RTL_LIST)
	+$(COMPACT_MAKE) picture-routed
	convert $(COMPACT_BUILD)/routed.png -resize 900x -colors 64 -strip doc/images/routed_compact.png
