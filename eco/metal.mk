# Metal-only ECO on a routed DEF

# Difference (JSON, see flow/eco_metal_map.py), start DEF and output folder
# The start DEF is read and never written.
METAL_EDITS ?=
METAL_START ?=
METAL_OUT ?= build/metal/eco

# Highest layer of the changed nets' new wiring
METAL_TOP_LAYER ?= M4
METAL_LOGS = $(METAL_OUT)/logs
METAL_RUN = FLOW_DIR=$(METAL_OUT) METAL_TOP_LAYER=$(METAL_TOP_LAYER)

.PHONY: metal-eco metal-map metal-route metal-views metal-timing metal-start-timing

define metal_need
	@test -n "$(METAL_EDITS)" -a -s "$(METAL_EDITS)" || { echo "metal: no difference file METAL_EDITS=$(METAL_EDITS)"; exit 1; }
	@test -n "$(METAL_START)" -a -s "$(METAL_START)" || { echo "metal: no start DEF METAL_START=$(METAL_START)"; exit 1; }
	@mkdir -p $(METAL_LOGS) $(METAL_OUT)/reports
endef

# Map the difference onto free spares and patch the start's connections
metal-map:
	$(metal_need)
	python3 flow/eco_metal_map.py $(METAL_START) $(METAL_EDITS) $(METAL_OUT)/edits.json 2>&1 | tee $(METAL_LOGS)/map.log
	python3 flow/eco_metal_def.py patch $(METAL_START) $(METAL_OUT)/edits.json $(METAL_OUT)/patched.def \
	    $(METAL_OUT)/changed_nets.txt 2>&1 | tee -a $(METAL_LOGS)/map.log

# Route the changed nets with every other wire held, and splice their wiring
# into the start DEF
metal-route: metal-map
	$(METAL_RUN) METAL_PATCHED=$(METAL_OUT)/patched.def METAL_NETS=$(METAL_OUT)/changed_nets.txt \
	    $(LAYOUT) flow/eco_metal_route.tcl > $(METAL_LOGS)/route.log 2>&1 \
	    || { grep -E 'Error|eco_metal' $(METAL_LOGS)/route.log | tail -n 20; exit 1; }
	@grep -E '^eco_metal:|DRT-0199' $(METAL_LOGS)/route.log
	python3 flow/eco_metal_def.py splice $(METAL_START) $(METAL_OUT)/patched.def $(METAL_OUT)/routed.def \
	    $(METAL_OUT)/edits.json $(METAL_OUT)/final.def $(METAL_OUT)/masks.json 2>&1 | tee $(METAL_LOGS)/splice.log

# Write the netlist, check the rules on the whole design and merge the GDS
metal-views: metal-route
	$(METAL_RUN) $(LAYOUT) flow/eco_metal_views.tcl > $(METAL_LOGS)/views.log 2>&1 \
	    || { grep -E 'Error|eco_metal' $(METAL_LOGS)/views.log | tail -n 20; exit 1; }
	@grep -E '^eco_metal:' $(METAL_LOGS)/views.log
	$(PYTHON_EXE) flow/merge_gds.py $(METAL_OUT)/final.def $(METAL_OUT)/final.gds 2>&1 | tee $(METAL_LOGS)/gds.log

# Time the final DEF at FF, then at SS, one session each
define metal_corner
	$(METAL_RUN) METAL_CORNER=$(1) METAL_TIMING_DEF=$(2) METAL_TIMING_TAG=$(3) METAL_NETS=$(METAL_OUT)/changed_nets.txt \
	    $(LAYOUT) flow/eco_metal_timing.tcl > $(METAL_LOGS)/timing_$(3)_$(1).log 2>&1 \
	    || { grep -E 'Error|eco_metal' $(METAL_LOGS)/timing_$(3)_$(1).log | tail -n 20; exit 1; }
	@grep '^eco_metal_timing:' $(METAL_LOGS)/timing_$(3)_$(1).log
endef

metal-timing:
	@test -s $(METAL_OUT)/final.def || { echo "metal-timing: no $(METAL_OUT)/final.def"; exit 1; }
	$(call metal_corner,ff,$(METAL_OUT)/final.def,final)
	$(call metal_corner,ss,$(METAL_OUT)/final.def,final)

# Time the start DEF the same way, for the comparison
metal-start-timing:
	$(metal_need)
	$(call metal_corner,ff,$(METAL_START),start)
	$(call metal_corner,ss,$(METAL_START),start)

# Run the whole stage
metal-eco: metal-views
	$(call metal_corner,ff,$(METAL_OUT)/final.def,final)
	$(call metal_corner,ss,$(METAL_OUT)/final.def,final)
	@echo "metal-eco: wrote $(METAL_OUT)/final.def, final.gds and final.v"

# Trial of the stage on a copy of the spare revision's routed database
# It keeps the function and is no product: a hold buffer into an SRAM input,
# one gate and one register moved onto spares. The start must be the spare
# revision's database whose digest the trial was planned on, which is that of
# release 1.6; the trial therefore runs at commit f03e013, and make signoff
# and CI leave it out.
METAL_TRIAL_DIR := build/metal_trial
METAL_TRIAL_EDITS := eco/trial/spare_trial.json
METAL_TRIAL_START := eco/trial/spare_start.sha256
METAL_TRIAL_CONFIG := signoff/trial_metal_eco.toml

.PHONY: metal-trial own-checks-trial

metal-trial: spare-final
	scripts/def_digests.sh build $(METAL_TRIAL_START) spare
	rm -rf $(METAL_TRIAL_DIR) && mkdir -p $(METAL_TRIAL_DIR)
	cp $(SPARE_BUILD)/final.def $(METAL_TRIAL_DIR)/start.def
	$(MAKE) --no-print-directory metal-eco METAL_EDITS=$(METAL_TRIAL_EDITS) METAL_START=$(METAL_TRIAL_DIR)/start.def \
	    METAL_OUT=$(METAL_TRIAL_DIR)
	$(MAKE) --no-print-directory metal-start-timing METAL_EDITS=$(METAL_TRIAL_EDITS) \
	    METAL_START=$(METAL_TRIAL_DIR)/start.def METAL_OUT=$(METAL_TRIAL_DIR)

# Shift through every chain of the trial's netlist and reset its RTL
own-checks-trial: $(SPARE_RTL_LIST)
	$(MAKE) --no-print-directory scan-shift SCRIPTS_DIR=build/scripts_trial SCAN_NETLIST=$(METAL_TRIAL_DIR)/final.v
	$(MAKE) --no-print-directory reset-check SCRIPTS_DIR=build/scripts_trial RTL_LIST=$(SPARE_RTL_LIST) \
	    RESET_MODELS="$(SPARE_BENCH_MODELS)"

# Show that the splice refuses a route that changed a connection
# One pin of the trial's new net is taken out of the router's DEF in a copy,
# and the splice must stop on it.
.PHONY: metal-trial-fault
metal-trial-fault:
	@test -s $(METAL_TRIAL_DIR)/routed.def || { echo "metal-trial-fault: no $(METAL_TRIAL_DIR)/routed.def, run make metal-trial"; exit 1; }
	@mkdir -p $(METAL_TRIAL_DIR)/fault
	@sed 's/^\(    - trial_metal_hold\) ( spare_g[0-9]*_buf Y )/\1/' $(METAL_TRIAL_DIR)/routed.def > $(METAL_TRIAL_DIR)/fault/routed.def
	@! cmp -s $(METAL_TRIAL_DIR)/routed.def $(METAL_TRIAL_DIR)/fault/routed.def \
	    || { echo "metal-trial-fault: the damage did not apply"; exit 1; }
	@if python3 flow/eco_metal_def.py splice $(METAL_TRIAL_DIR)/start.def $(METAL_TRIAL_DIR)/patched.def \
	    $(METAL_TRIAL_DIR)/fault/routed.def $(METAL_TRIAL_DIR)/edits.json $(METAL_TRIAL_DIR)/fault/final.def \
	    $(METAL_TRIAL_DIR)/fault/masks.json > $(METAL_TRIAL_DIR)/fault/splice.log 2>&1; then \
	    echo "metal-trial-fault: UNEXPECTED: the splice took a route that dropped a pin"; exit 1; \
	elif grep -q 'the router changed the connections of trial_metal_hold' $(METAL_TRIAL_DIR)/fault/splice.log; then \
	    tail -n 1 $(METAL_TRIAL_DIR)/fault/splice.log; echo "metal-trial-fault: fails as expected"; \
	else \
	    echo "metal-trial-fault: the splice failed for another reason, see $(METAL_TRIAL_DIR)/fault/splice.log"; exit 1; \
	fi
