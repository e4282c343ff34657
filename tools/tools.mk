# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl with the top, the RTL list, the
# functional constraints, the output folder and the thread count.
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout: laypnr runs the flow's OpenROAD scripts
LAYOUT = laypnr -exit -threads $(THREADS)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Equivalence of the placed netlist to the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below. Scan outputs leave
# both designs, and scan_en is held low. Only exit code 0 passes.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBERTY)) --remove-port scan_out \
	    -o $(1)/in/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	FLOW_DIR=$(BUILD) EQ_DIR=$(1) $(LAYOUT) tools/eqcheck_netlist.tcl > $(1)/netlist.log 2>&1
	tclsh tools/eqcheck_job.tcl $(TOP) $(THREADS) $(KIT_LIBERTY) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -20 eqcheck.log; exit $$status
endef

# Four-state simulation of the testbench
FOUR_STATE_SIM_VERSION := $(shell poppy --version 2>/dev/null)
FOUR_STATE_RUN = poppy sim -f $(1) --top $(2) --seed $(3)

# Every tool the flow runs must be installed
.PHONY: check-tools
check-tools:
	@for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "all tools found"
