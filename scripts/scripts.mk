# Project checks outside sign-off

SCRIPTS_DIR := build/scripts
RTL_LIST ?= rtl/files.f
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# The final layout once it exists, else the placed one
SCAN_NETLIST ?= $(firstword $(wildcard build/flow/final.v) build/flow/6_place.v)
SCAN_DAMAGE ?=
CLOCK_DEF ?= build/flow/final.def
CLOCK_SPEF_DIR ?= build/signoff/sova_detector/parasitics
CLOCK_CORNERS := SS TT FF
FIGURES_DEF ?= $(firstword $(wildcard build/flow/final.def) build/flow/6_place.def)
FIGURES_BENCH_LOG ?= $(firstword $(wildcard build/bench/logs/workload.log) $(SCRIPTS_DIR)/bench/logs/workload.log)
FIGURES_LIMITS ?= signoff/sova_detector.limits.toml
FIGURES_START_UTILIZATION ?= 46
CLOCK_SDC ?= constraints/sova_detector_func.sdc
CLOCK_PORT_LIMIT ?= 55
# The macro models that the reset check simulates; the low-power revision has its own
RESET_MODELS ?= $(sort $(wildcard sim/*.sv))
MARGINS_LAYOUT ?= build/flow/final.def
MARGINS_SPEF_DIR ?= $(CLOCK_SPEF_DIR)
MARGINS_CORNERS := SS FF
MARGINS_GROUPS ?=
MARGINS_THREADS ?= 4
OWN_CHECKS := scan-shift reset-check clock-report figures

.PHONY: $(OWN_CHECKS) own-checks margins

# Shift a pattern through every scan chain of the netlist
# SCAN_DAMAGE=swap, cut or hold plants a fault in a copy first.
scan-shift:
	@THREADS=$(THREADS) scripts/scan_shift.sh $(SCAN_NETLIST) \
	    $(SCRIPTS_DIR)/scan$(if $(SCAN_DAMAGE),_$(SCAN_DAMAGE)) $(SCAN_DAMAGE)

# Reset the RTL in four states with idle streams, then pass one sector
reset-check:
	@test -n "$(FOUR_STATE_SIM_VERSION)" || { echo "reset-check: the four-state simulator is not installed"; exit 1; }
	@mkdir -p $(SCRIPTS_DIR)/reset
	@grep -v '^[[:space:]]*\(//\|#\|$$\)' $(RTL_LIST) > $(SCRIPTS_DIR)/reset/files.f
	@printf '%s\n' $(RESET_MODELS) tb/reset_idle_tb.sv >> $(SCRIPTS_DIR)/reset/files.f
	@$(call FOUR_STATE_RUN,$(SCRIPTS_DIR)/reset/files.f,reset_idle_tb,1) 2>&1 | tee $(SCRIPTS_DIR)/reset/run.log \
	    && grep -q '^RESET CHECK PASS' $(SCRIPTS_DIR)/reset/run.log \
	    || { echo "reset-check: FAIL, log in $(SCRIPTS_DIR)/reset/run.log"; exit 1; }

# Measure clock insertion and skew at each corner, one session a corner
clock-report:
	@mkdir -p $(SCRIPTS_DIR)/clock
	@rm -f $(SCRIPTS_DIR)/clock/*.txt $(SCRIPTS_DIR)/clock_report.txt
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    echo "clock-report: $$corner corner, log in $(SCRIPTS_DIR)/clock/$$corner.log"; \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
	    CLOCK_TABLE=$(SCRIPTS_DIR)/clock/$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_SDC=$(CLOCK_SDC) CLOCK_PORT_LIMIT=$(CLOCK_PORT_LIMIT) \
	        openroad -exit -no_splash scripts/clock_report.tcl > $(SCRIPTS_DIR)/clock/$$corner.log 2>&1 \
	        || failed=$$((failed + 1)); \
	    grep '^clock_report:' $(SCRIPTS_DIR)/clock/$$corner.log \
	        || { echo "clock-report: $$corner gave no report"; failed=$$((failed + 1)); }; \
	done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(SCRIPTS_DIR)/clock/$(corner).txt) > $(SCRIPTS_DIR)/clock_report.txt; \
	if [ $$failed -ne 0 ]; then echo "clock-report: FAIL at $$failed corners"; exit 1; fi; \
	echo "clock-report: pass, table in $(SCRIPTS_DIR)/clock_report.txt"

# Report slack and density where the late changes land, one session a corner
# SS gives setup and the density, FF gives hold.
margins:
	@mkdir -p $(SCRIPTS_DIR)/margins
	@rm -f $(SCRIPTS_DIR)/margins/*.txt $(SCRIPTS_DIR)/margins/*.paths $(SCRIPTS_DIR)/margins.txt
	@failed=0; \
	for corner in $(MARGINS_CORNERS); do \
	    echo "margins: $$corner corner, log in $(SCRIPTS_DIR)/margins/$$corner.log"; \
	    MARGINS_CORNER=$$corner MARGINS_LAYOUT=$(MARGINS_LAYOUT) MARGINS_SPEF=$(MARGINS_SPEF_DIR)/$$corner.spef \
	    MARGINS_TABLE=$(SCRIPTS_DIR)/margins/$$corner.txt MARGINS_PATHS=$(SCRIPTS_DIR)/margins/$$corner.paths \
	    MARGINS_GROUPS=$(MARGINS_GROUPS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        openroad -threads $(MARGINS_THREADS) -exit -no_splash scripts/path_margins.tcl 2>&1 \
	        | tee $(SCRIPTS_DIR)/margins/$$corner.log | grep --line-buffered '^margins:'; \
	    if [ $${PIPESTATUS[0]} -ne 0 ] || [ ! -s $(SCRIPTS_DIR)/margins/$$corner.txt ]; then \
	        echo "margins: $$corner FAILED"; failed=$$((failed + 1)); \
	    else cat $(SCRIPTS_DIR)/margins/$$corner.txt >> $(SCRIPTS_DIR)/margins.txt; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "margins: FAIL at $$failed corners"; exit 1; fi; \
	echo "margins: done, table in $(SCRIPTS_DIR)/margins.txt, paths in $(SCRIPTS_DIR)/margins"

# Print the layout and bench figures against their limits
# The workload run is made here only when the bench has left no log.
figures:
	@if [ ! -f $(FIGURES_BENCH_LOG) ]; then \
	    echo "figures: no workload log, running the workload"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench BENCH_RUNS=workload BENCH_DIR=$(SCRIPTS_DIR)/bench; \
	fi
	@python3 scripts/figures.py --def $(FIGURES_DEF) --bench-log $(FIGURES_BENCH_LOG) --platform $(PLATFORM_DIR) \
	    --limits $(FIGURES_LIMITS) --start-utilization $(FIGURES_START_UTILIZATION)

# Run every check above, each even when another fails
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The routed layout, its SS parasitics and the grade's constraints
GROUPS_DIR := build/scripts_fast/groups
GROUPS_DEF ?= build/fix/flow/final.def
GROUPS_SPEF ?= build/signoff/sova_detector_fix/parasitics/SS.spef
GROUPS_SDC = constraints/sova_detector_fast_func.sdc
GROUPS_THREADS ?= 4

.PHONY: fast-groups

# Group the grade's failing endpoints
# One SS session; the table and each group's worst path go to GROUPS_DIR.
fast-groups:
	@mkdir -p $(GROUPS_DIR)
	@rm -f $(GROUPS_DIR)/groups.txt $(GROUPS_DIR)/groups.paths
	@echo "fast-groups: log in $(GROUPS_DIR)/groups.log"
	@GROUPS_DEF=$(GROUPS_DEF) GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_SDC=$(GROUPS_SDC) \
	GROUPS_TABLE=$(GROUPS_DIR)/groups.txt GROUPS_PATHS=$(GROUPS_DIR)/groups.paths PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -threads $(GROUPS_THREADS) -exit -no_splash scripts/fast_groups.tcl 2>&1 \
	    | tee $(GROUPS_DIR)/groups.log | grep --line-buffered '^fast_groups:'; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || ! grep -q '^fast_groups: done' $(GROUPS_DIR)/groups.log; then \
	    echo "fast-groups: FAIL, log in $(GROUPS_DIR)/groups.log"; exit 1; fi; \
	echo "fast-groups: done, table in $(GROUPS_DIR)/groups.txt, paths in $(GROUPS_DIR)/groups.paths"

# The checkpoint whose traceback columns are measured, and the folder for the results
CROSS_DB ?= build/compact/flow/6_place.odb
CROSS_OUT ?= $(SCRIPTS_DIR)/crossings
CROSS_HALO ?= 2.16
CROSS_NAME = $(basename $(notdir $(CROSS_DB)))

.PHONY: crossings

# Count the east-west wires across each traceback column against its free tracks
# A global-route checkpoint (8_groute.odb) adds the routes at each column.
crossings:
	@mkdir -p $(CROSS_OUT)
	@rm -f $(CROSS_OUT)/$(CROSS_NAME).txt
	@echo "crossings: $(CROSS_DB), log in $(CROSS_OUT)/$(CROSS_NAME).log"
	@CROSS_DB=$(CROSS_DB) CROSS_TABLE=$(CROSS_OUT)/$(CROSS_NAME).txt CROSS_HALO=$(CROSS_HALO) \
	    $(LAYOUT) scripts/crossings.tcl 2>&1 \
	    | tee $(CROSS_OUT)/$(CROSS_NAME).log | grep --line-buffered '^crossings:'; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || ! grep -q '^crossings: done' $(CROSS_OUT)/$(CROSS_NAME).log; then \
	    echo "crossings: FAIL, log in $(CROSS_OUT)/$(CROSS_NAME).log"; exit 1; fi; \
	echo "crossings: pass, table in $(CROSS_OUT)/$(CROSS_NAME).txt"

# The checkpoint whose density is reported by region
DENSITY_DB ?= build/compact/flow/6_place.odb
DENSITY_OUT ?= $(SCRIPTS_DIR)/density

.PHONY: region-density

# Report the placement density west of the macro group, in its channel and east of it
region-density:
	@mkdir -p $(DENSITY_OUT)
	@name=$$(basename $(DENSITY_DB) .odb); \
	DENSITY_DB=$(DENSITY_DB) DENSITY_TABLE=$(DENSITY_OUT)/density_$$name.txt $(LAYOUT) scripts/region_density.tcl 2>&1 \
	    | tee $(DENSITY_OUT)/density_$$name.log | grep --line-buffered '^region_density:'; \
	if [ $${PIPESTATUS[0]} -ne 0 ] || ! grep -q '^region_density: done' $(DENSITY_OUT)/density_$$name.log; then \
	    echo "region-density: FAIL, log in $(DENSITY_OUT)/density_$$name.log"; exit 1; fi

# The checkpoint whose cells are drawn by unit, and the picture
UNIT_DB ?= build/compact/flow/6_place.odb
UNIT_IMAGE ?= $(SCRIPTS_DIR)/units.png
UNIT_WORK = $(SCRIPTS_DIR)/unit_map/$(notdir $(basename $(UNIT_IMAGE)))

.PHONY: unit-map

# Draw where each unit's cells stand
# Colours: ACS red, best-state tree orange, branch metrics blue, tables cyan,
# input stage black, pass engines green, bank control brown, back end purple,
# register port grey; macros outlined.
unit-map:
	@mkdir -p $(dir $(UNIT_IMAGE)) $(UNIT_WORK)
	UNIT_DB=$(UNIT_DB) UNIT_POINTS=$(UNIT_WORK)/points.txt $(LAYOUT) scripts/unit_map.tcl 2>&1 \
	    | tee $(UNIT_WORK)/unit_map.log | grep --line-buffered '^unit_map:'; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q '^unit_map: done' $(UNIT_WORK)/unit_map.log
	python3 scripts/unit_map.py $(UNIT_WORK)/points.txt $(UNIT_WORK)/units.ppm
	convert $(UNIT_WORK)/units.ppm -resize 900x -colors 64 -strip $(UNIT_IMAGE)

# Report the macro clock gates of the low-power revision at each corner
# One session a corner on the sign-off parasitics: each gate's output
# transition, its macros' clock-pin slew and arrival against the registers'
# mean, the setup and hold slack at its enable and the worst hold slack at its
# macros' inputs.
GATE_DEF ?= build/lp/flow/final.def
GATE_SPEF_DIR ?= build/signoff/sova_detector_lp/parasitics
GATE_SDC ?= constraints/sova_detector_func.sdc
GATE_CORNERS := SS TT FF

.PHONY: gate-report

gate-report:
	@mkdir -p $(SCRIPTS_DIR)/gates
	@rm -f $(SCRIPTS_DIR)/gates/*.txt $(SCRIPTS_DIR)/gate_report.txt
	@failed=0; \
	for corner in $(GATE_CORNERS); do \
	    echo "gate-report: $$corner corner, log in $(SCRIPTS_DIR)/gates/$$corner.log"; \
	    GATE_CORNER=$$corner GATE_DEF=$(GATE_DEF) GATE_SPEF=$(GATE_SPEF_DIR)/$$corner.spef GATE_SDC=$(GATE_SDC) \
	    GATE_TABLE=$(SCRIPTS_DIR)/gates/$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	        openroad -exit -no_splash scripts/gate_report.tcl > $(SCRIPTS_DIR)/gates/$$corner.log 2>&1 \
	        || failed=$$((failed + 1)); \
	    grep '^gate_report:' $(SCRIPTS_DIR)/gates/$$corner.log \
	        || { echo "gate-report: $$corner gave no report"; failed=$$((failed + 1)); }; \
	    cat $(SCRIPTS_DIR)/gates/$$corner.txt >> $(SCRIPTS_DIR)/gate_report.txt 2>/dev/null; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gate-report: FAIL at $$failed corners"; exit 1; fi; \
	echo "gate-report: done, table in $(SCRIPTS_DIR)/gate_report.txt"

# Clock figures of a build after its clock tree, on placement-estimated wires
# STAGE_BUILD names the flow folder (the base's build/flow or the low-power
# revision's build/lp/flow); its 7_cts.odb is written as DEF and measured by
# the clock report at each corner with no SPEF, the clock wires estimated on
# M5 as the flow estimates them. These are stage figures for comparing builds:
# a limit that a corner misses shows as FAIL in its table, and the target
# fails only where a corner gives no table.
STAGE_BUILD ?= $(BUILD)
STAGE_DIR = $(SCRIPTS_DIR)/stage_clocks/$(subst /,_,$(STAGE_BUILD))

.PHONY: stage-clocks

stage-clocks:
	@test -f $(STAGE_BUILD)/7_cts.odb || { echo "stage-clocks: no $(STAGE_BUILD)/7_cts.odb"; exit 1; }
	@mkdir -p $(STAGE_DIR)
	STAGE_DB=$(STAGE_BUILD)/7_cts.odb STAGE_DEF=$(STAGE_DIR)/7_cts.def $(LAYOUT) scripts/stage_def.tcl \
	    > $(STAGE_DIR)/def.log 2>&1 || { tail -n 20 $(STAGE_DIR)/def.log; exit 1; }
	@CLOCK_ESTIMATE_LAYER=M5 $(MAKE) --no-print-directory clock-report SCRIPTS_DIR=$(STAGE_DIR) \
	    CLOCK_DEF=$(STAGE_DIR)/7_cts.def CLOCK_SPEF_DIR=$(STAGE_DIR)/no_spef; \
	for corner in $(CLOCK_CORNERS); do \
	    grep -q '^clk_det ' $(STAGE_DIR)/clock/$$corner.txt 2>/dev/null \
	        || { echo "stage-clocks: no table at $$corner"; exit 1; }; \
	done; \
	echo "stage-clocks: stage figures of $(STAGE_BUILD) in $(STAGE_DIR)/clock_report.txt"

# Hold at the scan and register-port inputs in the layout flow's own timing
# The flow's final session on its last extracted wires (or PORT_HOLD_SPEF,
# such as sign-off's FF parasitics), with the flow's port reference, for
# setting beside sign-off's figures. PORT_HOLD_BUILD names the flow folder.
PORT_HOLD_BUILD ?= build/lp/flow
PORT_HOLD_SPEF ?= $(firstword $(shell ls -t $(PORT_HOLD_BUILD)/eco_*.spef 2>/dev/null))

.PHONY: port-hold

port-hold:
	@test -n "$(PORT_HOLD_SPEF)" || { echo "port-hold: no extracted wires in $(PORT_HOLD_BUILD)"; exit 1; }
	@mkdir -p $(SCRIPTS_DIR)
	@FLOW_DIR=$(PORT_HOLD_BUILD) PORT_HOLD_SPEF=$(PORT_HOLD_SPEF) $(LAYOUT) scripts/port_hold.tcl \
	    > $(SCRIPTS_DIR)/port_hold.log 2>&1 || { tail -n 20 $(SCRIPTS_DIR)/port_hold.log; exit 1; }
	@grep '^port_hold:' $(SCRIPTS_DIR)/port_hold.log
