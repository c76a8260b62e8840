# ============================================================================
# Makefile
# Build entry points for demod
# ============================================================================

BUILD   ?= build
THREADS ?= 4

.DEFAULT_GOAL := synth

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

KIT       := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB  := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF  := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF  := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

MACROS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)

# The SRAM views set a 0.04 ns slew limit on address and mask pins that no
# cell can meet. Run-time copies without it are made here and never committed.
VIEWS_DIR  := $(BUILD)/views
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

$(VIEWS_DIR)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

views: $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_LIST  := rtl/files.f
RTL_FILES  = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))

MODES       := hr lr shift
SDC_FILES   := $(foreach mode,$(MODES),constraints/demod_$(mode).sdc)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when its inputs change in content, not in date. Its stamp
# holds the hashes of its input files and settings, and is rewritten only
# when that text changes.
# $(call update_stamp,files,settings)
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE views
.DELETE_ON_ERROR:

FORCE:

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tools/simulate.mk
include tests/own/own.mk
include tests/own/reset_phase.mk
include tests/own/leg_power_up.mk
include tests/units/units.mk
include scripts/clock_tree.mk
include eco/eco.mk
include eco/bench.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/rev2.mk
include flow/rev2.mk
include scripts/image.mk
include handoff/handoff.mk
include scripts/eco_paths.mk
include scripts/margins_table.mk
include scripts/power_analysis.mk
include scripts/release_defs.mk
include scripts/own_verdict.mk

# ----------------------------------------------------------------------------
# Timing at synthesis
# ----------------------------------------------------------------------------

STA         ?= sta
TIMING_DIR  := $(BUILD)/synth/timing
TIMING_RPTS := $(foreach mode,$(MODES),$(TIMING_DIR)/$(mode).rpt)

$(TIMING_DIR)/inputs.sha256: FORCE | $(SYNTH_DIR)/demod.v
	$(call update_stamp,$(SYNTH_DIR)/demod.v scripts/synth_timing.tcl $(CONSTRAINTS) $(MACRO_LIBS),$(STA))

$(TIMING_DIR)/%.rpt: $(TIMING_DIR)/inputs.sha256
	MODE=$* NETLIST=$(SYNTH_DIR)/demod.v SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" REPORT=$@ \
	  $(STA) -no_splash -threads $(THREADS) -exit scripts/synth_timing.tcl > $(TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$*.log; exit 1; }

synth-timing: $(TIMING_RPTS)
	@grep -H '^worst' $(TIMING_RPTS)

.PHONY: synth-timing

# ----------------------------------------------------------------------------
# Constraints on the netlist
# ----------------------------------------------------------------------------

# Each SDC is read on the synthesized netlist by the timer and by the router.
# The read must not warn. Warnings of check_setup are counted apart.
OPENROAD  ?= openroad
SDC_CHECK := $(SDC_FILES) constraints/demod_flow.sdc

sdc-check: $(SYNTH_DIR)/demod.v $(MACRO_LIBS)
	@mkdir -p $(BUILD)/sdc_check
	@status=0; \
	for sdc in $(SDC_CHECK); do \
	  for tool in $(OPENROAD) $(PNR); do \
	    log=$(BUILD)/sdc_check/$$(basename $$sdc .sdc).$$(basename $$tool).log; \
	    SDC=$$sdc NETLIST=$(SYNTH_DIR)/demod.v SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	      TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	      $$tool -no_splash -threads $(THREADS) -exit scripts/sdc_check.tcl > $$log 2>&1; \
	    misses=$$(sed -n '/^SDC_READ_BEGIN/,/^SDC_READ_END/p' $$log | grep -ci 'warning\|error'); \
	    grep -q '^SDC_READ_END' $$log || misses=unread; \
	    warnings=$$(sed -n '/^SDC_READ_END/,$$p' $$log | grep -c '^Warning'); \
	    echo "$$sdc $$(basename $$tool): read $$misses, check_setup $$warnings"; \
	    [ "$$misses" = 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: sdc-check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/demod.toml
SIGNOFF_DIR    := $(BUILD)/signoff

# Each partial run gets its own folder, since a run empties its folder first
function-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/function

early-checks: $(FLOW_BUILD)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def -j $(THREADS) \
	  --out $(SIGNOFF_DIR)/early

placed-equiv: $(FLOW_BUILD)/place.v
	$(MAKE) equiv NETLIST=$(FLOW_BUILD)/place.v

.PHONY: function-checks early-checks placed-equiv

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The project's own checks on the layout, each run to its verdict even where
# an earlier one failed. A summary line for each goes to the summary file.
OWN_SUMMARY := $(BUILD)/own/summary.txt
OWN_CHECKS  := check-floorplan check-floorplan-bad clock-tree-report clock-tree-report-bad tree-figures-bad \
               scan-shift scan-shift-bad scan-capture-bad four-state four-state-netlist clock-switch \
               clock-switch-netlist clock-switch-netlist-bad
OWN_ARGS    := NETLIST=$(FLOW_BUILD)/final.v FOUR_STATE_NETLIST=$(FLOW_BUILD)/final.v

own-checks: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/place.def
	@mkdir -p $(dir $(OWN_SUMMARY))
	@: > $(OWN_SUMMARY)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(OWN_ARGS) THREADS=$(THREADS) > $(BUILD)/own/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$check $$verdict" | tee -a $(OWN_SUMMARY); \
	  tail -4 $(BUILD)/own/$$check.log | sed 's/^/  /'; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(OWN_SUMMARY); \
	$(MAKE) --no-print-directory own-verdict

own-verdict:
	$(call own_verdict,$(OWN_SUMMARY),$(OWN_CHECKS),$(RELEASE_OWN_PENDING))

# From the sources to GDS, the whole sign-off run of release 1.0, then the
# revision 1.1 ECO on that layout, the revision 1.2 ECO on the 1.1 layout
# and the revision 1.3 ECO on the 1.2 layout, each with its own sign-off run
# and the own checks on its layout, and the check that they rebuilt to the
# signed-off DEFs. Beside that
# chain, from the start, the revision 2.0 layout, which shares only the
# run-time views with it, with its sign-off run and own checks; its output
# is kept in SIGNOFF_DIR/rev2-signoff.log and shown at the end. Each layout
# keeps its own thread count. Every part runs whatever the verdict of the
# one before, and the target fails if any failed. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv. SIGNOFF_FLAGS=--release reaches the released
# levels alone, since revision 2.0's target drops it.
signoff: $(SRAM_VIEWS) $(CELL_VIEW)
	@mkdir -p $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory rev2-signoff THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  > $(SIGNOFF_DIR)/rev2-signoff.log 2>&1 & rev2=$$!; \
	echo "signoff: revision 2.0 runs beside, log in $(SIGNOFF_DIR)/rev2-signoff.log"; \
	status=0; \
	$(MAKE) --no-print-directory gds THREADS=$(THREADS) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod || status=1; \
	$(MAKE) --no-print-directory eco-signoff THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory eco2-signoff THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory eco3-signoff THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory release-defs-check || status=1; \
	rev2_status=0; wait $$rev2 || rev2_status=1; \
	cat $(SIGNOFF_DIR)/rev2-signoff.log; \
	test $$rev2_status -eq 0 || { echo "signoff: revision 2.0 failed"; status=1; }; \
	exit $$status

# The release 1.0 sign-off run and its own checks alone
release-signoff: gds
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod || status=1; \
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) || status=1; \
	exit $$status

.PHONY: own-checks own-verdict signoff release-signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: tool-check function-checks place place-timing placed-equiv early-checks check-floorplan check-floorplan-bad \
    eco-bench eco2-bench eco-bench-bad reset-check-bad eco3-bench eco3-bench-bad eco3-leg-power-up \
    eco3-leg-power-up-bad eco3-leg-power-up-latch-bad own-verdict-bad \
    unit-benches unit-benches-bad \
    rev2-bench rev2-gates-bad rev2-place rev2-placed-equiv rev2-early-checks rev2-check-floorplan

.PHONY: ci
