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

.PHONY: clock-tree-report clock-tree-report-bad trunk-budget clock-path-arcs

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

# ----------------------------------------------------------------------------
# Clock path arcs
# ----------------------------------------------------------------------------

# Arc by arc at the slow corner, to the converter port register that the
# clock reaches last in ARCS_MODE
ARCS_SPEF ?= $(TRUNK_SPEF)
ARCS_MODE ?= hr
ARCS_LOG  ?= $(CLOCK_TREE_DIR)/arcs_$(ARCS_MODE).log

clock-path-arcs:
	@mkdir -p $(dir $(ARCS_LOG))
	@FLOW_VIEWS=$(FLOW_VIEWS) ARCS_DEF=$(DEF) ARCS_SPEF=$(ARCS_SPEF) ARCS_MODE=$(ARCS_MODE) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/clock_path_arcs.tcl > $(ARCS_LOG) 2>&1; \
	status=$$?; grep '^ARCS' $(ARCS_LOG) || tail -20 $(ARCS_LOG); exit $$status

# ----------------------------------------------------------------------------
# Figures for the hand-off
# ----------------------------------------------------------------------------

# One session for each corner, on the parasitics given for that corner or
# extracted from the routed wires
SPEF_TYPICAL ?=
TREE_DIR     := $(BUILD)/tree_figures
TREE_SCRIPT  := scripts/tree_figures.tcl
TREE_OUTPUT  ?= $(TREE_DIR)
TREE_LAYOUT  ?= layout $(DEF)
TREE_DEFECT  ?=
TREE_CORNERS := slow fast typical
TREE_TABLE   := $(TREE_OUTPUT)/tree_figures.rst $(TREE_OUTPUT)/tree_figures.csv

tree_spef = $(SPEF_$(patsubst slow,SLOW,$(patsubst fast,FAST,$(patsubst typical,TYPICAL,$(1)))))

.PHONY: tree-figures tree-figures-bad

$(foreach corner,$(TREE_CORNERS),$(TREE_DIR)/$(corner).csv): $(TREE_DIR)/%.csv: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(TREE_TABLE)
	@test -z "$(SPEF_SLOW)$(SPEF_FAST)$(SPEF_TYPICAL)" || test -n "$(SPEF_SLOW)" -a -n "$(SPEF_FAST)" -a -n "$(SPEF_TYPICAL)" || \
	  { echo "tree-figures: SPEF_SLOW, SPEF_FAST and SPEF_TYPICAL must be given together"; exit 1; }
	@FLOW_VIEWS=$(FLOW_VIEWS) TREE_DEF=$(DEF) TREE_CORNER=$* TREE_SPEF=$(call tree_spef,$*) \
	  TREE_DIR=$(@D) TREE_DEFECT=$(TREE_DEFECT) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit $(TREE_SCRIPT) > $(@D)/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(TREEFIGURES \S+ +\S+ +\S+ +\S+ +none( |$$)|TREEFIGURES (PASS|FAIL)$$|clock tree:|defect:|\[ERROR)' $(@D)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q '^TREEFIGURES PASS$$' $(@D)/$*.log || [ ! -s $@ ]; then \
	  grep -Eq '^TREEFIGURES (PASS|FAIL)$$' $(@D)/$*.log || tail -20 $(@D)/$*.log; \
	  rm -f $@; exit 1; fi

tree-figures: $(foreach corner,$(TREE_CORNERS),$(TREE_DIR)/$(corner).csv)
	@mkdir -p $(TREE_OUTPUT)
	@python3 scripts/tree_figures_table.py $(foreach corner,$(TREE_CORNERS),--$(corner) $(TREE_DIR)/$(corner).csv) \
	  --layout "$(TREE_LAYOUT)" --rst $(TREE_OUTPUT)/tree_figures.rst --csv $(TREE_OUTPUT)/tree_figures.csv

# The defects of the clock tree report cut an SRAM clock pin and strip two
# nets of their wires, so no insertion delay can be measured and the
# figures must fail without a table. The table must also refuse the rows
# of the R05 run with an unmeasured figure, a blank count, a dash for a
# sample clock figure and a missing row planted in them.
TREE_BAD := tests/cases/tree_figures_bad

tree-figures-bad:
	@mkdir -p $(TREE_DIR)/bad
	@rm -f $(TREE_DIR)/bad/*.csv $(TREE_DIR)/bad/*.log $(TREE_DIR)/bad/tree_figures.rst
	@if $(MAKE) --no-print-directory tree-figures TREE_DIR=$(TREE_DIR)/bad TREE_OUTPUT=$(TREE_DIR)/bad \
	    TREE_DEFECT=$(CLOCK_TREE_BAD)/defect.tcl SPEF_SLOW= SPEF_FAST= SPEF_TYPICAL= > $(TREE_DIR)/bad/make.log 2>&1; then \
	  echo "tree-figures-bad: the figures passed a broken tree"; exit 1; fi
	@grep -q '^TREEFIGURES FAIL$$' $(TREE_DIR)/bad/slow.log || \
	  { echo "tree-figures-bad: the figures ended without a verdict"; tail -20 $(TREE_DIR)/bad/make.log; exit 1; }
	@grep -h '^defect:' $(TREE_DIR)/bad/slow.log
	@for figure in insertion_min insertion_max; do \
	  grep -Eq "^TREEFIGURES hr +clk_hr +slow +$$figure +none" $(TREE_DIR)/bad/slow.log || \
	    { echo "tree-figures-bad: $$figure not refused"; exit 1; }; done
	@grep -q 'clock nets without parasitics' $(TREE_DIR)/bad/slow.log || \
	  { echo "tree-figures-bad: the stripped nets were not found"; exit 1; }
	@test ! -e $(TREE_DIR)/bad/tree_figures.rst || { echo "tree-figures-bad: a table was written"; exit 1; }
	@if python3 scripts/tree_figures_table.py --slow $(TREE_BAD)/slow.csv --fast $(TREE_BAD)/fast.csv \
	    --layout "bad rows" --rst $(TREE_DIR)/bad/tree_figures.rst --csv $(TREE_DIR)/bad/tree_figures.csv \
	    > $(TREE_DIR)/bad/table.log 2>&1; then \
	  echo "tree-figures-bad: the table took rows with planted faults"; exit 1; fi
	@cat $(TREE_DIR)/bad/table.log
	@for fault in "hr clk_hr slow insertion_max not measured" "hr clk_sys fast buffers not measured" \
	    "lr clk_lr slow port_latency given as not applicable" "shift clk_ring fast has no row"; do \
	  grep -q "$$fault" $(TREE_DIR)/bad/table.log || { echo "tree-figures-bad: $$fault not found"; exit 1; }; done
	@test ! -e $(TREE_DIR)/bad/tree_figures.rst || { echo "tree-figures-bad: a table was written"; exit 1; }
	@echo "tree-figures-bad: failed as expected"
