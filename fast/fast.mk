# 1.0 GHz speed grade of sova_detector

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_KEYS := $(FAST_DIR)/keys
FAST_BUILD := $(FAST_DIR)/flow
FAST_BENCH_DIR := $(FAST_DIR)/bench
FAST_PATCHES := eco/fix.patch $(wildcard fast/grade.patch)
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
# The error-energy fix comes first, then the grade's own changes.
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

fast-early: $(FAST_RTL_LIST)
	+$(FAST_MAKE) early

# Reset the grade's RTL in four states, as the base's own check does
fast-reset-check: $(FAST_RTL_LIST)
	+@$(MAKE) --no-print-directory reset-check RTL_LIST=$(FAST_RTL_LIST) SCRIPTS_DIR=build/scripts_fast
