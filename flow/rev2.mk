# ============================================================================
# rev2.mk
# Revision 2.0 layout, own checks and sign-off
# ============================================================================

# Include after eco/rev2.mk, whose copy of the sources and synthesis this
# lays out.

REV2_BUILD    ?= $(BUILD)/rev2
REV2_FLOW     := $(REV2_BUILD)/flow
REV2_CONFIG   := signoff/demod_rev2.toml
# Closure settings may be layered over the 2.0 ones, each file over those
# before it
REV2_SETTINGS ?= flow/rev2_settings.tcl

# The release views serve every layout, as the sign-off configurations name
# them
REV2_FLOW_ARGS = FLOW_BUILD=$(REV2_FLOW) FLOW_VIEWS=$(BUILD)/flow/views FLOW_NETLIST=$(REV2_BUILD)/synth/demod.v \
                 FLOW_REVISION_SETTINGS="$(REV2_SETTINGS)"

.PHONY: rev2-place rev2-cts rev2-global-route rev2-layout rev2-gds rev2-image rev2-boundary-check \
        rev2-own-checks rev2-signoff rev2-early-checks rev2-placed-equiv rev2-check-floorplan

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage of the release flow, on the 2.0 netlist and settings
rev2-place rev2-cts rev2-global-route rev2-layout rev2-gds: rev2-synth
	@$(MAKE) --no-print-directory $(patsubst rev2-%,%,$(subst rev2-layout,rev2-final,$(subst rev2-global-route,rev2-global_route,$@))) \
	  $(REV2_FLOW_ARGS) THREADS=$(THREADS)

rev2-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_LAYOUT=$(REV2_FLOW)

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

rev2-check-floorplan: rev2-place
	@$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(REV2_FLOW_ARGS)

rev2-early-checks: rev2-place rev2-source
	$(SIGNOFF) run $(REV2_CONFIG) --early $(REV2_FLOW)/place.def -j $(THREADS) --out $(SIGNOFF_DIR)/rev2_early

# Arrival budget of each gated group, on the placed tree (global_route) or
# the routed layout (final)
GROUPS_STAGE ?= global_route

.PHONY: rev2-gated-groups
rev2-gated-groups:
	@mkdir -p $(REV2_FLOW)/reports
	@GROUPS_STAGE=$(GROUPS_STAGE) $(REV2_FLOW_ARGS) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) $(PNR_BATCH) scripts/gated_groups.tcl > $(REV2_FLOW)/reports/gated_groups_$(GROUPS_STAGE).log 2>&1; \
	status=$$?; grep '^GATED' $(REV2_FLOW)/reports/gated_groups_$(GROUPS_STAGE).log || \
	  tail -20 $(REV2_FLOW)/reports/gated_groups_$(GROUPS_STAGE).log; exit $$status

rev2-placed-equiv: rev2-place rev2-source
	@$(MAKE) --no-print-directory equiv NETLIST=$(REV2_FLOW)/place.v RTL_LIST=$(REV2_SOURCE)/rtl/files.f \
	  SYNTH_DIR=$(REV2_SYNTH) EQUIV_DIR=$(REV2_BUILD)/equiv_place THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Own checks on the 2.0 layout
# ----------------------------------------------------------------------------

rev2-boundary-check: $(REV2_FLOW)/final.def
	@mkdir -p $(REV2_BUILD)/boundary
	$(BOUNDARY_CHECK) --def $< --report $(REV2_BUILD)/boundary/final.txt
	@tail -2 $(REV2_BUILD)/boundary/final.txt

REV2_OWN_DIR  := $(REV2_BUILD)/own
REV2_OWN_ARGS := FLOW_BUILD=$(REV2_FLOW) FLOW_VIEWS=$(BUILD)/flow/views DEF=$(REV2_FLOW)/final.def \
                 FLOW_NETLIST=$(REV2_BUILD)/synth/demod.v FLOW_REVISION_SETTINGS="$(REV2_SETTINGS)" \
                 OWN_DIR=$(REV2_OWN_DIR) OWN_RTL=$(REV2_SOURCE)/rtl/files.f \
                 NETLIST=$(REV2_FLOW)/final.v FOUR_STATE_NETLIST=$(REV2_FLOW)/final.v \
                 CLOCK_TREE_DIR=$(REV2_BUILD)/clock_tree TIMED_REPORT=$(REV2_BUILD)/clock_tree/report.log \
                 TIMED_LAYOUT=$(REV2_FLOW)/final.odb TIMED_NETLIST=$(REV2_FLOW)/final.v TIMED_SDF_DIR=$(REV2_BUILD)/sdf \
                 ECO_CHECK_LAYOUT=$(REV2_FLOW)/final.def
REV2_OWN_CHECKS := rev2-boundary-check eco-check-floorplan eco-check-floorplan-bad \
                   clock-tree-report clock-tree-report-bad scan-shift scan-shift-bad scan-capture-bad \
                   four-state four-state-netlist clock-switch clock-switch-netlist clock-switch-netlist-bad
REV2_OWN_SUMMARY := $(REV2_OWN_DIR)/summary.txt

# Each check runs to its verdict even where an earlier one failed
rev2-own-checks: $(REV2_FLOW)/final.def $(REV2_FLOW)/final.v rev2-source
	@mkdir -p $(REV2_OWN_DIR)
	@: > $(REV2_OWN_SUMMARY)
	@failed=0; \
	for check in $(REV2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(REV2_OWN_ARGS) THREADS=$(THREADS) > $(REV2_OWN_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$check $$verdict" | tee -a $(REV2_OWN_SUMMARY); \
	  tail -4 $(REV2_OWN_DIR)/$$check.log | sed 's/^/  /'; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(REV2_OWN_SUMMARY); \
	$(MAKE) --no-print-directory rev2-own-verdict

# Judged against the pending list (scripts/own_verdict.mk)
#   own check             pending row
REV2_OWN_PENDING := clock-tree-report:rev2_clock_tree clock-switch:rev2_clock_switch \
                    clock-switch-netlist:rev2_clock_switch clock-switch-netlist-bad:rev2_clock_switch

rev2-own-verdict:
	$(call own_verdict,$(REV2_OWN_SUMMARY),$(REV2_OWN_CHECKS),$(REV2_OWN_PENDING))

.PHONY: rev2-own-verdict

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# From the sources: the 2.0 layout, then its sign-off run and the own
# checks side by side. Revision 2.0 is not released, so its run never takes
# --release, under which its pending rows would count as failures.
REV2_SIGNOFF_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS))

rev2-signoff: rev2-gds
	@mkdir -p $(SIGNOFF_DIR) $(REV2_OWN_DIR)
	@$(MAKE) --no-print-directory rev2-own-checks THREADS=$(THREADS) > $(REV2_OWN_DIR)/all.log 2>&1 & own=$$!; \
	status=0; \
	$(SIGNOFF) run $(REV2_CONFIG) -j $(THREADS) $(REV2_SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod_rev2 || status=1; \
	wait $$own || status=1; \
	cat $(REV2_OWN_DIR)/all.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------

# Revision 1.2 against 2.0, both from make signoff: the margins of the two
# sign-off runs and own checks, with the paths through the enables of the
# new gates, and the power by group, P memory and unit
REV2_MARGINS_ARGS = MARGINS_BEFORE=$(SIGNOFF_DIR)/demod_eco2 MARGINS_AFTER=$(SIGNOFF_DIR)/demod_rev2 \
                     MARGINS_BEFORE_LABEL=1.2 MARGINS_AFTER_LABEL=2.0 \
                     MARGINS_BEFORE_OWN=$(ECO2_OWN_DIR) MARGINS_AFTER_OWN=$(REV2_OWN_DIR) \
                     MARGINS_NETS=tests/rev2/margin_nets.txt MARGINS_DIR=$(REV2_BUILD)/margins

.PHONY: rev2-margins
rev2-margins:
	@$(MAKE) --no-print-directory margins-table margins-table-bad $(REV2_MARGINS_ARGS) THREADS=$(THREADS)
	@$(MAKE) --no-print-directory power-compare power-compare-bad POWER_DIR=$(REV2_BUILD)/margins/power
