# ============================================================================
# leg_power_up.mk
# Mux leg state from power-up, on the RTL and a netlist
# ============================================================================

# Include after tests/own/own.mk, whose file lists, models and run macros
# this takes over.

LEG_POWER_UP_NETLIST       ?= $(or $(BUILD),build)/eco3/flow/final.v
LEG_POWER_UP_BAD_RTL       ?= $(or $(BUILD),build)/eco3/source_uncleared/rtl/files.f
LEG_POWER_UP_LATCH_BAD_RTL ?= $(or $(BUILD),build)/eco3/source_latch_kept/rtl/files.f
LEG_POWER_UP_DIR           := $(OWN_DIR)/leg-power-up
LEG_POWER_UP_NET_DIR       := $(OWN_DIR)/leg-power-up-netlist
LEG_POWER_UP_BAD_DIR       := $(OWN_DIR)/leg-power-up-bad
LEG_POWER_UP_LATCH_BAD_DIR := $(OWN_DIR)/leg-power-up-latch-bad

LEG_POWER_UP_BAD_SOURCES       = $(shell grep -hv '^\s*\(#\|//\|$$\)' $(LEG_POWER_UP_BAD_RTL) 2>/dev/null)
LEG_POWER_UP_LATCH_BAD_SOURCES = $(shell grep -hv '^\s*\(#\|//\|$$\)' $(LEG_POWER_UP_LATCH_BAD_RTL) 2>/dev/null)

# The hang of a leg state left on: the sample clock never starts, and the
# restart after the release never ends
LEG_POWER_UP_HANG := restart not ended [0-9.]* us after APPLY: STATUS 0002, CONTROL 0001,
LEG_POWER_UP_HANG += 0 sample clock edges, hr_on 0, lr_on 1, 0 words taken, 0 beats$$

# $(call leg_power_up_rtl,run folder,top,scenario)
leg_power_up_rtl = $(call own_run,$(LEG_POWER_UP_DIR)/$(1),own_simulate,$(LEG_POWER_UP_DIR)/files.f,$(2),+scenario=$(3))

.PHONY: leg-power-up leg-power-up-netlist leg-power-up-bad leg-power-up-latch-bad

# ----------------------------------------------------------------------------
# RTL runs
# ----------------------------------------------------------------------------

# clk_lr stopped low, then high, from power-up with its leg on, in both
# builds, then every clock stopped through the reset with both legs on
leg-power-up: $(OWN_SRAMS)
	$(call own_list,$(LEG_POWER_UP_DIR)/files.f,$(OWN_SOURCES),tests/own/leg_power_up.f)
	$(call leg_power_up_rtl,lr-stopped,leg_power_up_tb,lr_stopped)
	$(call leg_power_up_rtl,lr-stopped-lanes1,leg_power_up_lanes1_tb,lr_stopped)
	$(call leg_power_up_rtl,lr-high,leg_power_up_tb,lr_high)
	$(call leg_power_up_rtl,lr-high-lanes1,leg_power_up_lanes1_tb,lr_high)
	$(call leg_power_up_rtl,late-clocks,leg_power_up_tb,late_clocks)

# ----------------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------------

# $(call leg_power_up_netlist,run folder,scenario)
leg_power_up_netlist = $(call own_run,$(LEG_POWER_UP_NET_DIR)/$(1),own_simulate_netlist,\
  $(LEG_POWER_UP_NET_DIR)/files.f,leg_power_up_tb,+scenario=$(2))

# The netlist is taken as it stands and never rebuilt here
leg-power-up-netlist: $(OWN_SRAMS)
	@test -f $(LEG_POWER_UP_NETLIST) || { echo "no netlist $(LEG_POWER_UP_NETLIST)"; exit 1; }
	@mkdir -p $(LEG_POWER_UP_NET_DIR)
	@python3 tests/own/netlist_probes.py $(LEG_POWER_UP_NETLIST) --output $(LEG_POWER_UP_NET_DIR)/probes.svh
	$(call own_list,$(LEG_POWER_UP_NET_DIR)/files.f,$(LEG_POWER_UP_NET_DIR)/probes.svh $(LEG_POWER_UP_NETLIST),\
	  tests/own/leg_power_up.f)
	$(call leg_power_up_netlist,lr-stopped,lr_stopped)
	$(call leg_power_up_netlist,lr-high,lr_high)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The RTL without the leg state clear must hang after the release and fail
# on that alone
leg-power-up-bad: $(OWN_SRAMS)
	@test -f $(LEG_POWER_UP_BAD_RTL) || { echo "no file list $(LEG_POWER_UP_BAD_RTL)"; exit 1; }
	$(call own_list,$(LEG_POWER_UP_BAD_DIR)/files.f,$(LEG_POWER_UP_BAD_SOURCES),tests/own/leg_power_up.f)
	@log=$(LEG_POWER_UP_BAD_DIR)/sim.log; start=$$(date +%s.%N); \
	$(call own_simulate,$(LEG_POWER_UP_BAD_DIR)/files.f,leg_power_up_tb,+scenario=lr_stopped) > $$log 2>&1; \
	status=$$?; seconds=$$($(own_seconds)); \
	if $(own_passed); then echo "leg-power-up-bad: the uncleared RTL passed"; exit 1; fi; \
	grep -q '^OWN FAIL' $$log || { echo "leg-power-up-bad: the run did not end, log in $$log"; exit 1; }; \
	grep -q '^ERROR [0-9.]* ns: $(LEG_POWER_UP_HANG)' $$log || \
	  { echo "leg-power-up-bad: no hang after the release, log in $$log"; exit 1; }; \
	if grep '^ERROR' $$log | grep -v 'restart not ended'; then \
	  echo "leg-power-up-bad: other failures, log in $$log"; exit 1; fi; \
	grep -h '^RUN [0-9.]* ns\|^POLL\|^ERROR' $$log | head -12; \
	echo "leg-power-up-bad: failed on the hang as expected in $$seconds s"

# The RTL whose state clear leaves the enable latch alone must hang after
# the release with clk_lr resting high. The lr latch keeps its gate enabled
# while the hr leg starts, so the testbench must also report both gate
# enables on. The mux's own assertion on them may fail as well, and is told
# from other failures by its line in the RTL.
LEG_POWER_UP_LATCH_HANG := restart not ended [0-9.]* us after APPLY: STATUS 0002, CONTROL 0001,
LEG_POWER_UP_LATCH_HANG += 0 sample clock edges, hr_on 1, lr_on 0, 0 words taken, 0 beats$$
LEG_POWER_UP_GATES      := both gate enables on$$
LEG_POWER_UP_MUX_RTL     = $(filter %/clock_mux.sv,$(LEG_POWER_UP_LATCH_BAD_SOURCES))

leg-power-up-latch-bad: $(OWN_SRAMS)
	@test -f $(LEG_POWER_UP_LATCH_BAD_RTL) || { echo "no file list $(LEG_POWER_UP_LATCH_BAD_RTL)"; exit 1; }
	$(call own_list,$(LEG_POWER_UP_LATCH_BAD_DIR)/files.f,$(LEG_POWER_UP_LATCH_BAD_SOURCES),tests/own/leg_power_up.f)
	@log=$(LEG_POWER_UP_LATCH_BAD_DIR)/sim.log; mux="$(LEG_POWER_UP_MUX_RTL)"; \
	test -f "$$mux" && test "$$(grep -cF 'assert (!(u_hr_leg.gate_enable' "$$mux")" = 1 || \
	  { echo "leg-power-up-latch-bad: no single gate enable assertion in '$$mux'"; exit 1; }; \
	assertion=$$mux:$$(grep -nF 'assert (!(u_hr_leg.gate_enable' "$$mux" | cut -d: -f1):; \
	start=$$(date +%s.%N); \
	$(call own_simulate,$(LEG_POWER_UP_LATCH_BAD_DIR)/files.f,leg_power_up_tb,+scenario=lr_high) > $$log 2>&1; \
	status=$$?; seconds=$$($(own_seconds)); \
	if $(own_passed); then echo "leg-power-up-latch-bad: the RTL with the latch kept passed"; exit 1; fi; \
	grep -q '^OWN FAIL' $$log || { echo "leg-power-up-latch-bad: the run did not end, log in $$log"; exit 1; }; \
	grep -q '^ERROR [0-9.]* ns: $(LEG_POWER_UP_LATCH_HANG)' $$log || \
	  { echo "leg-power-up-latch-bad: no hang after the release, log in $$log"; exit 1; }; \
	grep -q '^ERROR [0-9.]* ns: $(LEG_POWER_UP_GATES)' $$log || \
	  { echo "leg-power-up-latch-bad: no failure on the gate enables, log in $$log"; exit 1; }; \
	if grep '^ERROR' $$log | grep -v '^ERROR [0-9.]* ns: \($(LEG_POWER_UP_LATCH_HANG)\|$(LEG_POWER_UP_GATES)\)' \
	    | grep -vF "$$assertion"; then \
	  echo "leg-power-up-latch-bad: other failures, log in $$log"; exit 1; fi; \
	grep -h '^RUN [0-9.]* ns\|^POLL\|^ERROR' $$log | head -12; \
	echo "leg-power-up-latch-bad: gate enable assertion failures in the mux: $$(grep -cF "$$assertion" $$log)"; \
	echo "leg-power-up-latch-bad: failed on the hang and the gate enables as expected in $$seconds s"
