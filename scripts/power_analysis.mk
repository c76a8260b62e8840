# ============================================================================
# power_analysis.mk
# Power breakdown of a signed-off layout
# ============================================================================

# A sign-off output folder and the routed netlist that it judged. The
# defaults are the revision 1.2 run and layout of make signoff.
POWER_RUN     ?= $(SIGNOFF_DIR)/demod_eco2
POWER_NETLIST ?= $(BUILD)/eco2/flow/final.v
POWER_DIR     ?= $(BUILD)/power

POWER_ARGS = --limits signoff/demod.limits.toml --activity $(POWER_RUN)/activity/activity.tcl \
  --netlist $(POWER_NETLIST) --report $(POWER_RUN)/report.json

.PHONY: power-analysis power-analysis-bad

power-analysis:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_analysis.py $(POWER_ARGS) --power $(POWER_RUN)/power --output $(POWER_DIR)/analysis.rst

# A power table that lost the P memories no longer adds up to the sign-off
# figure, and the analysis must stop on it
power-analysis-bad:
	@mkdir -p $(POWER_DIR)/bad
	grep -v '^u_phase_unit\.g_bank' $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	cp $(POWER_RUN)/power/clocks.log $(POWER_DIR)/bad/
	@if python3 scripts/power_analysis.py $(POWER_ARGS) --power $(POWER_DIR)/bad \
	    --output $(POWER_DIR)/bad/analysis.rst > $(POWER_DIR)/bad/log.txt 2>&1; then \
	  echo "power-analysis-bad: the analysis passed a table without the P memories"; exit 1; fi
	@grep -q 'group macro adds to' $(POWER_DIR)/bad/log.txt || \
	  { echo "power-analysis-bad: failed for another reason"; cat $(POWER_DIR)/bad/log.txt; exit 1; }
	@cat $(POWER_DIR)/bad/log.txt
	@echo "power-analysis-bad: failed as expected"

# ----------------------------------------------------------------------------
# Two layouts side by side
# ----------------------------------------------------------------------------

# The defaults are the revision 1.2 and 2.0 runs of make signoff
POWER_BEFORE       ?= $(SIGNOFF_DIR)/demod_eco2
POWER_AFTER        ?= $(SIGNOFF_DIR)/demod_rev2
POWER_BEFORE_LABEL ?= 1.2
POWER_AFTER_LABEL  ?= 2.0

.PHONY: power-compare power-compare-bad

power-compare:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_compare.py --limits signoff/demod.limits.toml --before $(POWER_BEFORE) --after $(POWER_AFTER) \
	  --before-label $(POWER_BEFORE_LABEL) --after-label $(POWER_AFTER_LABEL) --output $(POWER_DIR)/compare.rst

# A copy of the run after whose power table lost the FIFO entries no longer
# adds up to its sign-off figures, and the comparison must stop on it
power-compare-bad:
	@rm -rf $(POWER_DIR)/compare_bad && mkdir -p $(POWER_DIR)/compare_bad/power
	grep -v '^u_stream_fifo\.' $(POWER_AFTER)/power/instances.tsv > $(POWER_DIR)/compare_bad/power/instances.tsv
	cp $(POWER_AFTER)/power/clocks.log $(POWER_DIR)/compare_bad/power/
	cp $(POWER_AFTER)/report.json $(POWER_DIR)/compare_bad/
	@if python3 scripts/power_compare.py --limits signoff/demod.limits.toml --before $(POWER_BEFORE) \
	    --after $(POWER_DIR)/compare_bad --before-label $(POWER_BEFORE_LABEL) --after-label bad \
	    --output $(POWER_DIR)/compare_bad/compare.rst > $(POWER_DIR)/compare_bad/log.txt 2>&1; then \
	  echo "power-compare-bad: the comparison passed a table without the FIFO"; exit 1; fi
	@grep -q 'adds to' $(POWER_DIR)/compare_bad/log.txt || \
	  { echo "power-compare-bad: failed for another reason"; cat $(POWER_DIR)/compare_bad/log.txt; exit 1; }
	@cat $(POWER_DIR)/compare_bad/log.txt
	@echo "power-compare-bad: failed as expected"

# ----------------------------------------------------------------------------
# Estimate at the tree stage
# ----------------------------------------------------------------------------

# Workload power of a layout whose clock tree is built, before routing, on
# placement estimates or on PLACE_POWER_SPEF. The default is the revision
# 2.0 layout under the activity of its sign-off run.
PLACE_POWER_ODB      ?= $(BUILD)/rev2/flow/cts.odb
PLACE_POWER_ACTIVITY ?= $(SIGNOFF_DIR)/demod_rev2/activity/activity.tcl
PLACE_POWER_SPEF     ?=
PLACE_POWER_LOG      ?= $(BUILD)/power/place_power.log

.PHONY: place-power

place-power:
	@mkdir -p $(dir $(PLACE_POWER_LOG))
	@POWER_ODB=$(PLACE_POWER_ODB) POWER_ACTIVITY=$(PLACE_POWER_ACTIVITY) POWER_SPEF=$(PLACE_POWER_SPEF) \
	  FLOW_VIEWS=$(FLOW_VIEWS) $(PNR) $(PNR_BATCH) scripts/placement_power.tcl > $(PLACE_POWER_LOG) 2>&1; \
	status=$$?; \
	grep '^PLACEPOWER' $(PLACE_POWER_LOG) || tail -20 $(PLACE_POWER_LOG); \
	if [ $$status -eq 0 ] && ! grep -q '^PLACEPOWER total' $(PLACE_POWER_LOG); then \
	  echo "place-power: no total in $(PLACE_POWER_LOG)"; exit 1; fi; \
	exit $$status
