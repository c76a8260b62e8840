# ============================================================================
# rev2.mk
# Revision 2.0 copy, bench, synthesis and equivalence
# ============================================================================

# Include after eco/bench.mk, whose patches and bench recipes this uses.

REV2_BUILD   ?= $(BUILD)/rev2
REV2_SOURCE  := $(REV2_BUILD)/source
REV2_PATCHES := $(ECO2_PATCHES) eco/rev2_rtl.patch
REV2_BENCH   := $(REV2_BUILD)/bench
REV2_SYNTH   := $(REV2_BUILD)/synth
REV2_EQUIV   := $(REV2_BUILD)/equiv

.PHONY: rev2-source rev2-bench rev2-synth rev2-equiv rev2-gates-bad

# ----------------------------------------------------------------------------
# Revision 2.0 copy of the sources
# ----------------------------------------------------------------------------

# Made as the revision 1.2 copy is, with the 2.0 RTL patch applied last
REV2_SOURCE_INPUTS = $(REV2_PATCHES) $(shell find rtl tb -type f | sort) design.json eco/rev2.mk

$(REV2_SOURCE)/inputs.sha256: FORCE
	$(call update_stamp,$(REV2_SOURCE_INPUTS),$(REV2_SOURCE))

$(REV2_SOURCE)/patched: $(REV2_SOURCE)/inputs.sha256
	rm -rf $(REV2_SOURCE)/rtl $(REV2_SOURCE)/tb $(REV2_SOURCE)/design.json $@
	cp -r $(ECO_COPIED) $(REV2_SOURCE)/
	for patch in $(REV2_PATCHES); do patch -p1 -s -d $(REV2_SOURCE) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(REV2_SOURCE)/rtl/|' $(REV2_SOURCE)/rtl/files.f
	sed -i 's|^tb/|$(REV2_SOURCE)/tb/|' $(REV2_SOURCE)/tb/bench.f
	sed -i -e 's|"rtl/|"$(REV2_SOURCE)/rtl/|' -e 's|"tb/|"$(REV2_SOURCE)/tb/|' $(REV2_SOURCE)/design.json
	touch $@

rev2-source: $(REV2_SOURCE)/patched

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The revision 1.2 testbench, unchanged, on the 2.0 RTL
$(REV2_BENCH)/demod_tb: $(REV2_SOURCE)/patched
	$(call bench_build,$(REV2_BENCH),$(REV2_SOURCE)/rtl/files.f,$(REV2_SOURCE)/tb)

rev2-bench: $(REV2_BENCH)/demod_tb
	$(call bench_runs,$(REV2_BENCH),$(REV2_SOURCE)/design.json)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Every clock gate of the RTL must reach the netlist as a kit cell: the two
# of release 1.0, one for each P memory, one for each FIFO entry, one for
# each vector stage and the three on the phase unit's own banks
REV2_GATES := u_gauge_diff.u_clock_gate u_ref_tracker.u_clock_gate \
              $(foreach bank,0 1 2 3,u_phase_unit.g_bank[$(bank)].u_clock_gate) \
              $(foreach entry,$(shell seq 0 15),u_stream_fifo.g_entry[$(entry)].u_clock_gate) \
              $(foreach stage,$(shell seq 0 7),u_phase_unit.u_vector.g_stage_clock[$(stage)].g_gated.u_clock_gate) \
              u_phase_unit.u_history1_clock_gate u_phase_unit.u_history2_clock_gate \
              u_phase_unit.u_output_clock_gate
GATE_CELL  := sky130_fd_sc_hd__sdlclkp_4

# $(call check_gates,netlist)
check_gates = python3 scripts/clock_gates.py --netlist $(1) --cell $(GATE_CELL) --expect $(REV2_GATES)

rev2-synth: $(REV2_SOURCE)/patched
	@$(MAKE) --no-print-directory synth RTL_LIST=$(REV2_SOURCE)/rtl/files.f SYNTH_DIR=$(REV2_SYNTH) THREADS=$(THREADS)
	@$(call check_gates,$(REV2_SYNTH)/demod.v)

# A copy of the netlist that lost the gate of P0 must fail the gate check
REV2_GATES_BAD := $(REV2_BUILD)/gates_bad

rev2-gates-bad: rev2-synth
	@mkdir -p $(REV2_GATES_BAD)
	perl -0pe 's/\n\s*$(GATE_CELL)\s+\\u_phase_unit\.g_bank\[0\]\.u_clock_gate\.u_cell\s*\(.*?\);//s' \
	  $(REV2_SYNTH)/demod.v > $(REV2_GATES_BAD)/demod.v
	@if $(call check_gates,$(REV2_GATES_BAD)/demod.v) > $(REV2_GATES_BAD)/check.log 2>&1; then \
	  echo "rev2-gates-bad: the check passed a netlist without the P0 gate"; exit 1; fi
	@grep -q 'missing.*u_phase_unit\.g_bank\[0\]\.u_clock_gate' $(REV2_GATES_BAD)/check.log || \
	  { echo "rev2-gates-bad: the P0 gate was not reported"; cat $(REV2_GATES_BAD)/check.log; exit 1; }
	@cat $(REV2_GATES_BAD)/check.log
	@echo "rev2-gates-bad: failed as expected"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The 2.0 netlist against the 2.0 RTL, clock gates included, in a folder of
# its own
rev2-equiv: rev2-synth
	@$(MAKE) --no-print-directory equiv NETLIST=$(REV2_SYNTH)/demod.v RTL_LIST=$(REV2_SOURCE)/rtl/files.f \
	  SYNTH_DIR=$(REV2_SYNTH) EQUIV_DIR=$(REV2_EQUIV) THREADS=$(THREADS)
