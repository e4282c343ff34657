# Spare revision of sova_detector: the low-power revision laid out again with
# spare cells for metal-only fixes

SPARE_DIR := build/spare
SPARE_SRC := $(SPARE_DIR)/src
SPARE_KEYS := $(SPARE_DIR)/keys
SPARE_BUILD := $(SPARE_DIR)/flow
SPARE_BENCH_DIR := $(SPARE_DIR)/bench
SPARE_RTL_LIST := $(SPARE_SRC)/files.f
SPARE_CONFIG := signoff/sova_detector_lp_spare.toml

# Run a target of the base's flow in the revision's folder, as the low-power
# revision does, with spare cells added after global placement
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL_LIST=$(SPARE_RTL_LIST) \
    SIGNOFF_CONFIG=$(SPARE_CONFIG) PORT_REFERENCE=ff SPARE_CELLS=1

.PHONY: spare-src spare-bench spare-synth spare-floorplan spare-place spare-cts spare-groute spare-route \
    spare-final spare-check spare-equivalence spare-early own-checks-spare spare-picture

# Key the revision's copy by the base sources and the low-power patches
$(SPARE_KEYS)/src.key: $(sort $(wildcard rtl/* tb/* sim/*)) $(LP_PATCHES) FORCE
	$(call update_key,$^,spare sources)

# Copy and patch the sources exactly as the low-power revision does
$(SPARE_RTL_LIST): $(SPARE_KEYS)/src.key
	@echo "spare: patching a copy of rtl, tb and sim in $(SPARE_SRC)"
	@rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	@cp -r rtl tb sim $(SPARE_SRC)/
	@for patch in $(LP_PATCHES); do \
	    echo "spare: applying $$patch"; \
	    patch -d $(SPARE_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "spare: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(SPARE_SRC)/rtl/|' $(SPARE_SRC)/rtl/files.f > $@

spare-src: $(SPARE_RTL_LIST)

SPARE_BENCH_MODELS = $(sort $(wildcard $(SPARE_SRC)/sim/*.sv))

spare-bench: $(SPARE_RTL_LIST)
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(SPARE_RTL_LIST) BENCH_DIR=$(SPARE_BENCH_DIR) \
	    BENCH_MODELS="$(SPARE_BENCH_MODELS)" BENCH_PERIOD_NS=$(LP_PERIOD_NS)

# Implement the revision from RTL
spare-synth: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) synth

spare-floorplan: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) floorplan

spare-place: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) place

spare-cts: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) cts

spare-groute: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) groute

spare-route: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) route

spare-final: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) final

# Check the placed revision as CI does
spare-check: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) check

spare-equivalence: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) equivalence

spare-early: $(SPARE_RTL_LIST)
	+$(SPARE_MAKE) early

# Report the spare cells of the routed revision, or of another checkpoint
# SPARE_DAMAGE=drop_group removes one group in the session before the report,
# which must then fail.
SPARE_DAMAGE ?=
SPARE_REPORT_DB ?= $(SPARE_BUILD)/final.odb
SPARE_REPORT = $(SPARE_BUILD)/reports/spares_$(basename $(notdir $(SPARE_REPORT_DB)))$(if $(SPARE_DAMAGE),_$(SPARE_DAMAGE)).txt

spare-report: $(SPARE_RTL_LIST)
	@mkdir -p $(SPARE_BUILD)/reports
	@test -f $(SPARE_REPORT_DB) || { echo "spare-report: no $(SPARE_REPORT_DB)"; exit 1; }
	FLOW_DIR=$(SPARE_BUILD) SPARE_DB=$(SPARE_REPORT_DB) SPARE_DAMAGE=$(SPARE_DAMAGE) \
	    $(LAYOUT) scripts/spare_report.tcl 2>&1 | tee $(SPARE_REPORT)

# Show that the report fails on a database with one group removed
spare-report-fault: $(SPARE_RTL_LIST)
	@if $(MAKE) --no-print-directory spare-report SPARE_DAMAGE=drop_group > /dev/null 2>&1; then \
	    echo "spare-report-fault: UNEXPECTED: the report passed with a group removed"; exit 1; \
	elif ! grep -q '^spare_report: damage: removed' $(SPARE_REPORT:.txt=_drop_group.txt); then \
	    echo "spare-report-fault: the report did not run, see $(SPARE_REPORT:.txt=_drop_group.txt)"; exit 1; \
	else \
	    grep '^spare_report: FAIL' $(SPARE_REPORT:.txt=_drop_group.txt) | tail -n 2; \
	    echo "spare-report-fault: fails as expected"; \
	fi

# Check the placed revision and its spares, as CI does
.PHONY: ci-spare-flow
ci-spare-flow:
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DB=$(SPARE_BUILD)/6_place.odb
	$(MAKE) --no-print-directory spare-report-fault SPARE_REPORT_DB=$(SPARE_BUILD)/6_place.odb

# Run the project's own checks on the routed revision
own-checks-spare: $(SPARE_RTL_LIST)
	$(MAKE) --no-print-directory spare-bench
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_spare RTL_LIST=$(SPARE_RTL_LIST) \
	    RESET_MODELS="$(SPARE_BENCH_MODELS)" \
	    SCAN_NETLIST=$(SPARE_BUILD)/final.v CLOCK_DEF=$(SPARE_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/sova_detector_lp_spare/parasitics FIGURES_DEF=$(SPARE_BUILD)/final.def \
	    FIGURES_BENCH_LOG=$(SPARE_BENCH_DIR)/logs/workload.log FIGURES_LIMITS=signoff/sova_detector_lp.limits.toml
	$(MAKE) --no-print-directory spare-report

.PHONY: views-spare check-views-spare spare-report spare-report-fault

# Write and check the revision's hand-off views
views-spare: $(SPARE_BUILD)/final.gds
	$(call write_views,$(SPARE_BUILD))

check-views-spare:
	$(call check_views,$(SPARE_BUILD))

# Draw the revision's routed layout with its spare groups ringed
# The picture is drawn from the DEF as it stands, so that drawing never
# rebuilds the database.
spare-picture:
	@test -f $(SPARE_BUILD)/final.def || { echo "spare-picture: no $(SPARE_BUILD)/final.def, run make spare-final first"; exit 1; }
	@rm -f $(SPARE_BUILD)/routed_spares.png
	FLOW_DIR=$(SPARE_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_spares.tcl
	python3 flow/picture_spares.py $(SPARE_BUILD)/final.def $(SPARE_BUILD)/routed_spares.png \
	    $(SPARE_BUILD)/routed_spares_marked.png 182.52 91.26
	convert $(SPARE_BUILD)/routed_spares_marked.png -resize 900x -colors 64 -strip doc/images/routed_spare.png
