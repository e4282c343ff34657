# Cut fix of the grade and the compact
#
# Each takes eco/cut.patch as a functional ECO on its own routed database,
# which its flow from RTL keeps building unchanged. Included by the top
# Makefile after fast/fast.mk and compact/compact.mk.

# ECO of one configuration on its routed database
# $(1) name, $(2) folder, $(3) routed flow folder, $(4) patches of its RTL,
# $(5) constraint name, $(6) floorplan settings
define cut_eco
$(1)_CUT_DIR := $(2)/cut
$(1)_CUT_SRC := $(2)/cut/src
$(1)_CUT_KEYS := $(2)/cut/keys
$(1)_CUT_LOGS := $(2)/cut/logs
$(1)_CUT_BUILD := $(2)/cut/flow
$(1)_CUT_RTL_LIST := $(2)/cut/src/files.f

# Key the patched copy by the base sources and every patch
$(2)/cut/keys/src.key: $$(sort $$(wildcard rtl/* sim/*)) $(4) eco/cut.patch FORCE
	$$(call update_key,$$^,$(1) cut sources)

# Copy the sources and apply the configuration's patches, then the cut fix
$(2)/cut/src/files.f: $(2)/cut/keys/src.key
	@echo "$(1)-cut: patching a copy of rtl and sim in $(2)/cut/src"
	@rm -rf $(2)/cut/src && mkdir -p $(2)/cut/src
	@cp -r rtl sim $(2)/cut/src/
	@for patch in $(4) eco/cut.patch; do \
	    echo "$(1)-cut: applying $$$$patch"; \
	    patch -d $(2)/cut/src -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$$$patch \
	        || { echo "$(1)-cut: $$$$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(2)/cut/src/rtl/|' $(2)/cut/src/rtl/files.f > $$@

# Synthesize the patched RTL for the plan's register names and for equivalence
$(2)/cut/keys/synth.key: $(2)/cut/keys/src.key tools/synth.tcl constraints/$(5)_func.sdc FORCE
	$$(call update_key,$$^,$$(SYNTHESIS_VERSION) $$(TOP))

$(2)/cut/synth/$$(TOP).v: $(2)/cut/keys/synth.key | $(2)/cut/src/files.f
	@mkdir -p $(2)/cut/logs
	$$(SYNTHESIS) $$(TOP) $(2)/cut/src/files.f constraints/$(5)_func.sdc $(2)/cut/synth $$(THREADS) 2>&1 \
	    | tee $(2)/cut/logs/synth.log

# Plan the edits on the routed database, beside the kept ones
.PHONY: $(1)-cut-plan
$(1)-cut-plan: $(2)/cut/synth/$$(TOP).v
	@test -f $(3)/final.def || { echo "$(1)-cut-plan: build $(3)/final.def first"; exit 1; }
	@mkdir -p $(2)/cut/flow $(2)/cut/logs
	python3 flow/eco_plan.py --changes cut --prefix cut --def $(3)/final.def --platform $$(PLATFORM_DIR) \
	    --registers $(2)/cut/synth/registers.tsv --edits $(2)/cut/flow/eco_plan_new.tcl \
	    --report $(2)/cut/flow/eco_plan.json 2>&1 | tee $(2)/cut/logs/eco_plan.log

# Apply the kept edits and route and repair what they change
$(2)/cut/keys/eco_plan.key: $(3)/keys/eco.key eco/$(1)_cut_edits.tcl FORCE
	$$(call update_key,$$^,$(1) cut edits)

$(2)/cut/flow/eco_edits.tcl: $(2)/cut/keys/eco_plan.key | $(2)/cut/synth/$$(TOP).v
	@mkdir -p $$(@D)
	cp eco/$(1)_cut_edits.tcl $$@

$(2)/cut/keys/eco_change.key: $(2)/cut/keys/eco_plan.key flow/eco_change.tcl flow/kit.tcl flow/corners.tcl \
    flow/routing.tcl constraints/$(5)_func.sdc $(6) FORCE
	$$(call update_key,$$^,$$(LAYOUT_VERSION))

$(2)/cut/flow/final.odb: $(2)/cut/keys/eco_change.key | $(2)/cut/flow/eco_edits.tcl
	FLOW_DIR=$(2)/cut/flow BASE_FLOW_DIR=$(3) SDC_NAME=$(5) FLOOR_SETTINGS=$(6) $$(LAYOUT) flow/eco_change.tcl 2>&1 \
	    | tee $(2)/cut/logs/eco_change.log

$(2)/cut/keys/gds.key: $(2)/cut/keys/eco_change.key flow/merge_gds.py FORCE
	$$(call update_key,$$^,$$(shell $$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(2)/cut/flow/final.gds: $(2)/cut/keys/gds.key | $(2)/cut/flow/final.odb
	$$(PYTHON_EXE) flow/merge_gds.py $(2)/cut/flow/final.def $$@ 2>&1 | tee $(2)/cut/logs/gds.log

.PHONY: $(1)-cut-src $(1)-cut-synth $(1)-cut-final
$(1)-cut-src: $(2)/cut/src/files.f

$(1)-cut-synth: $(2)/cut/synth/$$(TOP).v

# Build the routed database from RTL first, then the ECO on it
$(1)-cut-final: $(1)-final
	+@$$(MAKE) --no-print-directory $(2)/cut/flow/final.gds

# Draw the released routed layout for the documents
# The picture is drawn from the DEF as it stands, so that drawing never
# rebuilds a released database.
.PHONY: $(1)-cut-picture
$(1)-cut-picture:
	@test -f $(2)/cut/flow/final.def || { echo "$(1)-cut-picture: no $(2)/cut/flow/final.def, run make $(1)-cut-final first"; exit 1; }
	@rm -f $(2)/cut/flow/routed.png
	FLOW_DIR=$(2)/cut/flow QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl
	convert $(2)/cut/flow/routed.png -resize 900x -colors 64 -strip doc/images/routed_$(1)_cut.png
endef

$(eval $(call cut_eco,fast,$(FAST_DIR),$(FAST_BUILD),$(FAST_PATCHES),sova_detector_fast,))
$(eval $(call cut_eco,compact,$(COMPACT_DIR),$(COMPACT_BUILD),$(COMPACT_PATCHES),sova_detector,$(COMPACT_SETTINGS)))
