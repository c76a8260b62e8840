# ============================================================================
# own.mk
# Project simulations beyond the sign-off testbench
# ============================================================================

OWN_DIR      := $(or $(BUILD),build)/own
OWN_RTL      ?= rtl/files.f
OWN_SOURCES   = $(shell grep -hv '^\s*\(#\|//\|$$\)' $(OWN_RTL))
OWN_SEEDS    ?= 1 2 3 4 5 6 7 8
LANES1_SEEDS ?= 1 2 3 4

OWN_KIT      := $(PDK_ROOT)/sky130A/libs.ref
OWN_CELLS    := $(OWN_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                $(OWN_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
OWN_SRAMS    := $(OWN_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                $(OWN_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

include tools/own_sim.mk

.PHONY: clock-switch lanes1 four-state four-state-netlist scan-shift scan-shift-bad scan-capture-bad
.PHONY: clock-switch-netlist clock-switch-netlist-bad timed-sdf

# ----------------------------------------------------------------------------
# Models, file lists and verdicts
# ----------------------------------------------------------------------------

# SRAM models without their access messages
$(OWN_DIR)/models/%.v: $(OWN_KIT)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# $(call own_list,list file,design files,testbench list)
define own_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) $(OWN_SRAMS) $(OWN_CELLS) > $(1)
	@grep -hv '^\s*\(#\|//\|$$\)' $(3) >> $(1)
endef

# A run passes when the simulator exits 0 and the testbench prints a pass.
# Shell variables: status, log.
own_passed = test $$status -eq 0 && grep -q '^OWN PASS' $$log && ! grep -q '^OWN FAIL' $$log

own_seconds = awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"

# $(call own_run,folder,simulate function,file list,top,plusargs)
define own_run
	@mkdir -p $(1)
	@log=$(1)/sim.log; start=$$(date +%s.%N); \
	$(call $(2),$(3),$(4),$(5)) > $$log 2>&1; status=$$?; \
	seconds=$$($(own_seconds)); \
	grep -h '^ERROR\|^chain \|known at\|^RUN' $$log | head -24; \
	if $(own_passed); then echo "$(notdir $(1)): PASS in $$seconds s"; \
	else echo "$(notdir $(1)): FAIL in $$seconds s, log in $$log"; exit 1; fi
endef

# Seeds of the traffic testbench, each checked against the reference model
# $(call own_traffic,folder,testbench list,top,test,seeds)
define own_traffic
	$(call own_list,$(1)/files.f,$(OWN_SOURCES),$(2))
	@failed=0; \
	for seed in $(5); do \
	  run=$(1)/seed$$seed; mkdir -p $$run; log=$$run/sim.log; start=$$(date +%s.%N); \
	  $(call own_simulate,$(1)/files.f,$(3),+test=$(4) +seed=$$seed +log=$$run/stream.log) > $$log 2>&1; \
	  status=$$?; \
	  python3 tests/own/check_stream.py $$run/stream.log > $$run/model.log 2>&1; \
	  model=$$?; \
	  seconds=$$($(own_seconds)); \
	  if $(own_passed); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  if [ $$model -eq 0 ]; then against=PASS; else against=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$(4) seed $$seed: simulation $$verdict, model $$against, $$seconds s"; \
	  grep -h '^RUN .*\(restarts\|new leg words\)' $$log | sed 's/^/  /'; \
	  grep -h '^ERROR' $$log $$run/model.log | head -10 | sed 's/^/  /'; \
	done; \
	test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# Clock switches and one lane
# ----------------------------------------------------------------------------

clock-switch: $(OWN_SRAMS)
	$(call own_traffic,$(OWN_DIR)/clock-switch,tests/own/traffic.f,traffic_tb,clock_switch,$(OWN_SEEDS))

# With LANES = 1, G = 512 and D = 1,000 (Afognak-DEMOD design review, DR-4)
lanes1: $(OWN_SRAMS)
	$(call own_traffic,$(OWN_DIR)/lanes1,tests/own/lanes1.f,lanes1_tb,lanes1,$(LANES1_SEEDS))

# ----------------------------------------------------------------------------
# Clock switches on the routed netlist
# ----------------------------------------------------------------------------

# The layout is taken as it stands and never rebuilt here. The SDF of each
# corner is written again from it at every call.
TIMED_FLOW     := $(or $(FLOW_BUILD),$(or $(BUILD),build)/flow)
TIMED_LAYOUT   ?= $(TIMED_FLOW)/final.odb
TIMED_NETLIST  ?= $(TIMED_FLOW)/final.v
TIMED_REPORT   ?= $(or $(BUILD),build)/clock_tree/report.log
TIMED_SDF_DIR  := $(or $(BUILD),build)/sdf
TIMED_DIR      := $(OWN_DIR)/clock-switch-netlist
TIMED_BAD_DIR  := $(OWN_DIR)/clock-switch-netlist-bad
TIMED_CORNERS  ?= ss ff
TIMED_SEEDS    ?= $(OWN_SEEDS)
TIMED_EVENTS   ?= 20
TIMED_JOBS     ?= 4
TIMED_THREADS  ?= 1

# Corner: layout corner, SDF triple
timed_ss := slow max
timed_ff := fast min

# Rise and fall through the mux differ by up to 0.04 ns at ss in R05, so
# a phase without a leg start may exceed the half period of clk_lr by 0.2 ns
TIMED_MARGIN   ?= 0.2
TIMED_CROSSINGS ?= constraints/crossings.toml

TIMED_RUNS = $(foreach corner,$(TIMED_CORNERS),$(foreach seed,$(TIMED_SEEDS),$(TIMED_DIR)/$(corner)/seed$(seed)/verdict))

# $(call timed_sdf,corner)
define timed_sdf
	@mkdir -p $(TIMED_SDF_DIR)
	@OWN_FLOW_DIR=flow OWN_SDF_CORNER=$(word 1,$(timed_$(1))) OWN_SDF=$(TIMED_SDF_DIR)/demod_$(1).sdf \
	  OWN_LAYOUT=$(TIMED_LAYOUT) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) $(PNR_BATCH) tests/own/write_sdf.tcl > $(TIMED_SDF_DIR)/demod_$(1).log 2>&1 \
	  || { tail -5 $(TIMED_SDF_DIR)/demod_$(1).log; exit 1; }
	@grep -q '^sdf: ' $(TIMED_SDF_DIR)/demod_$(1).log || { echo "no SDF for $(1)"; exit 1; }
	@echo "$(1): SDF from $(TIMED_LAYOUT) at $(TIMED_SDF_DIR)/demod_$(1).sdf"
endef

# Probes, excused registers and file list of one folder
# $(call timed_prepare,folder,netlist)
define timed_prepare
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	@test -f $(TIMED_REPORT) || { echo "no clock-tree report $(TIMED_REPORT)"; exit 1; }
	@mkdir -p $(1)
	@python3 tests/own/netlist_probes.py $(2) --output $(1)/probes.svh --clock-report $(TIMED_REPORT)
	@python3 tests/own/timing_checks.py $(2) --crossings $(TIMED_CROSSINGS) --output $(1)/excused.txt
	$(call own_list,$(1)/files.f,$(1)/probes.svh $(2),tests/own/traffic.f)
endef

# One seed at one corner. The verdict file holds the summary line, and the
# recipe never fails, so that every run ends before the summary.
# $(call timed_seed,events,folder,SDF,phase margin)
# Shell variables: corner, seed, triple, run.
define timed_seed
	log=$$run/sim.log; start=$$(date +%s.%N); \
	$(call own_simulate_timed,$(2)/files.f,traffic_tb,$$triple,$(3),$$run/checks.rpt,$(TIMED_THREADS),$$run/cache,+test=clock_switch +seed=$$seed +events=$(1) +log=$$run/stream.log +phase_margin_ns=$(4)) \
	  > $$log 2>&1; status=$$?; \
	seconds=$$($(own_seconds)); rm -rf $$run/cache; \
	python3 tests/own/check_stream.py $$run/stream.log > $$run/model.log 2>&1; model=$$?; \
	watch=$$(sed -n 's/^WATCH from \([0-9.]*\) ns$$/\1/p' $$log); \
	$(call own_timed_verdict,$$log,$(3),$$run/checks.rpt,$(2)/excused.txt,traffic_tb,$$watch) \
	  > $$run/checks.log 2>&1; checks=$$?; \
	python3 tests/own/timed_summary.py --corner $$corner --seed $$seed --seconds $$seconds \
	  --status $$status --model $$model --checks $$checks $$log > $$run/verdict.new; \
	mv $$run/verdict.new $$run/verdict
endef

$(TIMED_DIR)/%/verdict: FORCE
	@run=$(@D); corner=$(patsubst $(TIMED_DIR)/%/,%,$(dir $(@D))); seed=$(patsubst seed%,%,$(notdir $(@D))); \
	triple=$(word 2,$(timed_$(patsubst $(TIMED_DIR)/%/,%,$(dir $(@D))))); mkdir -p $$run; \
	$(call timed_seed,$(TIMED_EVENTS),$(TIMED_DIR),$(TIMED_SDF_DIR)/demod_$$corner.sdf,$(TIMED_MARGIN))

timed-sdf: $(addprefix timed-sdf-,$(TIMED_CORNERS))

timed-sdf-%:
	$(call timed_sdf,$*)

clock-switch-netlist: $(OWN_SRAMS) timed-sdf
	$(call timed_prepare,$(TIMED_DIR),$(TIMED_NETLIST))
	@rm -f $(TIMED_RUNS)
	@start=$$(date +%s.%N); $(MAKE) --no-print-directory -j$(TIMED_JOBS) $(TIMED_RUNS); \
	echo "$(words $(TIMED_RUNS)) runs in $$($(own_seconds)) s, $(TIMED_JOBS) side by side"
	@cat $(TIMED_RUNS) | tee $(TIMED_DIR)/summary.txt
	@! grep -q 'FAIL' $(TIMED_DIR)/summary.txt

# Three planted faults, each of which must stop the run. A probe instance
# left out of the netlist must stop it before the simulation. A control
# run of one seed and two events at ss must pass, and fail once the list
# of excused registers is emptied. Then the rise of the mux output gate is
# made 2.6 ns later in a copy of the ss SDF, which cuts the high phase at
# the mux output to about 5.4 ns on clk_lr and 3.0 ns on clk_hr. The same
# seed must fail on that phase and on nothing else, so the margin for long
# phases is widened to 3 ns.
clock-switch-netlist-bad: $(OWN_SRAMS) timed-sdf-ss
	@mkdir -p $(TIMED_BAD_DIR)
	@if python3 tests/own/netlist_probes.py $(TIMED_NETLIST) --output $(TIMED_BAD_DIR)/dropped.svh \
	    --drop u_clock_mux.u_output > $(TIMED_BAD_DIR)/dropped.log 2>&1; then \
	  echo "clock-switch-netlist-bad: a missing probe went through"; exit 1; fi
	@grep 'probe does not resolve: u_clock_mux.u_output$$' $(TIMED_BAD_DIR)/dropped.log
	$(call timed_prepare,$(TIMED_BAD_DIR),$(TIMED_NETLIST))

	@run=$(TIMED_BAD_DIR)/control; corner=ss; seed=1; triple=max; mkdir -p $$run; \
	$(call timed_seed,2,$(TIMED_BAD_DIR),$(TIMED_SDF_DIR)/demod_ss.sdf,$(TIMED_MARGIN)); \
	cat $$run/verdict; \
	grep -q 'PASS$$' $$run/verdict || { echo "clock-switch-netlist-bad: the control run failed"; exit 1; }; \
	: > $(TIMED_BAD_DIR)/none_excused.txt; \
	watch=$$(sed -n 's/^WATCH from \([0-9.]*\) ns$$/\1/p' $$run/sim.log); \
	if $(call own_timed_verdict,$$run/sim.log,$(TIMED_SDF_DIR)/demod_ss.sdf,$$run/checks.rpt,$(TIMED_BAD_DIR)/none_excused.txt,traffic_tb,$$watch) \
	  > $$run/unexcused.log 2>&1; then echo "clock-switch-netlist-bad: unexcused violations went through"; exit 1; fi; \
	tail -1 $$run/unexcused.log

	@python3 tests/own/sdf_delay.py $(TIMED_SDF_DIR)/demod_ss.sdf --instance 'u_clock_mux\.u_output' \
	  --rise 2.6 --output $(TIMED_BAD_DIR)/demod_ss_late_rise.sdf
	@run=$(TIMED_BAD_DIR)/late_rise; corner=ss; seed=1; triple=max; mkdir -p $$run; \
	$(call timed_seed,2,$(TIMED_BAD_DIR),$(TIMED_BAD_DIR)/demod_ss_late_rise.sdf,3.0); \
	cat $$run/verdict; \
	grep -q 'FAIL' $$run/verdict && grep -q '^ERROR.*sample clock high phase of' $$run/sim.log \
	  || { echo "clock-switch-netlist-bad: no failure on the mux phase, log in $$run"; exit 1; }; \
	if grep '^ERROR' $$run/sim.log | grep -v 'sample clock high phase of'; then \
	  echo "clock-switch-netlist-bad: other failures, log in $$run"; exit 1; fi; \
	grep -m 2 '^ERROR.*sample clock high phase' $$run/sim.log; \
	echo "clock-switch-netlist-bad: failed on the missing probe, the unexcused violations and the short phase as expected"

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

FOUR_STATE_NETLIST ?= $(or $(BUILD),build)/synth/demod.v

four-state: $(OWN_SRAMS)
	$(call own_list,$(OWN_DIR)/four-state/files.f,$(OWN_SOURCES),tests/own/four_state.f)
	$(call own_run,$(OWN_DIR)/four-state,own_simulate,$(OWN_DIR)/four-state/files.f,four_state_tb)

# The netlist is taken as it stands and never rebuilt here
four-state-netlist: $(OWN_SRAMS)
	@test -f $(FOUR_STATE_NETLIST) || { echo "no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call own_list,$(OWN_DIR)/four-state-netlist/files.f,$(FOUR_STATE_NETLIST),tests/own/four_state.f)
	$(call own_run,$(OWN_DIR)/four-state-netlist,own_simulate_netlist,$(OWN_DIR)/four-state-netlist/files.f,four_state_tb)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# NETLIST on the command line names a Verilog netlist or a layout database.
# Otherwise the placed netlist is taken, or written from the placed layout.
SCAN_FLOW    := $(or $(FLOW_BUILD),$(or $(BUILD),build)/flow)
SCAN_PLACED  := $(firstword $(wildcard $(SCAN_FLOW)/place.v) $(SCAN_FLOW)/place.odb)
SCAN_NETLIST  = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(SCAN_PLACED))
SCAN_DIR     := $(OWN_DIR)/scan-shift
SCAN_BAD_DIR := $(OWN_DIR)/scan-shift-bad
SCAN_STUCK_DIR := $(OWN_DIR)/scan-capture-bad

# $(call scan_verilog,folder)
scan_verilog = $(if $(filter %.odb,$(SCAN_NETLIST)),$(1)/netlist.v,$(SCAN_NETLIST))

# $(call scan_prepare,folder,tracer options)
define scan_prepare
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(1)
	$(if $(filter %.odb,$(SCAN_NETLIST)),OWN_LAYOUT=$(SCAN_NETLIST) OWN_NETLIST=$(1)/netlist.v \
	  $(PNR) $(PNR_BATCH) tests/own/write_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; })
	@python3 tests/own/scan_chains.py $(call scan_verilog,$(1)) --lengths $(1)/lengths.txt $(2) \
	  > $(1)/chains.log 2>&1 || { cat $(1)/chains.log; exit 1; }
	@cat $(1)/chains.log
endef

scan-shift: $(OWN_SRAMS)
	$(call scan_prepare,$(SCAN_DIR))
	$(call own_list,$(SCAN_DIR)/files.f,$(call scan_verilog,$(SCAN_DIR)),tests/own/scan_shift.f)
	$(call own_run,$(SCAN_DIR),own_simulate_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,+lengths=$(SCAN_DIR)/lengths.txt)

# One link of chain 3 skips a flop, and the lengths stay those of the
# netlist as stitched. The run must fail on chain 3 and on no other.
scan-shift-bad: $(OWN_SRAMS)
	$(call scan_prepare,$(SCAN_BAD_DIR),--broken $(SCAN_BAD_DIR)/broken.v --chain 3 --position 100)
	$(call own_list,$(SCAN_BAD_DIR)/files.f,$(SCAN_BAD_DIR)/broken.v,tests/own/scan_shift.f)
	@log=$(SCAN_BAD_DIR)/sim.log; \
	$(call own_simulate_netlist,$(SCAN_BAD_DIR)/files.f,scan_shift_tb,+lengths=$(SCAN_BAD_DIR)/lengths.txt) > $$log 2>&1; \
	status=$$?; \
	if $(own_passed); then echo "scan-shift-bad: the broken netlist passed"; exit 1; fi; \
	grep -q '^ERROR.*chain 3:' $$log || { echo "scan-shift-bad: no failure on chain 3, log in $$log"; exit 1; }; \
	if grep '^ERROR.*chain [0-24-7]:' $$log; then echo "scan-shift-bad: other chains failed"; exit 1; fi; \
	grep -h '^ERROR' $$log | head -3; \
	echo "scan-shift-bad: failed on chain 3 as expected"

# scan_en is tied high at the shift enable gate, so the chains shift on the
# capture edge. The run must fail the capture step on every chain and the
# shift on none.
scan-capture-bad: $(OWN_SRAMS)
	$(call scan_prepare,$(SCAN_STUCK_DIR),--stuck-enable $(SCAN_STUCK_DIR)/stuck.v)
	$(call own_list,$(SCAN_STUCK_DIR)/files.f,$(SCAN_STUCK_DIR)/stuck.v,tests/own/scan_shift.f)
	@log=$(SCAN_STUCK_DIR)/sim.log; \
	$(call own_simulate_netlist,$(SCAN_STUCK_DIR)/files.f,scan_shift_tb,+lengths=$(SCAN_STUCK_DIR)/lengths.txt) > $$log 2>&1; \
	status=$$?; \
	if $(own_passed); then echo "scan-capture-bad: the stuck netlist passed"; exit 1; fi; \
	failed=$$(grep -c '^ERROR.*shifted on a capture edge' $$log); \
	if [ "$$failed" != 8 ]; then echo "scan-capture-bad: $$failed of 8 chains failed the capture, log in $$log"; exit 1; fi; \
	if grep '^ERROR' $$log | grep -v 'shifted on a capture edge'; then echo "scan-capture-bad: the shift failed too"; exit 1; fi; \
	echo "scan-capture-bad: every chain failed the capture as expected"
