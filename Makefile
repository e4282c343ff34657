# sova_detector implementation

TOP := sova_detector
THREADS ?= 8
RTL_LIST ?= rtl/files.f
SDC_NAME ?= $(TOP)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# A configuration with an outline of its own names its floorplan settings
FLOOR_SETTINGS ?=
# The corner whose sign-off reference register the flow's port budgets count
# from; empty for the released layouts (see flow/corners.tcl)
PORT_REFERENCE ?=
# Spare cells go in after global placement when set (see flow/spares.tcl)
SPARE_CELLS ?=
# Synthesis weighs area first when set to 1 (see eco/eco.mk)
SYNTH_FOR_AREA ?=
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export FLOW_DIR := $(BUILD)
export SDC_NAME
export FLOOR_SETTINGS
export PORT_REFERENCE
export SPARE_CELLS
export SYNTH_FOR_AREA

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts groute route eco final views check equivalence early picture picture-routed \
    signoff own-checks-eco ci check-released clean FORCE

include tools/tools.mk
include model/model.mk
include tests/bench.mk
include scripts/scripts.mk
include eco/eco.mk
include eco/fix.mk
include compact/compact.mk
include lp/lp.mk
include spare/spare.mk
include tests/start.mk
include tests/pad_commit.mk
include tests/limits.mk
include tests/stall_window.mk
include fast/fast.mk
include eco/metal.mk

RTL_FILES = $(shell cat $(RTL_LIST) 2>/dev/null)
# Slow-corner views, for the equivalence check
KIT_LIBERTY := $(foreach vt,LVT RVT SLVT, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

all: check

# Key each stage by the checksum of its inputs
# A stage reruns only when that checksum changes: its scripts and settings,
# the tool version and the key of the stage before it. File dates play no
# part, so a fresh checkout over an old build reruns nothing.
define update_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $(@F) changed"; fi
endef

# Synthesize
$(KEYS)/synth.key: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl constraints/$(SDC_NAME)_func.sdc FORCE
	$(call update_key,$^,$(SYNTHESIS_VERSION) $(TOP)$(if $(SYNTH_FOR_AREA), area))

$(SYNTH_DIR)/$(TOP).v: $(KEYS)/synth.key
	@mkdir -p $(LOGS)
	$(SYNTHESIS) $(TOP) $(RTL_LIST) constraints/$(SDC_NAME)_func.sdc $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(LOGS)/synth.log

synth: $(SYNTH_DIR)/$(TOP).v

# Run each layout stage on the checkpoint of the one before
# Arguments: stage, its checkpoint, the stage before, that stage's checkpoint,
# further inputs.
define stage
$(KEYS)/$(1).key: $(KEYS)/$(3).key flow/$(1).tcl flow/kit.tcl $(5) $(FLOOR_SETTINGS) $(FLOOR_INPUTS) FORCE
	$$(call update_key,$$^,$$(LAYOUT_VERSION)$$(if $$(PORT_REFERENCE), port reference $$(PORT_REFERENCE))$$(if $$(SPARE_CELLS), spare cells))

$(BUILD)/$(2): $(KEYS)/$(1).key | $(4)
	@mkdir -p $(LOGS)
	$$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,floorplan,1_floorplan.odb,synth,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call stage,macros,2_macros.odb,floorplan,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,pins,3_pins.odb,macros,$(BUILD)/2_macros.odb))
$(eval $(call stage,pdn,4_pdn.odb,pins,$(BUILD)/3_pins.odb))
$(eval $(call stage,scan_swap,5_scan.odb,pdn,$(BUILD)/4_pdn.odb))
$(eval $(call stage,place,6_place.odb,scan_swap,$(BUILD)/5_scan.odb,flow/scan_stitch.tcl flow/spares.tcl \
    constraints/$(SDC_NAME)_func.sdc))

$(eval $(call stage,cts,7_cts.odb,place,$(BUILD)/6_place.odb,flow/corners.tcl constraints/$(SDC_NAME)_func.sdc))
$(eval $(call stage,route_global,8_groute.odb,cts,$(BUILD)/7_cts.odb,flow/corners.tcl constraints/$(SDC_NAME)_func.sdc))
$(eval $(call stage,route_detail,9_route.odb,route_global,$(BUILD)/8_groute.odb,flow/corners.tcl flow/routing.tcl constraints/$(SDC_NAME)_func.sdc))
$(eval $(call stage,eco,final.odb,route_detail,$(BUILD)/9_route.odb,flow/corners.tcl flow/routing.tcl constraints/$(SDC_NAME)_func.sdc))

floorplan: $(BUILD)/4_pdn.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/final.odb

# Merge the final DEF with the cell layouts into GDS
PYTHON_EXE ?= /opt/eda/bin/python3

$(KEYS)/gds.key: $(KEYS)/eco.key flow/merge_gds.py FORCE
	$(call update_key,$^,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(BUILD)/final.gds: $(KEYS)/gds.key | $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/gds.log

final: $(BUILD)/final.gds

# Write the hand-off views of one revision into its views folder
# GDS, netlist, LEF, SPEF, the stand-alone constraints of each mode, the
# clock insertion at each corner and a Liberty model at each corner, one
# session a corner. Argument: the revision's flow folder, which holds
# final.odb and final.gds.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
ECO_VIEWS_FLOW ?= $(ECO_BUILD)

define write_views
	@test -f "$(1)/final.odb" || { echo "views: no final.odb in '$(1)'"; exit 1; }
	@rm -rf $(1)/views $(1)/views_work
	@mkdir -p $(1)/views $(1)/logs
	FLOW_DIR=$(1) $(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views.log
	for mode in $(VIEW_MODES); do \
	    FLOW_DIR=$(1) VIEW_MODE=$$mode sta -no_init -no_splash -threads $(THREADS) -exit flow/views_sdc.tcl 2>&1 \
	        | tee $(1)/logs/views_$$mode.log || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    FLOW_DIR=$(1) VIEW_CORNER=$$corner $(LAYOUT) flow/views_clock.tcl 2>&1 \
	        | tee $(1)/logs/views_clock_$$corner.log || exit 1; \
	    FLOW_DIR=$(1) VIEW_CORNER=$$corner $(LAYOUT) flow/views_timing.tcl 2>&1 \
	        | tee $(1)/logs/views_$$corner.log || exit 1; \
	done
	cp $(1)/final.gds $(1)/views/$(TOP).gds
	@grep -h '^views: ' $(foreach corner,$(VIEW_CORNERS),$(1)/logs/views_clock_$(corner).log)
endef

.PHONY: views-base views-eco check-views check-views-eco

# The released revisions are the fixed base, the ECO revision, the grade, the
# compact, the low-power revision and the spare revision
views: views-fix views-eco views-fast views-compact views-lp views-spare

views-base: $(BUILD)/final.gds
	$(call write_views,$(BUILD))

views-eco: $(ECO_VIEWS_FLOW)/final.gds
	$(call write_views,$(ECO_VIEWS_FLOW))

# Check the stand-alone constraints of one revision in OpenSTA
# Each mode is read at SS with only the written netlist and SPEF and the
# kit's Liberty, and its slacks are compared with those of the project's
# constraints on the same files. VIEWS_DAMAGE=drop (every delay of one input
# deleted) or misspell (one port name changed) checks a damaged copy, which
# must fail.
VIEWS_DAMAGE ?=

define check_views
	@mkdir -p $(1)/views_check
	@for mode in $(VIEW_MODES); do \
	    sdc=$(1)/views/$(TOP)_$$mode.sdc; \
	    if [ "$(VIEWS_DAMAGE)" = drop ]; then \
	        awk '/^set_input_delay/ && port == "" { match($$0, /get_ports \{[^}]*\}/); port = substr($$0, RSTART, RLENGTH) } \
	            !(/^set_input_delay/ && index($$0, port))' $$sdc > $(1)/views_check/$${mode}_drop.sdc; \
	        sdc=$(1)/views_check/$${mode}_drop.sdc; \
	    elif [ "$(VIEWS_DAMAGE)" = misspell ]; then \
	        sed '0,/smp_data\[0\]/s/smp_data\[0\]/smp_dta[0]/' $$sdc > $(1)/views_check/$${mode}_misspell.sdc; \
	        sdc=$(1)/views_check/$${mode}_misspell.sdc; \
	    elif [ -n "$(VIEWS_DAMAGE)" ]; then \
	        echo "check-views: VIEWS_DAMAGE must be drop or misspell"; exit 1; \
	    fi; \
	    for role in reference handoff; do \
	        log=$(1)/views_check/$${mode}_$$role.log; \
	        echo "check-views: $$mode mode, $$role session, log in $$log"; \
	        if [ $$role = reference ]; then read_sdc=constraints/$(SDC_NAME)_$$mode.sdc; else read_sdc=$$sdc; fi; \
	        HANDOFF_ROLE=$$role HANDOFF_MODE=$$mode HANDOFF_VIEWS=$(1)/views HANDOFF_SDC=$$read_sdc \
	        HANDOFF_SLACKS=$(1)/views_check/$${mode}_$$role.txt \
	        HANDOFF_REFERENCE=$(1)/views_check/$${mode}_reference.txt \
	            sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff.tcl > $$log 2>&1; \
	        status=$$?; \
	        grep '^check_handoff: ' $$log | sed 's/^check_handoff: /  /'; \
	        grep -q '^check_handoff: PASS' $$log && [ $$status -eq 0 ] \
	            || { echo "check-views: FAIL in $$mode mode, $$role session"; exit 1; }; \
	    done; \
	done; \
	echo "check-views: pass, $(1)/views"
endef

check-views:
	$(call check_views,$(BUILD))

check-views-eco:
	$(call check_views,$(ECO_VIEWS_FLOW))

# Report the placed design
$(KEYS)/report.key: $(KEYS)/place.key flow/report.tcl flow/kit.tcl FORCE
	$(call update_key,$^,$(LAYOUT_VERSION))

$(REPORTS)/summary.txt: $(KEYS)/report.key | $(BUILD)/6_place.odb
	@mkdir -p $(REPORTS) $(LOGS)
	$(LAYOUT) flow/report.tcl 2>&1 | tee $(LOGS)/report.log

# Check the placed design, as CI does
# CHECK_UTILIZATION is the starting utilization that the outline was sized for.
CHECK_UTILIZATION ?= 46
check: $(BUILD)/6_place.odb $(REPORTS)/summary.txt
	@mkdir -p $(LOGS)
	CHECK_MODE=func $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_func.log
	CHECK_MODE=shift $(LAYOUT) flow/checks.tcl 2>&1 | tee $(LOGS)/checks_shift.log
	CHECK_DB=$(BUILD)/1_floorplan.odb CHECK_UTILIZATION=$(CHECK_UTILIZATION) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log
	CHECK_DB=$(BUILD)/6_place.odb CHECK_UTILIZATION=$(CHECK_UTILIZATION) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 \
	    | tee -a $(LOGS)/check_floorplan.log

# Prove the placed netlist equal to the RTL
equivalence: $(BUILD)/6_place.odb
	$(call run_equivalence,$(BUILD)/equivalence)

# Run the early sign-off on the placed design
early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def

# Run what CI runs: the bench checks of sign-off on the fixed and the ECO
# revision, the sector-start bench and the commit-after-pad bench with their
# checks seen to fail, and for the fixed revision, the grade and the compact
# the flow through global placement with its checks, equivalence and the
# early sign-off. The grade's RTL is the fixed
# base's, whose bench checks run above; the grade's own runs at 1.0 ns are
# left to make signoff. The low-power revision's bench and coverage checks and
# its gate check, with the gate check's planted fault, run beside the flows;
# its mutants, gate-level runs and layout are left to make signoff. The spare
# revision is placed with its spares and checked, and its spare report is
# seen to fail once on a placement with one group removed.
ci: check-tools
	$(MAKE) fix-src
	signoff run signoff/$(TOP)_fix.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/ci_fix
	$(MAKE) eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/ci_eco
	$(MAKE) start-bench
	$(MAKE) start-bench-early
	$(MAKE) start-bench-late
	$(MAKE) pad-commit
	$(MAKE) pad-commit-fault
	$(MAKE) -j 5 --output-sync=recurse ci-flow ci-fast-flow ci-compact-flow ci-lp-checks ci-spare-flow

# Run the fixed revision's, the grade's and the compact's flow checks and the low-power
# revision's and the spare revision's checks, side by side in CI
# They share no build folder and no sign-off folder.
.PHONY: ci-flow ci-fast-flow ci-compact-flow ci-lp-checks
ci-flow:
	$(MAKE) fix-check
	$(MAKE) fix-equivalence
	$(MAKE) fix-early

ci-fast-flow:
	$(MAKE) fast-check
	$(MAKE) fast-equivalence
	$(MAKE) fast-early

ci-compact-flow:
	$(MAKE) compact-check
	$(MAKE) compact-pin-order
	$(MAKE) compact-equivalence
	$(MAKE) compact-early

ci-lp-checks:
	$(MAKE) lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage -j 4 --out build/signoff/ci_lp
	$(MAKE) lp-gate-check THREADS=4
	$(MAKE) lp-gate-check-fault THREADS=4

# Compare the released routed databases with the recorded digests
# The six databases of the release must rebuild as released: their final
# DEFs, header lines left out, against the digests of RELEASED_DIGESTS. With
# no record given, the digests are printed.
RELEASED_DIGESTS ?=
check-released:
	scripts/def_digests.sh build $(RELEASED_DIGESTS)

# Draw the placed layout
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/6_place.odb flow/picture.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Draw the routed layout
picture-routed: $(BUILD)/routed.png

$(BUILD)/routed.png: $(BUILD)/final.odb flow/picture_routed.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl 2>&1 | tee $(LOGS)/picture_routed.log

# Shrink the layout pictures for the documents
doc-images: $(BUILD)/placed.png $(BUILD)/routed.png
	convert $(BUILD)/placed.png -resize 900x -colors 64 -strip doc/images/placed.png
	convert $(BUILD)/routed.png -resize 900x -colors 64 -strip doc/images/routed.png

# Run the project's own checks on the ECO revision
own-checks-eco: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_eco RTL_LIST=$(ECO_RTL_LIST) \
	    SCAN_NETLIST=$(ECO_BUILD)/final.v CLOCK_DEF=$(ECO_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/$(TOP)_eco/parasitics FIGURES_DEF=$(ECO_BUILD)/final.def \
	    FIGURES_BENCH_LOG=$(ECO_BENCH_DIR)/logs/workload.log

# Build every configuration to GDS and sign each off
# The fixed base, the ECO revision, the 1.0 GHz grade, the compact, the
# low-power revision and the spare revision are released, each laid out from
# its RTL. The sign-off runs go in two rounds of three, each run with
# SIGNOFF_JOBS cores and its log in build/signoff/NAME.log: four runs side by
# side ran out of memory on a machine of 47 GB. Every step runs even when one
# before it fails. SIGNOFF_FLAGS=--release applies the release bars. The last
# step prints the digests of the released databases, or compares them with
# RELEASED_DIGESTS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4

SIGNOFF_CHECKS := own-checks-fix own-checks-eco own-checks-fast own-checks-compact own-checks-lp own-checks-spare \
    spare-report-fault start-bench fast-start-bench pad-commit limits windows check-released

signoff: fix-final eco-final fast-final compact-final lp-final spare-final
	@mkdir -p build/signoff; \
	failed=0; steps=0; \
	run() { log=build/signoff/$$(basename $$1 .toml).log; signoff run -j $(SIGNOFF_JOBS) "$$@" > $$log 2>&1; }; \
	show() { log=build/signoff/$$(basename $$1 .toml).log; echo "signoff: $$1, log in $$log"; tail -n 1 $$log; }; \
	step() { steps=$$((steps + 1)); "$$@" || failed=$$((failed + 1)); }; \
	run $(FIX_CONFIG) $(SIGNOFF_FLAGS) & first=$$!; \
	run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) & second=$$!; \
	run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) & third=$$!; \
	step wait $$first; step wait $$second; step wait $$third; \
	run $(ECO_CONFIG) $(SIGNOFF_FLAGS) & first=$$!; \
	run $(FAST_CONFIG) $(SIGNOFF_FLAGS) & second=$$!; \
	run $(LP_CONFIG) $(SIGNOFF_FLAGS) & third=$$!; \
	step wait $$first; step wait $$second; step wait $$third; \
	for config in $(FIX_CONFIG) $(ECO_CONFIG) $(FAST_CONFIG) $(COMPACT_CONFIG) $(LP_CONFIG) $(SPARE_CONFIG); do \
	    show $$config; \
	done; \
	for target in $(SIGNOFF_CHECKS); do \
	    step $(MAKE) --no-print-directory $$target; \
	done; \
	echo "signoff: $$failed of $$steps steps failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(KEYS) $(LOGS) $(REPORTS) $(BUILD)/equivalence $(BUILD)/*.odb $(BUILD)/*.def \
	    $(BUILD)/*.v $(BUILD)/*.png $(BUILD)/*.gds

FORCE:
