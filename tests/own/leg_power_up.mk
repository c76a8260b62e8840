# ============================================================================
# leg_power_up.mk
# Mux leg state from power-up, on the RTL and a netlist
# ============================================================================

# Include after tests/own/own.mk, whose file lists, models and run macros
# this takes over.

LEG_POWER_UP_NETLIST ?= $(or $(BUILD),build)/eco3/flow/final.v
LEG_POWER_UP_BAD_RTL ?= $(or $(BUILD),build)/eco3/source_uncleared/rtl/files.f
LEG_POWER_UP_DIR     := $(OWN_DIR)/leg-power-up
LEG_POWER_UP_NET_DIR := $(OWN_DIR)/leg-power-up-netlist
LEG_POWER_UP_BAD_DIR := $(OWN_DIR)/leg-power-up-bad

LEG_POWER_UP_BAD_SOURCES = $(shell grep -hv '^\s*\(#\|//\|$$\)' $(LEG_POWER_UP_BAD_RTL) 2>/dev/null)

# The hang of a leg state left on: the sample clock never starts, and the
# restart after the release never ends
LEG_POWER_UP_HANG := restart not ended [0-9.]* us after APPLY: STATUS 0002, CONTROL 0001,
LEG_POWER_UP_HANG += 0 sample clock edges, hr_on 0, lr_on 1, 0 words taken, 0 beats$$

# $(call leg_power_up_rtl,run folder,top,scenario)
leg_power_up_rtl = $(call own_run,$(LEG_POWER_UP_DIR)/$(1),own_simulate,$(LEG_POWER_UP_DIR)/files.f,$(2),+scenario=$(3))

.PHONY: leg-power-up leg-power-up-netlist leg-power-up-bad

# ----------------------------------------------------------------------------
# RTL runs
# ----------------------------------------------------------------------------

# clk_lr stopped from power-up with its leg on, in both builds, then every
# clock stopped through the reset with both legs on
leg-power-up: $(OWN_SRAMS)
	$(call own_list,$(LEG_POWER_UP_DIR)/files.f,$(OWN_SOURCES),tests/own/leg_power_up.f)
	$(call leg_power_up_rtl,lr-stopped,leg_power_up_tb,lr_stopped)
	$(call leg_power_up_rtl,lr-stopped-lanes1,leg_power_up_lanes1_tb,lr_stopped)
	$(call leg_power_up_rtl,late-clocks,leg_power_up_tb,late_clocks)

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------

# The netlist is taken as it stands and never rebuilt here
leg-power-up-netlist: $(OWN_SRAMS)
	@test -f $(LEG_POWER_UP_NETLIST) || { echo "no netlist $(LEG_POWER_UP_NETLIST)"; exit 1; }
	@mkdir -p $(LEG_POWER_UP_NET_DIR)
	@python3 tests/own/netlist_probes.py $(LEG_POWER_UP_NETLIST) --output $(LEG_POWER_UP_NET_DIR)/probes.svh
	$(call own_list,$(LEG_POWER_UP_NET_DIR)/files.f,$(LEG_POWER_UP_NET_DIR)/probes.svh $(LEG_POWER_UP_NETLIST),\
	  tests/own/leg_power_up.f)
	$(call own_run,$(LEG_POWER_UP_NET_DIR),own_simulate_netlist,$(LEG_POWER_UP_NET_DIR)/files.f,leg_power_up_tb,\
	  +scenario=lr_stopped)

# ----------------------------------------------------------------------------
# Bad case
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
