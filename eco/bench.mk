# ============================================================================
# bench.mk
# Testbench runs on the revision 1.1 and 1.2 copies
# ============================================================================

# Include after tb/bench.mk and eco/eco.mk, whose run list and copy this uses.

ECO2_BUILD   ?= $(BUILD)/eco2
ECO2_SOURCE  := $(ECO2_BUILD)/source
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_testbench.patch

export ECO2_SOURCE

ECO1_BENCH := $(ECO_BUILD)/bench
ECO2_BENCH := $(ECO2_BUILD)/bench

.PHONY: eco2-source eco-bench eco2-bench eco-bench-bad reset-check-bad

# ----------------------------------------------------------------------------
# Revision 1.2 copy of the sources
# ----------------------------------------------------------------------------

# Made as the revision 1.1 copy is, with the 1.2 testbench patch applied last
ECO2_SOURCE_INPUTS = $(ECO2_PATCHES) $(shell find rtl tb -type f | sort) design.json eco/bench.mk

$(ECO2_SOURCE)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO2_SOURCE_INPUTS),$(ECO2_SOURCE))

$(ECO2_SOURCE)/patched: $(ECO2_SOURCE)/inputs.sha256
	rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/design.json $@
	cp -r $(ECO_COPIED) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO2_SOURCE)/rtl/|' $(ECO2_SOURCE)/rtl/files.f
	sed -i 's|^tb/|$(ECO2_SOURCE)/tb/|' $(ECO2_SOURCE)/tb/bench.f
	sed -i -e 's|"rtl/|"$(ECO2_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO2_SOURCE)/tb/|' $(ECO2_SOURCE)/design.json
	touch $@

eco2-source: $(ECO2_SOURCE)/patched

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

# Each bench folder gets its own SRAM model copies, so that it stands alone.
# $(call bench_build,folder,RTL file list,testbench folder,extra flags)
define bench_build
	@mkdir -p $(1)/models
	for macro in $(MACROS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_SOURCE)/$$macro.v > $(1)/models/$$macro.v || exit 1; \
	done
	verilator --binary --timing -Wno-fatal -Wno-MODDUP --timescale 1ns/1ps $(MODEL_DEFINES) $(4) \
	  --top-module demod_tb -j $(BENCH_JOBS) -Mdir $(1)/obj -o ../demod_tb \
	  $(3)/kit_cells.v -f $(2) $(foreach macro,$(MACROS),$(1)/models/$(macro).v) $(CELL_MODELS) -f $(3)/bench.f \
	  > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; rm -f $(1)/demod_tb; exit 1; }
endef

# The runs are those that the copy's design file lists for sign-off. Sign-off
# takes at most 12 bench runs, so a testbench patch must keep the release
# 1.0 list and place new checks inside its runs.
# $(call bench_runs,folder,design file,expected failures)
bench_runs = python3 scripts/bench_runs.py --binary $(1)/demod_tb --logs $(1) --design $(2) \
  --same-runs design.json --period $(BENCH_PERIOD) $(if $(3),--expected $(3))

$(ECO1_BENCH)/demod_tb: $(ECO_SOURCE)/patched
	$(call bench_build,$(ECO1_BENCH),$(ECO_SOURCE)/rtl/files.f,$(ECO_SOURCE)/tb)

$(ECO2_BENCH)/demod_tb: $(ECO2_SOURCE)/patched
	$(call bench_build,$(ECO2_BENCH),$(ECO2_SOURCE)/rtl/files.f,$(ECO2_SOURCE)/tb)

eco-bench: $(ECO1_BENCH)/demod_tb
	$(call bench_runs,$(ECO1_BENCH),$(ECO_SOURCE)/design.json)

eco2-bench: $(ECO2_BENCH)/demod_tb
	$(call bench_runs,$(ECO2_BENCH),$(ECO2_SOURCE)/design.json)

# ----------------------------------------------------------------------------
# Revision 1.1 testbench on release 1.0
# ----------------------------------------------------------------------------

# It must fail at every read of ID and at the saturation of DROPPED, and
# nowhere else
ECO1_BENCH_BAD     := $(ECO_BUILD)/bench_bad
ECO_BENCH_EXPECTED := tests/eco2/eco_bench_bad.txt

$(ECO1_BENCH_BAD)/demod_tb: $(ECO_SOURCE)/patched rtl/files.f $(RTL_FILES)
	$(call bench_build,$(ECO1_BENCH_BAD),rtl/files.f,$(ECO_SOURCE)/tb)

eco-bench-bad: $(ECO1_BENCH_BAD)/demod_tb $(ECO_BENCH_EXPECTED)
	$(call bench_runs,$(ECO1_BENCH_BAD),$(ECO_SOURCE)/design.json,$(ECO_BENCH_EXPECTED))

# ----------------------------------------------------------------------------
# Reset checks on a bypassed synchronizer
# ----------------------------------------------------------------------------

# The revision 1.2 testbench on copies of the 1.1 RTL, each with a reset
# synchronizer bypassed as in scan mode by a patch of tests/eco2: all of
# them, the ring's, the sample domain's and the body's alone. A plant's own
# list of failures, tests/eco2/<plant>.txt, is used where there is one.
RESET_BAD_DIR        := $(ECO2_BUILD)/reset_bad
RESET_PLANTS         := reset_bypass ring_reset_bypass sample_reset_bypass body_reset_bypass
RESET_CHECK_EXPECTED := tests/eco2/reset_check_bad.txt

# Built without assertions, as the sign-off mutant runs are, because the
# release order assertion would stop the body plant before the testbench
# judges it
RESET_UNASSERTED := sample_reset_bypass body_reset_bypass

reset_expected = $(or $(wildcard tests/eco2/$(1).txt),$(RESET_CHECK_EXPECTED))

.PRECIOUS: $(RESET_BAD_DIR)/%/patched

$(RESET_BAD_DIR)/%/patched: tests/eco2/%.patch $(ECO2_SOURCE)/patched
	rm -rf $(@D)/rtl $@
	@mkdir -p $(@D)
	cp -r $(ECO2_SOURCE)/rtl $(@D)/
	patch -p1 -s -d $(@D) < $<
	sed -i 's|^$(ECO2_SOURCE)/rtl/|$(@D)/rtl/|' $(@D)/rtl/files.f
	touch $@

$(RESET_BAD_DIR)/%/demod_tb: $(RESET_BAD_DIR)/%/patched
	$(call bench_build,$(@D),$(@D)/rtl/files.f,$(ECO2_SOURCE)/tb,$(if $(filter $*,$(RESET_UNASSERTED)),--no-assert))

reset-check-bad: $(foreach plant,$(RESET_PLANTS),$(RESET_BAD_DIR)/$(plant)/demod_tb) $(RESET_CHECK_EXPECTED)
	@status=0; \
	$(foreach plant,$(RESET_PLANTS), \
	  echo "planted: tests/eco2/$(plant).patch, expected: $(call reset_expected,$(plant))"; \
	  $(call bench_runs,$(RESET_BAD_DIR)/$(plant),$(ECO2_SOURCE)/design.json,$(call reset_expected,$(plant))) || status=1;) \
	exit $$status
