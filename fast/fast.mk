# 1.0 GHz speed grade of sova_detector

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_KEYS := $(FAST_DIR)/keys
FAST_BUILD := $(FAST_DIR)/flow
FAST_BENCH_DIR := $(FAST_DIR)/bench
FAST_PATCHES := eco/fix.patch eco/cut.patch eco/stream.patch eco/hold.patch eco/lap.patch $(wildcard fast/grade.patch)
FAST_RTL_LIST := $(FAST_SRC)/files.f
FAST_CONFIG := signoff/sova_detector_fast.toml
FAST_PERIOD_NS := 1.0

# Run a target of the base's flow in the grade's folder, on its RTL and constraints
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_LIST=$(FAST_RTL_LIST) \
    SDC_NAME=sova_detector_fast SIGNOFF_CONFIG=$(FAST_CONFIG)

.PHONY: fast-src fast-bench fast-bench-4state fast-synth fast-place fast-route fast-final fast-check \
    fast-equivalence fast-early fast-reset-check

# Key the grade's copy by the base sources and the patches
$(FAST_KEYS)/src.key: $(sort $(wildcard rtl/* sim/*)) $(FAST_PATCHES) FORCE
	$(call update_key,$^,fast sources)

# Copy the base RTL and models and patch them
# The error-energy fix comes first, then the cut fix and the stream repairs,
# then the grade's own changes.
$(FAST_RTL_LIST): $(FAST_KEYS)/src.key
	@echo "fast: patching a copy of rtl and sim in $(FAST_SRC)"
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	@cp -r rtl sim $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do \
	    echo "fast: applying $$patch"; \
	    patch -d $(FAST_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "fast: $$patch does not apply"; exit 1; }; \
	done
	@sed 's|^\([[:space:]]*\)rtl/|\1$(FAST_SRC)/rtl/|' $(FAST_SRC)/rtl/files.f > $@

fast-src: $(FAST_RTL_LIST)

# Bench runs of the grade, the base's runs at 1.0 ns
FAST_BENCH_MODELS = $(sort $(wildcard $(FAST_SRC)/sim/*.sv))

fast-bench: $(FAST_RTL_LIST)
	@$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(FAST_RTL_LIST) BENCH_DIR=$(FAST_BENCH_DIR) \
	    BENCH_MODELS="$(FAST_BENCH_MODELS)" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

fast-bench-4state: $(FAST_RTL_LIST)
	@$(MAKE) --no-print-directory bench-4state BENCH_RTL_LIST=$(FAST_RTL_LIST) BENCH_DIR=$(FAST_BENCH_DIR) \
	    BENCH_MODELS="$(FAST_BENCH_MODELS)" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# Implement the grade from RTL with the base's scripts
fast-synth: $(FAST_RTL_LIST)
	+$(FAST_MAKE) synth

fast-place: $(FAST_RTL_LIST)
	+$(FAST_MAKE) place

fast-route: $(FAST_RTL_LIST)
	+$(FAST_MAKE) route

fast-final: $(FAST_RTL_LIST)
	+$(FAST_MAKE) final

# Check the placed grade as CI does
fast-check: $(FAST_RTL_LIST)
	+$(FAST_MAKE) check

fast-equivalence: $(FAST_RTL_LIST)
	+$(FAST_MAKE) equivalence

fast-early: $(FAST_RTL_LIST) $(FAST_RTL_LIST)
	+$(FAST_MAKE) early

# Reset the grade's RTL in four states, as the base's own check does
fast-reset-check: $(FAST_RTL_LIST)
	+@$(MAKE) --no-print-directory reset-check RTL_LIST=$(FAST_RTL_LIST) SCRIPTS_DIR=build/scripts_fast

# Write the sector-start bench at the grade's period
# Its source fixes the clk_det half periods at 0.556 and 0.555 ns. The copy
# takes 0.5 ns for both, and the rule stops unless each line is found once.
FAST_START_DIR := $(FAST_DIR)/start
FAST_START_TB := $(FAST_START_DIR)/sector_start_tb.sv
FAST_START_BINARY := $(FAST_START_DIR)/verilator/$(START_TOP)

$(FAST_START_TB): tb/sector_start_tb.sv
	@mkdir -p $(@D)
	@test "$$(grep -c '^ *#0\.556 clk_det = 1.b1;$$' $<)" = 1 && test "$$(grep -c '^ *#0\.555 clk_det = 1.b0;$$' $<)" = 1 \
	    || { echo "fast: the clk_det half periods of $< are not as expected"; exit 1; }
	@sed -e 's/#0\.556 clk_det = /#0.5 clk_det = /' -e 's/#0\.555 clk_det = /#0.5 clk_det = /' $< > $@.new
	@mv $@.new $@
	@echo "fast: wrote $@ with clk_det at $(FAST_PERIOD_NS) ns"

$(FAST_START_BINARY): $(FAST_START_TB) tb/sova_cfg_checker.sv $(FAST_RTL_LIST)
	@command -v verilator > /dev/null || { echo "fast-start-bench: verilator not found"; exit 1; }
	@echo "building $(START_TOP) on the grade's RTL at $(FAST_PERIOD_NS) ns"
	@verilator --binary --timing -Wno-fatal --assert --top-module $(START_TOP) \
	  -f $(FAST_RTL_LIST) $$(ls $(FAST_SRC)/sim/*.sv) tb/sova_cfg_checker.sv $(FAST_START_TB) \
	  -Mdir $(FAST_START_DIR)/verilator -o $(START_TOP) -j $(THREADS) > $(FAST_START_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(FAST_START_DIR)/build.log; exit 1; }

.PHONY: fast-start-bench fast-start-bench-early own-checks-fast

# Run the sector-start bench on the grade, pass only on a closing BENCH PASS
fast-start-bench: $(FAST_START_BINARY)
	@echo "run fast: +cases=tests/cases +seed=$(START_SEED)"
	@$(FAST_START_BINARY) +cases=tests/cases +seed=$(START_SEED) > $(FAST_START_DIR)/run.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(FAST_START_DIR)/run.log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(FAST_START_DIR)/run.log; then \
	    echo "  pass, $$(grep -m 1 '^summary: ' $(FAST_START_DIR)/run.log | sed 's/^summary: //')"; \
	else \
	    echo "  FAIL: exit status $$status, $$last, log in $(FAST_START_DIR)/run.log"; exit 1; \
	fi

# Move the R22 write one cycle early, pass only where the output check fails
fast-start-bench-early: $(FAST_START_BINARY)
	@echo "run fast: +cases=tests/cases +seed=$(START_SEED) +early=1"
	@$(FAST_START_BINARY) +cases=tests/cases +seed=$(START_SEED) +early=1 > $(FAST_START_DIR)/early.log 2>&1; \
	placed=$$(grep -m 1 'R22: CTRL write in cycle' $(FAST_START_DIR)/early.log | sed 's/.*R22: //'); \
	result=$$(grep -m 1 '^BENCH ' $(FAST_START_DIR)/early.log); \
	echo "  placement: $${placed:-not reached}"; \
	echo "  result: $${result:-no result line}"; \
	if [ -n "$$placed" ] && echo "$$result" | grep -q '^BENCH FAIL R22: output pair'; then \
	    echo "  fails as expected"; \
	else \
	    echo "  UNEXPECTED: the R22 output check did not fail, log in $(FAST_START_DIR)/early.log"; exit 1; \
	fi

# Run the project's own checks on the grade, with its period, limits and port offset
own-checks-fast: $(FAST_RTL_LIST)
	$(MAKE) --no-print-directory bench BENCH_RTL_LIST=$(FAST_RTL_LIST) BENCH_DIR=$(FAST_BENCH_DIR) \
	    BENCH_MODELS="$(sort $(wildcard $(FAST_SRC)/sim/*.sv))" BENCH_PERIOD_NS=$(FAST_PERIOD_NS)
	$(MAKE) --no-print-directory own-checks SCRIPTS_DIR=build/scripts_fast RTL_LIST=$(FAST_RTL_LIST) \
	    SCAN_NETLIST=$(FAST_BUILD)/final.v CLOCK_DEF=$(FAST_BUILD)/final.def \
	    CLOCK_SPEF_DIR=build/signoff/sova_detector_fast/parasitics CLOCK_SDC=constraints/sova_detector_fast_func.sdc \
	    CLOCK_PORT_LIMIT=50 FIGURES_DEF=$(FAST_BUILD)/final.def FIGURES_BENCH_LOG=$(FAST_BENCH_DIR)/logs/workload.log \
	    FIGURES_LIMITS=signoff/sova_detector_fast.limits.toml

.PHONY: views-fast check-views-fast

# Write and check the grade's hand-off views
views-fast check-views-fast: SDC_NAME := sova_detector_fast

views-fast: $(FAST_BUILD)/final.gds
	$(call write_views,$(FAST_BUILD))

check-views-fast:
	$(call check_views,$(FAST_BUILD))

# Report the grade's threshold plan
THRESHOLD_DIR := build/scripts_fast/threshold
THRESHOLD_DEF ?= $(FAST_BUILD)/final.def
THRESHOLD_SPEF_DIR ?= build/signoff/sova_detector_fast/parasitics
THRESHOLD_SDC ?= constraints/sova_detector_fast_func.sdc
THRESHOLD_CORNERS := SS FF
THRESHOLD_THREADS ?= 4

.PHONY: threshold-report

threshold-report:
	@mkdir -p $(THRESHOLD_DIR)
	@rm -f $(THRESHOLD_DIR)/*.txt build/scripts_fast/threshold_report.txt
	@failed=0; \
	for corner in $(THRESHOLD_CORNERS); do \
	    echo "threshold-report: $$corner corner, log in $(THRESHOLD_DIR)/$$corner.log"; \
	    THRESHOLD_CORNER=$$corner THRESHOLD_DEF=$(THRESHOLD_DEF) THRESHOLD_SPEF_DIR=$(THRESHOLD_SPEF_DIR) \
	    THRESHOLD_SDC=$(THRESHOLD_SDC) THRESHOLD_TABLE=$(THRESHOLD_DIR)/$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	        openroad -exit -no_splash -threads $(THRESHOLD_THREADS) scripts/threshold_report.tcl 2>&1 \
	        | tee $(THRESHOLD_DIR)/$$corner.log | grep --line-buffered '^threshold_report:'; \
	    if [ $${PIPESTATUS[0]} -ne 0 ] || [ ! -s $(THRESHOLD_DIR)/$$corner.txt ]; then \
	        echo "threshold-report: $$corner FAILED"; failed=$$((failed + 1)); \
	    fi; \
	    if [ -f $(THRESHOLD_DIR)/$$corner.txt ]; then cat $(THRESHOLD_DIR)/$$corner.txt >> build/scripts_fast/threshold_report.txt; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "threshold-report: FAIL at $$failed corners"; exit 1; fi; \
	echo "threshold-report: done, table in build/scripts_fast/threshold_report.txt"

.PHONY: fast-picture

# Draw the grade's routed layout for the documents
fast-picture: $(FAST_RTL_LIST)
	+$(FAST_MAKE) picture-routed
	convert $(FAST_BUILD)/routed.png -resize 900x -colors 64 -strip doc/images/routed_fast.png
