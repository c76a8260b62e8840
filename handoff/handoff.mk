# ============================================================================
# handoff.mk
# Hand-off views of each release of demod
# ============================================================================

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

# The newest signed-off release is the default; revision 2.0, not signed
# off yet, is built with RELEASE=2.0. Each release is built from its own
# layout and compared with its own sign-off run. Release 1.2.1 re-issues
# the views of the 1.2 layout.
RELEASE ?= 1.2.1

#   release                layout
release_layout_1.0    := $(BUILD)/flow
release_layout_1.1    := $(BUILD)/eco1/flow
release_layout_1.2    := $(BUILD)/eco2/flow
release_layout_1.2.1  := $(BUILD)/eco2/flow
release_layout_2.0    := $(BUILD)/rev2/flow

#   release                sign-off configuration and run
release_signoff_1.0   := demod
release_signoff_1.1   := demod_eco1
release_signoff_1.2   := demod_eco2
release_signoff_1.2.1 := demod_eco2
release_signoff_2.0   := demod_rev2

# From 1.2 the layout keeps its wires clear of the die edge, and the
# abstract's obstructions show the band
release_clearance_1.2   := 1
release_clearance_1.2.1 := 1
release_clearance_2.0   := 1

ifeq ($(release_layout_$(RELEASE)),)
$(error RELEASE=$(RELEASE) is none of 1.0, 1.1, 1.2, 1.2.1 and 2.0)
endif

HANDOFF_LAYOUT  := $(release_layout_$(RELEASE))
HANDOFF_CONFIG  := signoff/$(release_signoff_$(RELEASE)).toml
HANDOFF_SIGNOFF := $(BUILD)/signoff/$(release_signoff_$(RELEASE))
HANDOFF_DIR     := $(BUILD)/handoff/$(RELEASE)
HANDOFF_WORK    := $(BUILD)/handoff_work/$(RELEASE)
HANDOFF_MODES   := hr lr shift
HANDOFF_CORNERS := slow fast typical

HANDOFF_LIBS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/demod_$(mode)_$(corner).lib))
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/demod_$(corner).spef)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/demod_$(mode).sdc)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/demod_without_fill.v $(HANDOFF_DIR)/demod_with_fill_power.v
HANDOFF_VIEWS    := $(HANDOFF_DIR)/demod.gds $(HANDOFF_DIR)/demod.lef $(HANDOFF_NETLISTS) \
                    $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-compare handoff-check-bad
.PRECIOUS: $(HANDOFF_WORK)/session_%.done $(HANDOFF_DIR)/demod_%.spef

# ----------------------------------------------------------------------------
# Layout of the release
# ----------------------------------------------------------------------------

# The views read the layout through its final files alone, by content.
# Through the rules of those files, a stage stamp that differs (the thread
# count is part of the synthesis stamp) would rebuild the whole layout.
HANDOFF_LAYOUT_FILES := $(addprefix $(HANDOFF_LAYOUT)/final.,odb def v gds)

$(HANDOFF_WORK)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT_FILES); do test -f $$file || \
	  { echo "handoff: $$file is missing, so the layout of release $(RELEASE) must be built first"; exit 1; }; done
	@sha256sum $(HANDOFF_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: layout of release $(RELEASE) read anew"; fi

HANDOFF_SETTINGS := $(HANDOFF_WORK)/layout.sha256 $(MODE_SDCS) $(wildcard $(FLOW_SDC_DIR)*.tcl) $(SRAM_VIEWS) $(CELL_VIEW) \
                    $(addprefix $(FLOW_DIR)/,settings.tcl backend_settings.tcl lib.tcl backend_lib.tcl)
HANDOFF_ENV      := $(if $(release_clearance_$(RELEASE)),HANDOFF_CLEARANCE=1) \
                    FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
                    HANDOFF_LAYOUT=$(HANDOFF_LAYOUT)/final.odb HANDOFF_MODELS=$(HANDOFF_WORK)/models

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted with the rules, corner pairing and cut resistances of sign-off,
# one corner a session
$(HANDOFF_DIR)/demod_%.spef: $(HANDOFF_WORK)/layout.sha256 scripts/handoff_extract.tcl $(SRAM_VIEWS) $(CELL_VIEW) \
                             $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/backend_settings.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@FLOW_VIEWS=$(FLOW_VIEWS) HANDOFF_CORNER=$* HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SPEF=$@ \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/handoff_extract.tcl > $(HANDOFF_WORK)/logs/extract_$*.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(HANDOFF_WORK)/logs/extract_$*.log | tail -20; rm -f $@; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_WORK)/logs/extract_$*.log

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each corner's timing views come from a session of their own, so that no
# view takes another corner's delays. The typical session also writes the
# abstract and both netlists.
$(HANDOFF_WORK)/session_%.done: $(HANDOFF_DIR)/demod_%.spef $(HANDOFF_SETTINGS) $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(@D)/logs
	@$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR) $(PNR_BATCH) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_WORK)/logs/session_$*.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(HANDOFF_WORK)/logs/session_$*.log | tail -20; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_WORK)/logs/session_$*.log
	@touch $@

# Views of the typical session. The recipe makes make read their dates again.
$(HANDOFF_DIR)/demod.lef $(HANDOFF_NETLISTS): $(HANDOFF_WORK)/session_typical.done
	@test -f $@

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The timer writes a model of each mode and corner at every pair of data and
# clock transitions of handoff/table_points.txt, on the block netlist and the
# hand-off parasitics, and the models are merged into one view with tables.
# The reset pins' checks become recovery and removal. The same views with
# the reset checks as written are kept apart for the compare's bad case.
HANDOFF_TABLES := scripts/handoff_tables.py scripts/handoff_points.tcl scripts/liberty_tables.py \
                  handoff/table_points.txt
HANDOFF_WRITER_RESETS := $(HANDOFF_WORK)/writer_resets
HANDOFF_SINGLE_POINT  := $(HANDOFF_WORK)/single_point

$(HANDOFF_WORK)/tables.done: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/session_$(corner).done) \
                             $(HANDOFF_SPEFS) $(HANDOFF_DIR)/demod_without_fill.v $(HANDOFF_TABLES) $(MODE_SDCS) \
                             $(wildcard $(FLOW_SDC_DIR)*.tcl) $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/logs
	@python3 scripts/handoff_tables.py --sta $(STA) --kit $(KIT_REF) --views $(FLOW_VIEWS) --constraints $(FLOW_SDC_DIR) \
	  --netlist $(HANDOFF_DIR)/demod_without_fill.v --spef-dir $(HANDOFF_DIR) --base-dir $(HANDOFF_WORK)/models \
	  --points handoff/table_points.txt --work $(HANDOFF_WORK)/points --output $(HANDOFF_DIR) \
	  --bad $(HANDOFF_WRITER_RESETS) --single $(HANDOFF_SINGLE_POINT) --threads $(THREADS) > $(HANDOFF_WORK)/logs/tables.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/logs/tables.log; exit 1; }
	@cat $(HANDOFF_WORK)/logs/tables.log
	@touch $@

$(HANDOFF_LIBS): $(HANDOFF_WORK)/tables.done
	@test -f $@

# The constraints of each mode, resolved on the slow and fast parasitics
$(HANDOFF_DIR)/demod_%.sdc: $(HANDOFF_SETTINGS) $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_DIR)/demod_slow.spef \
                            $(HANDOFF_DIR)/demod_fast.spef
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(HANDOFF_ENV) HANDOFF_MODE=$* $(PNR) $(PNR_BATCH) $(FLOW_DIR)/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$*.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(HANDOFF_WORK)/logs/sdc_$*.log | tail -20; rm -f $@; exit 1; }
	@grep -h '^handoff:' $(HANDOFF_WORK)/logs/sdc_$*.log

# The layout stream that sign-off judged, byte for byte
$(HANDOFF_DIR)/demod.gds: $(HANDOFF_WORK)/layout.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.gds $@

# ----------------------------------------------------------------------------
# Clock-tree figures
# ----------------------------------------------------------------------------

HANDOFF_RUN ?= hand-off of release $(RELEASE), commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

$(HANDOFF_DIR)/tree_figures.rst: $(HANDOFF_SPEFS) $(HANDOFF_WORK)/layout.sha256 $(MODE_SDCS) \
                                 scripts/tree_figures.tcl scripts/clock_tree_lib.tcl scripts/tree_figures_table.py
	@$(MAKE) --no-print-directory tree-figures DEF=$(HANDOFF_LAYOUT)/final.def TREE_DIR=$(HANDOFF_WORK)/tree_figures \
	  SPEF_SLOW=$(HANDOFF_DIR)/demod_slow.spef SPEF_FAST=$(HANDOFF_DIR)/demod_fast.spef \
	  SPEF_TYPICAL=$(HANDOFF_DIR)/demod_typical.spef TREE_OUTPUT=$(HANDOFF_DIR) TREE_LAYOUT="$(HANDOFF_RUN)"

# Against the clock figures of the release's sign-off run, within 5 ps
$(HANDOFF_DIR)/tree_compare.rst: $(HANDOFF_DIR)/tree_figures.rst scripts/tree_figures_compare.py
	python3 scripts/tree_figures_compare.py --handoff $(HANDOFF_DIR)/tree_figures.csv --signoff $(HANDOFF_SIGNOFF) \
	  --run "$(HANDOFF_RUN)" --rst $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Read checks
# ----------------------------------------------------------------------------

# Each view is read once by the tool that the chip team would use. The
# record is kept in the work folder whatever the verdict, and copied to
# the hand-off folder only when every read passed.
HANDOFF_CHECKS := scripts/handoff_checks.py scripts/liberty_arcs.py scripts/gds_read.py \
                  $(wildcard scripts/handoff_*.tcl)
HANDOFF_CHECK_ARGS = --sta $(STA) --openroad $(OPENROAD) --pnr $(PNR) --python-exe $(PYTHON_EXE) \
                     --threads $(THREADS) --kit $(KIT_REF) --views $(FLOW_VIEWS) --layout-def $(HANDOFF_LAYOUT)/final.def \
                     --constraints $(FLOW_SDC_DIR) --top-ports $(HANDOFF_DIR)/demod_without_fill.v

$(HANDOFF_DIR)/read_checks.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_CONFIG)
	@mkdir -p $(HANDOFF_WORK)/checks
	@python3 scripts/liberty_arcs.py $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_DIR)/demod_$(mode)_slow.lib) \
	  > $(HANDOFF_WORK)/checks/mode_arcs.txt
	@grep -h ' / ' $(HANDOFF_WORK)/checks/mode_arcs.txt
	python3 scripts/handoff_checks.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_WORK)/checks \
	  --output $(HANDOFF_WORK)/checks/read_checks.txt --release $(RELEASE) \
	  --gds $(HANDOFF_DIR)/demod.gds --signoff-config $(HANDOFF_CONFIG) --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  --lef $(HANDOFF_DIR)/demod.lef \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--liberty $(mode),$(corner),$(HANDOFF_DIR)/demod_$(mode)_$(corner).lib)) \
	  --netlist without_fill,$(HANDOFF_DIR)/demod_without_fill.v --netlist with_fill_power,$(HANDOFF_DIR)/demod_with_fill_power.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner),$(HANDOFF_DIR)/demod_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode),$(HANDOFF_DIR)/demod_$(mode).sdc)
	cp $(HANDOFF_WORK)/checks/read_checks.txt $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/read_checks.txt $(HANDOFF_DIR)/tree_compare.rst
	@ls -l $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Timing views against flat timing
# ----------------------------------------------------------------------------

# Each interface and reset pin is timed at a test top with the budgets of
# the specification, once through the timing view and once through the
# block's netlist on the same parasitics, at five points: the four pairs of
# the ends of the table points, data (or load) and clock taken apart, and a
# buf_4 on every pin. The view may lie at most 1 ps above flat slack, and
# at most 20 ps below it (10 ps on a reset pin). A row outside that fails
# unless it is listed with its cause in the accepted gaps.
HANDOFF_GAPS    := handoff/accepted_gaps.txt
HANDOFF_COMPARE := scripts/handoff_compare.py scripts/handoff_compare.tcl scripts/handoff_tables.py \
                   handoff/test_top.tcl handoff/table_points.txt
HANDOFF_COMPARE_ARGS = --sta $(STA) --kit $(KIT_REF) --views $(FLOW_VIEWS) --constraints $(FLOW_SDC_DIR) \
                       --handoff $(HANDOFF_DIR) --gaps $(HANDOFF_GAPS) --threads $(THREADS)

$(HANDOFF_DIR)/timing_compare.rst: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLISTS) $(HANDOFF_GAPS) \
                                   $(HANDOFF_COMPARE) $(MODE_SDCS) $(wildcard $(FLOW_SDC_DIR)*.tcl)
	@mkdir -p $(HANDOFF_WORK)/compare
	python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_ARGS) --work $(HANDOFF_WORK)/compare \
	  --run "$(HANDOFF_RUN)" --rst $@.new
	@mv $@.new $@

handoff-compare: $(HANDOFF_DIR)/timing_compare.rst
	@cat $<

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# A constraints file that sources a file of this machine, an abstract that
# lost a pin and a GDS that is not the signed-off one must fail their reads.
# A tree figure 6 ps off sign-off and a view 2 ps optimistic that is not
# accepted must fail their comparisons. So must three sets of views on the
# flat timing of the release's comparison: the router's own models, the
# timer's models at the single point of no transition, and the table views
# with the reset checks left as setup and hold.
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad/$(RELEASE)

handoff-check-bad: $(HANDOFF_DIR)/demod.lef $(HANDOFF_DIR)/demod_hr.sdc $(HANDOFF_DIR)/demod_hr_typical.lib \
                   $(HANDOFF_DIR)/demod_without_fill.v $(HANDOFF_DIR)/demod.gds $(HANDOFF_DIR)/tree_compare.rst \
                   $(HANDOFF_DIR)/timing_compare.rst
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)
	@sed '/^current_design/i source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/demod_hr.sdc > $(HANDOFF_BAD_DIR)/demod_hr.sdc
	@awk '/^  PIN adc_valid$$/ { skip = 1 } !skip { print } /^  END adc_valid$$/ { skip = 0 }' \
	  $(HANDOFF_DIR)/demod.lef > $(HANDOFF_BAD_DIR)/demod.lef
	@cp $(HANDOFF_DIR)/demod.gds $(HANDOFF_BAD_DIR)/demod.gds
	@printf 'Z' | dd of=$(HANDOFF_BAD_DIR)/demod.gds bs=1 seek=$$(($$(stat -c %s $(HANDOFF_BAD_DIR)/demod.gds) - 8)) \
	  conv=notrunc status=none
	@if python3 scripts/handoff_checks.py $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_BAD_DIR)/work --release $(RELEASE) \
	    --output $(HANDOFF_BAD_DIR)/read_checks.txt --lef $(HANDOFF_BAD_DIR)/demod.lef \
	    --gds $(HANDOFF_BAD_DIR)/demod.gds --signoff-config $(HANDOFF_CONFIG) --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	    --liberty hr,typical,$(HANDOFF_DIR)/demod_hr_typical.lib --sdc hr,$(HANDOFF_BAD_DIR)/demod_hr.sdc \
	    > $(HANDOFF_BAD_DIR)/checks.log 2>&1; then \
	  echo "handoff-check-bad: the read checks passed bad views"; exit 1; fi
	@cat $(HANDOFF_BAD_DIR)/read_checks.txt
	@grep -q '^demod.lef  *FAIL .*adc_valid' $(HANDOFF_BAD_DIR)/read_checks.txt || \
	  { echo "handoff-check-bad: the missing pin was not reported"; exit 1; }
	@grep -q '^demod_hr.sdc  *FAIL .*source' $(HANDOFF_BAD_DIR)/read_checks.txt || \
	  { echo "handoff-check-bad: the sourced file was not reported"; exit 1; }
	@grep -q '^demod.gds  *FAIL .*sha256' $(HANDOFF_BAD_DIR)/read_checks.txt || \
	  { echo "handoff-check-bad: the changed GDS was not reported"; exit 1; }
	@awk -F, 'BEGIN { OFS = "," } NR == 2 { $$5 = sprintf("%.3f", $$5 + 0.006) } { print }' \
	  $(HANDOFF_DIR)/tree_figures.csv > $(HANDOFF_BAD_DIR)/tree_figures.csv
	@if python3 scripts/tree_figures_compare.py --handoff $(HANDOFF_BAD_DIR)/tree_figures.csv --signoff $(HANDOFF_SIGNOFF) \
	    --run "bad case" --rst $(HANDOFF_BAD_DIR)/tree_compare.rst > $(HANDOFF_BAD_DIR)/tree_compare.log 2>&1; then \
	  echo "handoff-check-bad: the tree comparison passed a figure 6 ps off"; exit 1; fi
	@grep 'tree comparison:' $(HANDOFF_BAD_DIR)/tree_compare.log
	@grep -q 'insertion_max .* over 5 ps' $(HANDOFF_BAD_DIR)/tree_compare.log || \
	  { echo "handoff-check-bad: the figure off sign-off was not named"; exit 1; }
	@if python3 scripts/handoff_compare.py --table-only tests/handoff_bad/timing_rows.csv --gaps $(HANDOFF_GAPS) \
	    --run "bad case" --rst $(HANDOFF_BAD_DIR)/timing_compare.rst > $(HANDOFF_BAD_DIR)/timing_compare.log 2>&1; then \
	  echo "handoff-check-bad: the timing comparison passed a view 2 ps optimistic"; exit 1; fi
	@grep 'timing comparison:' $(HANDOFF_BAD_DIR)/timing_compare.log
	@grep -q 'view optimistic by 2.0 ps' $(HANDOFF_BAD_DIR)/timing_compare.log || \
	  { echo "handoff-check-bad: the optimistic row was not named"; exit 1; }
	@$(call handoff_bad_views,router_models,$(HANDOFF_WORK)/models,view optimistic by)
	@$(call handoff_bad_views,single_point,$(HANDOFF_SINGLE_POINT),view optimistic by)
	@$(call handoff_bad_views,writer_resets,$(HANDOFF_WRITER_RESETS),where recovery and removal are due)
	@echo "handoff-check-bad: failed as expected"

# A set of views compared on the flat sessions of the release's comparison,
# which must fail and name the expected fault
# $(call handoff_bad_views,name,views folder,expected text)
define handoff_bad_views
mkdir -p $(HANDOFF_BAD_DIR)/$(1); \
if python3 scripts/handoff_compare.py $(HANDOFF_COMPARE_ARGS) --libraries $(2) --reuse-flat $(HANDOFF_WORK)/compare \
    --work $(HANDOFF_BAD_DIR)/$(1) --run "bad case $(1)" --rst $(HANDOFF_BAD_DIR)/$(1)/timing_compare.rst \
    > $(HANDOFF_BAD_DIR)/$(1)/compare.log 2>&1; then \
  echo "handoff-check-bad: the timing comparison passed the views $(1)"; exit 1; fi; \
grep -c '$(3)' $(HANDOFF_BAD_DIR)/$(1)/compare.log | sed 's/^/handoff-check-bad: $(1): rows with "$(3)": /'; \
grep -m 2 '$(3)' $(HANDOFF_BAD_DIR)/$(1)/compare.log; \
grep -q '$(3)' $(HANDOFF_BAD_DIR)/$(1)/compare.log || \
  { echo "handoff-check-bad: the views $(1) did not fail on: $(3)"; exit 1; }
endef
