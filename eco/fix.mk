# Error-energy fix of sova_detector

FIX_DIR := build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_KEYS := $(FIX_DIR)/keys
FIX_LOGS := $(FIX_DIR)/logs
FIX_BENCH_DIR := $(FIX_DIR)/bench
FIX_PATCHES := eco/fix.patch eco/cut.patch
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

# Synthesize the fixed revision for its plan and equivalence check
$(FIX_KEYS)/synth.key: $(FIX_KEYS)/src.key tools/synth.tcl constraints/$(TOP)_func.sdc FORCE
	$(call update_key,$^,$(SYNTHESIS_VERSION) $(TOP))

$(FIX_DIR)/synth/$(TOP).v: $(FIX_KEYS)/synth.key | $(FIX_RTL_LIST)
	@mkdir -p $(FIX_LOGS)
	$(SYNTHESIS) $(TOP) $(FIX_RTL_LIST) constraints/$(TOP)_func.sdc $(FIX_DIR)/synth $(THREADS) 2>&1 \
	    | tee $(FIX_LOGS)/synth.log

fix-synth: $(FIX_DIR)/synth/$(TOP).v

# Apply the fix to the routed base database
# The released edits of the error-energy restart come first, then those of
# the cut fix, which were planned on the netlist that the first ones leave.
# The same ECO stage as the late changes applies them.
FIX_BUILD := $(FIX_DIR)/flow
FIX_EDITS := eco/fix_edits.tcl eco/fix_cut_edits.tcl

$(FIX_KEYS)/eco_plan.key: $(KEYS)/eco.key $(FIX_EDITS) FORCE
	$(call update_key,$^,fix edits)

$(FIX_BUILD)/eco_edits.tcl: $(FIX_KEYS)/eco_plan.key | $(BUILD)/final.odb $(FIX_DIR)/synth/$(TOP).v
	@mkdir -p $(@D)
	cat $(FIX_EDITS) > $@

# Plan the cut fix again beside the kept edits
.PHONY: fix-plan
fix-plan: $(BUILD)/final.odb $(FIX_DIR)/synth/$(TOP).v
	@mkdir -p $(FIX_BUILD) $(FIX_LOGS)
	python3 flow/eco_plan.py --changes cut --after eco/fix_edits.tcl --prefix cut --def $(BUILD)/final.def \
	    --platform $(PLATFORM_DIR) --registers $(FIX_DIR)/synth/registers.tsv \
	    --edits $(FIX_BUILD)/eco_plan_new.tcl --report $(FIX_BUILD)/eco_plan.json 2>&1 | tee $(FIX_LOGS)/eco_plan.log

$(FIX_KEYS)/eco_change.key: $(FIX_KEYS)/eco_plan.key flow/eco_change.tcl flow/kit.tcl flow/corners.tcl \
    flow/routing.tcl constraints/$(TOP)_func.sdc FORCE
	$(call update_key,$^,$(LAYOUT_VERSION))

$(FIX_BUILD)/final.odb: $(FIX_KEYS)/eco_change.key | $(FIX_BUILD)/eco_edits.tcl
	FLOW_DIR=$(FIX_BUILD) BASE_FLOW_DIR=$(BUILD) $(LAYOUT) flow/eco_change.tcl 2>&1 | tee $(FIX_LOGS)/eco_change.log

$(FIX_KEYS)/gds.key: $(FIX_KEYS)/eco_change.key flow/merge_gds.py FORCE
	$(call update_key,$^,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(FIX_BUILD)/final.gds: $(FIX_KEYS)/gds.key | $(FIX_BUILD)/final.odb
	$(PYTHON_EXE) flow/merge_gds.py $(FIX_BUILD)/final.def $@ 2>&1 | tee $(FIX_LOGS)/gds.log

.PHONY: fix-final own-checks-fix views-fix check-views-fix

fix-final: $(FIX_BUILD)/final.gds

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
