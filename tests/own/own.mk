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
	  grep -h '^RUN .*restarts' $$log | sed 's/^/  /'; \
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
