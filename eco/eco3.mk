# ============================================================================
# eco3.mk
# Revision 1.3 functional ECO on the revision 1.2 layout
# ============================================================================

# Include after eco/eco.mk, eco/bench.mk and eco/eco2.mk, whose copies,
# bench rules and layout this builds on.

ECO3_NAME     := eco3
ECO3_BUILD    ?= $(BUILD)/$(ECO3_NAME)
ECO3_SOURCE   := $(ECO3_BUILD)/source
ECO3_SYNTH    := $(ECO3_BUILD)/synth
ECO3_FLOW     := $(ECO3_BUILD)/flow
ECO3_CONFIG   := signoff/demod_$(ECO3_NAME).toml
ECO3_TB_PATCH := $(wildcard eco/eco3_testbench.patch)
ECO3_PATCHES  := $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_leg_clear.patch eco/eco3_latch_clear.patch \
                 $(ECO3_TB_PATCH)

export ECO3_SOURCE

.PHONY: eco3-source eco3-synth eco3-bench

# ----------------------------------------------------------------------------
# Revision 1.3 copy of the sources
# ----------------------------------------------------------------------------

# The 1.2 copy with the 1.3 RTL and testbench patches applied last
ECO3_SOURCE_INPUTS = $(ECO3_PATCHES) $(shell find rtl tb -type f | sort) design.json eco/eco3.mk

$(ECO3_SOURCE)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO3_SOURCE_INPUTS),$(ECO3_SOURCE))

$(ECO3_SOURCE)/patched: $(ECO3_SOURCE)/inputs.sha256
	rm -rf $(ECO3_SOURCE)/rtl $(ECO3_SOURCE)/tb $(ECO3_SOURCE)/design.json $@
	cp -r $(ECO_COPIED) $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3_SOURCE) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO3_SOURCE)/rtl/|' $(ECO3_SOURCE)/rtl/files.f
	sed -i 's|^tb/|$(ECO3_SOURCE)/tb/|' $(ECO3_SOURCE)/tb/bench.f
	sed -i -e 's|"rtl/|"$(ECO3_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO3_SOURCE)/tb/|' $(ECO3_SOURCE)/design.json
	touch $@

eco3-source: $(ECO3_SOURCE)/patched

# The same copy without the leg state clear, and the same copy whose
# state clear leaves the enable latch alone: the bad cases of the mux
# power-up test
ECO3_UNCLEARED         := $(ECO3_BUILD)/source_uncleared
ECO3_UNCLEARED_PATCHES := $(filter-out eco/eco3_leg_clear.patch eco/eco3_latch_clear.patch,$(ECO3_PATCHES))
ECO3_LATCH_KEPT         := $(ECO3_BUILD)/source_latch_kept
ECO3_LATCH_KEPT_PATCHES := $(filter-out eco/eco3_latch_clear.patch,$(ECO3_PATCHES))

$(ECO3_UNCLEARED)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO3_SOURCE_INPUTS),$(ECO3_UNCLEARED))

$(ECO3_UNCLEARED)/patched: $(ECO3_UNCLEARED)/inputs.sha256
	rm -rf $(ECO3_UNCLEARED)/rtl $(ECO3_UNCLEARED)/tb $(ECO3_UNCLEARED)/design.json $@
	cp -r $(ECO_COPIED) $(ECO3_UNCLEARED)/
	for patch in $(ECO3_UNCLEARED_PATCHES); do patch -p1 -s -d $(ECO3_UNCLEARED) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO3_UNCLEARED)/rtl/|' $(ECO3_UNCLEARED)/rtl/files.f
	sed -i 's|^tb/|$(ECO3_UNCLEARED)/tb/|' $(ECO3_UNCLEARED)/tb/bench.f
	sed -i -e 's|"rtl/|"$(ECO3_UNCLEARED)/rtl/|' -e 's|"tb/|"$(ECO3_UNCLEARED)/tb/|' $(ECO3_UNCLEARED)/design.json
	touch $@

$(ECO3_LATCH_KEPT)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO3_SOURCE_INPUTS),$(ECO3_LATCH_KEPT))

$(ECO3_LATCH_KEPT)/patched: $(ECO3_LATCH_KEPT)/inputs.sha256
	rm -rf $(ECO3_LATCH_KEPT)/rtl $(ECO3_LATCH_KEPT)/tb $(ECO3_LATCH_KEPT)/design.json $@
	cp -r $(ECO_COPIED) $(ECO3_LATCH_KEPT)/
	for patch in $(ECO3_LATCH_KEPT_PATCHES); do patch -p1 -s -d $(ECO3_LATCH_KEPT) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO3_LATCH_KEPT)/rtl/|' $(ECO3_LATCH_KEPT)/rtl/files.f
	sed -i 's|^tb/|$(ECO3_LATCH_KEPT)/tb/|' $(ECO3_LATCH_KEPT)/tb/bench.f
	sed -i -e 's|"rtl/|"$(ECO3_LATCH_KEPT)/rtl/|' -e 's|"tb/|"$(ECO3_LATCH_KEPT)/tb/|' $(ECO3_LATCH_KEPT)/design.json
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------

eco3-synth: $(ECO3_SOURCE)/patched
	@$(MAKE) --no-print-directory synth RTL_LIST=$(ECO3_SOURCE)/rtl/files.f SYNTH_DIR=$(ECO3_SYNTH) THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

ECO3_BENCH := $(ECO3_BUILD)/bench

$(ECO3_BENCH)/demod_tb: $(ECO3_SOURCE)/patched
	$(call bench_build,$(ECO3_BENCH),$(ECO3_SOURCE)/rtl/files.f,$(ECO3_SOURCE)/tb)

eco3-bench: $(ECO3_BENCH)/demod_tb
	$(call bench_runs,$(ECO3_BENCH),$(ECO3_SOURCE)/design.json)

# The 1.3 testbench on the 1.2 RTL must fail at the leg start checks of
# clock_switch and nowhere else
ECO3_BENCH_BAD      := $(ECO3_BUILD)/bench_bad
ECO3_BENCH_EXPECTED := tests/eco3/eco3_bench_bad.txt

.PHONY: eco3-bench-bad

$(ECO3_BENCH_BAD)/demod_tb: $(ECO3_SOURCE)/patched $(ECO2_SOURCE)/patched
	$(call bench_build,$(ECO3_BENCH_BAD),$(ECO2_SOURCE)/rtl/files.f,$(ECO3_SOURCE)/tb)

eco3-bench-bad: $(ECO3_BENCH_BAD)/demod_tb $(ECO3_BENCH_EXPECTED)
	$(call bench_runs,$(ECO3_BENCH_BAD),$(ECO3_SOURCE)/design.json,$(ECO3_BENCH_EXPECTED))

# The mux power-up test on the 1.3 RTL, and on the copies without the leg
# state clear and without the latch clear, which must hang after the
# release
.PHONY: eco3-leg-power-up eco3-leg-power-up-bad eco3-leg-power-up-latch-bad

eco3-leg-power-up: $(ECO3_SOURCE)/patched
	@$(MAKE) --no-print-directory leg-power-up OWN_RTL=$(ECO3_SOURCE)/rtl/files.f OWN_DIR=$(ECO3_BUILD)/own

eco3-leg-power-up-bad: $(ECO3_UNCLEARED)/patched
	@$(MAKE) --no-print-directory leg-power-up-bad LEG_POWER_UP_BAD_RTL=$(ECO3_UNCLEARED)/rtl/files.f \
	  OWN_DIR=$(ECO3_BUILD)/own

eco3-leg-power-up-latch-bad: $(ECO3_LATCH_KEPT)/patched
	@$(MAKE) --no-print-directory leg-power-up-latch-bad LEG_POWER_UP_LATCH_BAD_RTL=$(ECO3_LATCH_KEPT)/rtl/files.f \
	  OWN_DIR=$(ECO3_BUILD)/own

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The edit is written by hand in eco/eco3_plan.tcl and works on the 1.2
# database as make rebuilds it
ECO3_START := $(ECO2_FLOW)
ECO3_LAYOUT_INPUTS = eco/eco3_plan.tcl eco/eco3.tcl $(ECO3_START)/final.odb $(FLOW_COMMON) \
                     $(addprefix $(FLOW_DIR)/,backend_settings.tcl backend_lib.tcl)

.PHONY: eco3-layout eco3-gds eco3-image

$(ECO3_FLOW)/inputs.sha256: $(ECO3_LAYOUT_INPUTS) FORCE
	$(call update_stamp,$(sort $(ECO3_LAYOUT_INPUTS)),$(PNR_VERSION))

$(ECO3_FLOW)/final.odb: $(ECO3_FLOW)/inputs.sha256
	@mkdir -p $(ECO3_FLOW)/logs
	@echo "eco3 layout: running, log in $(ECO3_FLOW)/logs/eco3.log"
	@FLOW_BUILD=$(ECO3_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) ECO_START=$(ECO3_START)/final.odb \
	  ECO_PLAN=eco/eco3_plan.tcl ECO_LOG=$(ECO3_FLOW)/logs/eco3.log \
	  $(PNR) $(PNR_BATCH) eco/eco3.tcl > $(ECO3_FLOW)/logs/eco3.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(ECO3_FLOW)/logs/eco3.log | tail -20; rm -f $@; exit 1; }
	@grep -h '^eco:\|done in' $(ECO3_FLOW)/logs/eco3.log

$(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v: $(ECO3_FLOW)/final.odb
	@test -f $@

$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --map $(GDS_MAP) --output $@ \
	  > $(ECO3_FLOW)/logs/gds.log 2>&1 || { tail -5 $(ECO3_FLOW)/logs/gds.log; rm -f $@; exit 1; }

eco3-layout: $(ECO3_FLOW)/final.odb
eco3-gds: $(ECO3_FLOW)/final.gds

eco3-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_LAYOUT=$(ECO3_FLOW)

# ----------------------------------------------------------------------------
# Own checks on the 1.3 layout
# ----------------------------------------------------------------------------

# The revision 1.2 checks on the 1.3 RTL and layout, with the crossing list
# of revision 1.3, the mux phases under a sample reset, whose bad case is
# the 1.2 layout, and the mux power-up with clk_lr stopped low or high,
# whose bad cases are the 1.3 RTL without the leg state clear and the same
# RTL whose clear leaves the enable latch alone
ECO3_OWN_DIR  := $(ECO3_BUILD)/own
ECO3_OWN_ARGS := FLOW_BUILD=$(ECO3_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) DEF=$(ECO3_FLOW)/final.def \
                 OWN_DIR=$(ECO3_OWN_DIR) OWN_RTL=$(ECO3_SOURCE)/rtl/files.f \
                 NETLIST=$(ECO3_FLOW)/final.v FOUR_STATE_NETLIST=$(ECO3_FLOW)/final.v \
                 CLOCK_TREE_DIR=$(ECO3_BUILD)/clock_tree TIMED_REPORT=$(ECO3_BUILD)/clock_tree/report.log \
                 TIMED_LAYOUT=$(ECO3_FLOW)/final.odb TIMED_NETLIST=$(ECO3_FLOW)/final.v TIMED_SDF_DIR=$(ECO3_BUILD)/sdf \
                 TIMED_CROSSINGS=constraints/crossings_eco3.toml ECO_CHECK_LAYOUT=$(ECO3_FLOW)/final.def \
                 LEG_POWER_UP_NETLIST=$(ECO3_FLOW)/final.v LEG_POWER_UP_BAD_RTL=$(ECO3_UNCLEARED)/rtl/files.f \
                 LEG_POWER_UP_LATCH_BAD_RTL=$(ECO3_LATCH_KEPT)/rtl/files.f
ECO3_OWN_CHECKS := eco3-boundary-check boundary-check-bad eco-check-floorplan eco-check-floorplan-bad \
                   clock-tree-report clock-tree-report-bad scan-shift scan-shift-bad scan-capture-bad \
                   four-state four-state-netlist clock-switch clock-switch-netlist clock-switch-netlist-bad \
                   reset-phase-netlist reset-phase-netlist-bad leg-power-up leg-power-up-netlist leg-power-up-bad \
                   leg-power-up-latch-bad
ECO3_OWN_SUMMARY := $(ECO3_OWN_DIR)/summary.txt

.PHONY: eco3-boundary-check eco3-own-checks eco3-signoff

eco3-boundary-check: $(ECO3_FLOW)/final.def
	@mkdir -p $(ECO3_BUILD)/boundary
	$(BOUNDARY_CHECK) --def $< --report $(ECO3_BUILD)/boundary/final.txt
	@tail -2 $(ECO3_BUILD)/boundary/final.txt

# Each check runs to its verdict even where an earlier one failed
eco3-own-checks: $(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v $(ECO3_SOURCE)/patched $(ECO3_UNCLEARED)/patched \
                 $(ECO3_LATCH_KEPT)/patched
	@mkdir -p $(ECO3_OWN_DIR)
	@: > $(ECO3_OWN_SUMMARY)
	@failed=0; \
	for check in $(ECO3_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO3_OWN_ARGS) THREADS=$(THREADS) > $(ECO3_OWN_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$check $$verdict" | tee -a $(ECO3_OWN_SUMMARY); \
	  tail -4 $(ECO3_OWN_DIR)/$$check.log | sed 's/^/  /'; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(ECO3_OWN_SUMMARY); \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# From the 1.2 database that make rebuilds: the edit and the synthesis of
# the 1.3 copy, whose netlist the sign-off configuration names, then its
# sign-off run and the own checks on the 1.3 layout side by side
eco3-signoff: $(ECO3_FLOW)/final.gds $(ECO3_FLOW)/final.v $(ECO3_SOURCE)/patched eco3-synth
	@mkdir -p $(SIGNOFF_DIR) $(ECO3_OWN_DIR)
	@$(MAKE) --no-print-directory eco3-own-checks THREADS=$(THREADS) > $(ECO3_OWN_DIR)/all.log 2>&1 & own=$$!; \
	status=0; \
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod_eco3 || status=1; \
	wait $$own || status=1; \
	cat $(ECO3_OWN_DIR)/all.log; \
	exit $$status
