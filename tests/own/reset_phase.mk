# ============================================================================
# reset_phase.mk
# Mux output phases under a sample reset, on the routed netlist
# ============================================================================

# Include after tests/own/own.mk, whose SDF rules, corners and jobs this
# takes over.

RESET_PHASE_DIR      := $(OWN_DIR)/reset-phase-netlist
RESET_PHASE_BAD_DIR  := $(OWN_DIR)/reset-phase-netlist-bad
RESET_PHASE_MODES    ?= hr lr
RESET_PHASE_WINDOW   ?= 2.0
RESET_PHASE_STEP     ?= 0.01
RESET_PHASE_BAD_FLOW  = $(ECO2_FLOW)

RESET_PHASE_RUNS = $(foreach corner,$(TIMED_CORNERS),$(foreach mode,$(RESET_PHASE_MODES),$(RESET_PHASE_DIR)/$(corner)/$(mode)/verdict))

.PHONY: reset-phase-netlist reset-phase-netlist-bad

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Unexcused timing-check rows from the start of the watch, counted by
# instance and check.
# $(call reset_phase_unexcused,check report,excused registers,start in ns)
reset_phase_unexcused = awk -F '\t' -v from="$(3)" \
  'NR == FNR { if ($$0 !~ /^\#/) excused[$$1] = "," $$2 ","; next } \
   FNR > 1 && $$1 >= from * 1000 { name = substr($$2, length("reset_phase_tb.dut.") + 1); \
     if (index(excused[name], "," $$4 ",") == 0) count[name " " $$4]++ } \
   END { for (key in count) print count[key], key }' $(2) $(1) | sort -k1,1nr -k2

# One mode at one corner. The verdict file holds the summary line, and the
# recipe never fails, so that every run ends before the summary.
# The sample clock gives up to two edges after the reset asserts, while the
# asynchronous resets and the cleared start toggles change register inputs,
# so timing checks fire there on registers that the reset clears and on the
# SRAMs, whose contents a restart discards. They are counted in the verdict
# line. A violation at the clock mux or at the FIFO write pointer and count,
# which keep their value through the reset and which the stream side reads,
# fails the run.
$(RESET_PHASE_DIR)/%/verdict: FORCE
	@run=$(@D); corner=$(word 1,$(subst /, ,$*)); mode=$(word 2,$(subst /, ,$*)); mkdir -p $$run; \
	log=$$run/sim.log; sdf=$(TIMED_SDF_DIR)/demod_$$corner.sdf; start=$$(date +%s.%N); \
	$(call own_simulate_timed,$(RESET_PHASE_DIR)/files.f,reset_phase_tb,$(word 2,$(timed_$(word 1,$(subst /, ,$*)))),$$sdf,$$run/checks.rpt,$(TIMED_THREADS),$$run/cache,+mode=$$mode +window_ns=$(RESET_PHASE_WINDOW) +step_ns=$(RESET_PHASE_STEP)) \
	  > $$log 2>&1; status=$$?; \
	seconds=$$($(own_seconds)); rm -rf $$run/cache; \
	watch=$$(sed -n 's/^WATCH from \([0-9.]*\) ns$$/\1/p' $$log); \
	$(call own_timed_verdict,$$log,$$sdf,$$run/checks.rpt,$(RESET_PHASE_DIR)/excused.txt,reset_phase_tb,$$watch) \
	  > $$run/checks.log 2>&1; checks=$$?; \
	$(call reset_phase_unexcused,$$run/checks.rpt,$(RESET_PHASE_DIR)/excused.txt,$${watch:-0}) > $$run/unexcused.txt 2>&1; \
	mux=$$(grep ' u_clock_mux\.' $$run/unexcused.txt | awk '{ printf "%s%s %s %s", (NR > 1 ? ", " : ""), $$2, $$3, $$1 }'); \
	summary=$$(sed -n 's/^RESET PHASE mode [a-z]*: \(.*\) \.\.\. [A-Z]*$$/\1/p' $$log); \
	short=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) under [0-9.]* ns.*/\1/p'); \
	other=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) other errors.*/\1/p'); \
	faults=; \
	test $$status -eq 0 || faults="$$faults, simulator exit $$status"; \
	test -n "$$short" -a -n "$$other" || faults="$$faults, no summary"; \
	test "$${short:-0}" -eq 0 || faults="$$faults, $$short short phases"; \
	test "$${other:-0}" -eq 0 || faults="$$faults, $$other testbench errors"; \
	grep -q '^OWN PASS' $$log && ! grep -q '^OWN FAIL' $$log || test -n "$$faults" || faults="$$faults, testbench"; \
	grep -q '^ERROR annotation' $$run/checks.log && faults="$$faults, annotation"; \
	grep -q ' u_clock_mux\.\| u_stream_fifo\.u_write_side\.write_' $$run/unexcused.txt && faults="$$faults, timing checks at the mux or the FIFO write pointer"; \
	if [ -z "$$faults" ]; then verdict=PASS; else verdict="FAIL ($${faults#, })"; fi; \
	echo "$$corner $$mode: $${summary:-no summary}; $$(tail -1 $$run/checks.log)$${mux:+, at the mux $$mux}; $$seconds s ... $$verdict" \
	  > $$run/verdict.new; \
	mv $$run/verdict.new $$run/verdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

reset-phase-netlist: $(OWN_SRAMS) timed-sdf
	@test -f $(TIMED_NETLIST) || { echo "no netlist $(TIMED_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_PHASE_DIR)
	@python3 tests/own/netlist_probes.py $(TIMED_NETLIST) --output $(RESET_PHASE_DIR)/probes.svh
	@python3 tests/own/timing_checks.py $(TIMED_NETLIST) --crossings $(TIMED_CROSSINGS) \
	  --output $(RESET_PHASE_DIR)/excused.txt
	$(call own_list,$(RESET_PHASE_DIR)/files.f,$(RESET_PHASE_DIR)/probes.svh $(TIMED_NETLIST),tests/own/reset_phase.f)
	@rm -f $(RESET_PHASE_RUNS) $(RESET_PHASE_DIR)/summary.txt
	@start=$$(date +%s.%N); $(MAKE) --no-print-directory -j$(TIMED_JOBS) $(RESET_PHASE_RUNS); \
	echo "$(words $(RESET_PHASE_RUNS)) runs in $$($(own_seconds)) s, $(TIMED_JOBS) side by side"
	@for verdict in $(RESET_PHASE_RUNS); do \
	  test -s $$verdict && cat $$verdict || echo "$$verdict: no verdict ... FAIL"; \
	done | tee $(RESET_PHASE_DIR)/summary.txt
	@for run in $(patsubst %/verdict,%,$(RESET_PHASE_RUNS)); do \
	  grep -q ' \.\.\. PASS$$' $$run/verdict 2>/dev/null && continue; \
	  echo "$$run:"; \
	  grep -h -m 3 '^ERROR' $$run/sim.log $$run/checks.log 2>/dev/null | sed 's/^/  /'; \
	  head -5 $$run/unexcused.txt 2>/dev/null | sed 's/^/  unexcused: /'; \
	done
	@test $$(grep -c ' \.\.\. PASS$$' $(RESET_PHASE_DIR)/summary.txt) -eq $(words $(RESET_PHASE_RUNS))

# The 1.2 layout, whose sample reset clears the running leg at once, is
# the bad case. Every run must end with its summary, and at least one must
# fail on a phase under 5.5 ns.
reset-phase-netlist-bad:
	@mkdir -p $(RESET_PHASE_BAD_DIR)
	@rm -f $(RESET_PHASE_BAD_DIR)/summary.txt
	@echo "reset-phase-netlist-bad: layout $(RESET_PHASE_BAD_FLOW)/final.odb, log in $(RESET_PHASE_BAD_DIR)/make.log"
	@if $(MAKE) --no-print-directory reset-phase-netlist TIMED_LAYOUT=$(RESET_PHASE_BAD_FLOW)/final.odb \
	    TIMED_NETLIST=$(RESET_PHASE_BAD_FLOW)/final.v TIMED_SDF_DIR=$(RESET_PHASE_BAD_DIR)/sdf \
	    RESET_PHASE_DIR=$(RESET_PHASE_BAD_DIR) > $(RESET_PHASE_BAD_DIR)/make.log 2>&1; then \
	  cat $(RESET_PHASE_BAD_DIR)/summary.txt; echo "reset-phase-netlist-bad: the 1.2 layout passed"; exit 1; fi
	@test -s $(RESET_PHASE_BAD_DIR)/summary.txt || \
	  { tail -20 $(RESET_PHASE_BAD_DIR)/make.log; echo "reset-phase-netlist-bad: the runs did not end"; exit 1; }
	@cat $(RESET_PHASE_BAD_DIR)/summary.txt
	@if grep -q 'no summary\|no verdict' $(RESET_PHASE_BAD_DIR)/summary.txt; then \
	  echo "reset-phase-netlist-bad: a run ended without its summary"; exit 1; fi
	@grep -q '[1-9][0-9]* short phases' $(RESET_PHASE_BAD_DIR)/summary.txt || \
	  { echo "reset-phase-netlist-bad: no phase under 5.5 ns"; exit 1; }
	@grep -h -m 2 '^ERROR.*phase of' $(RESET_PHASE_BAD_DIR)/*/*/sim.log
	@echo "reset-phase-netlist-bad: failed on phases under 5.5 ns as expected"
