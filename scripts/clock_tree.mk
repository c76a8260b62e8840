# ============================================================================
# clock_tree.mk
# Clock tree report of a layout
# ============================================================================

BUILD      ?= build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_VIEWS ?= $(FLOW_BUILD)/views
OPENROAD   ?= openroad
THREADS    ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A routed layout is extracted at both corners unless SPEF_SLOW and SPEF_FAST
# are given. PARASITICS=placement estimates the wires of a tree that is not
# yet routed.
DEF        ?= $(FLOW_BUILD)/final.def
SPEF_SLOW  ?=
SPEF_FAST  ?=
PARASITICS ?= extract

CLOCK_TREE_DIR    := $(BUILD)/clock_tree
CLOCK_TREE_SCRIPT := scripts/clock_tree_report.tcl
CLOCK_TREE_BAD    := tests/cases/clock_tree_bad

CLOCK_TREE_ENV = FLOW_VIEWS=$(FLOW_VIEWS) CLOCK_DEF=$(DEF) CLOCK_PARASITICS=$(PARASITICS) \
                 CLOCK_SPEF_SLOW=$(SPEF_SLOW) CLOCK_SPEF_FAST=$(SPEF_FAST)
CLOCK_TREE_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit $(CLOCK_TREE_SCRIPT)

.PHONY: clock-tree-report clock-tree-report-bad trunk-budget

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

clock-tree-report:
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(CLOCK_TREE_ENV) CLOCK_DIR=$(CLOCK_TREE_DIR) $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/report.log 2>&1; \
	status=$$?; \
	grep -E '^(CLOCKTREE|clock tree:|\[ERROR)' $(CLOCK_TREE_DIR)/report.log; \
	grep -Eq '^CLOCKTREE (PASS|FAIL)$$' $(CLOCK_TREE_DIR)/report.log || tail -20 $(CLOCK_TREE_DIR)/report.log; \
	exit $$status

# The defects must be reported and must fail the report
clock-tree-report-bad:
	@mkdir -p $(CLOCK_TREE_DIR)/bad
	@if $(CLOCK_TREE_ENV) CLOCK_DIR=$(CLOCK_TREE_DIR)/bad CLOCK_DEFECT=$(CLOCK_TREE_BAD)/defect.tcl \
	    $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/bad/report.log 2>&1; then \
	  echo "clock-tree-report-bad: the report passed a broken tree"; exit 1; fi
	@grep -q '^CLOCKTREE FAIL$$' $(CLOCK_TREE_DIR)/bad/report.log || \
	  { echo "clock-tree-report-bad: the report ended without a verdict"; tail -20 $(CLOCK_TREE_DIR)/bad/report.log; exit 1; }
	@grep '^defect:' $(CLOCK_TREE_DIR)/bad/report.log
	@for figure in $$(cat $(CLOCK_TREE_BAD)/expected.txt); do \
	  grep -Eq "^CLOCKTREE .* $$figure .* FAIL$$" $(CLOCK_TREE_DIR)/bad/report.log || \
	    { echo "clock-tree-report-bad: $$figure not failed"; exit 1; }; done
	@echo "clock-tree-report-bad: failed as expected"

# ----------------------------------------------------------------------------
# Trunk budget
# ----------------------------------------------------------------------------

# Stage by stage at the slow corner in mode hr, on the parasitics that the
# report above extracted, or on SPEF_SLOW
TRUNK_SPEF = $(or $(SPEF_SLOW),$(CLOCK_TREE_DIR)/slow.spef)

trunk-budget:
	@test -f $(TRUNK_SPEF) || { echo "trunk-budget: no parasitics $(TRUNK_SPEF)"; exit 1; }
	@FLOW_VIEWS=$(FLOW_VIEWS) TRUNK_DEF=$(DEF) TRUNK_SPEF=$(TRUNK_SPEF) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/trunk_budget.tcl > $(CLOCK_TREE_DIR)/trunk.log 2>&1; \
	status=$$?; grep '^TRUNK' $(CLOCK_TREE_DIR)/trunk.log || tail -20 $(CLOCK_TREE_DIR)/trunk.log; exit $$status
