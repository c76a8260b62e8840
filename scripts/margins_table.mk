# ============================================================================
# margins_table.mk
# Before and after table of two sign-off runs
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Two sign-off output folders of one layout's revisions, with the own-check
# folders where they exist. The nets default to those the ECO rerouted.
MARGINS_BEFORE       ?= $(SIGNOFF_DIR)/demod
MARGINS_AFTER        ?= $(SIGNOFF_DIR)/demod_$(ECO_NAME)
MARGINS_BEFORE_LABEL ?= before
MARGINS_AFTER_LABEL  ?= after
MARGINS_BEFORE_OWN   ?=
MARGINS_AFTER_OWN    ?= $(ECO_OWN_DIR)
MARGINS_NETS         ?= $(ECO_PATHS_DIR)/rerouted.txt
MARGINS_DIR          ?= $(BUILD)/margins

MARGINS_ARGS = --before $(MARGINS_BEFORE) --after $(MARGINS_AFTER) \
  --before-label "$(MARGINS_BEFORE_LABEL)" --after-label "$(MARGINS_AFTER_LABEL)" \
  $(if $(MARGINS_BEFORE_OWN),--before-own $(MARGINS_BEFORE_OWN)) \
  $(if $(MARGINS_AFTER_OWN),--after-own $(MARGINS_AFTER_OWN)) \
  --nets $(MARGINS_NETS) --sta $(STA) --threads $(THREADS) --liberty $(ECO_PATHS_LIBERTY)

.PHONY: margins-table margins-table-bad

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Both layouts are timed again at every call, in $(MARGINS_DIR)/timing
margins-table:
	@mkdir -p $(MARGINS_DIR)
	python3 scripts/margins_table.py $(MARGINS_ARGS) --work $(MARGINS_DIR)/timing --output $(MARGINS_DIR)/table.rst

# A copy of the after run whose report has lost the hold figure of mode lr
# must fail, on the timing that margins-table left
MARGINS_BAD_RUN := $(MARGINS_DIR)/bad/run

margins-table-bad:
	@test -f $(MARGINS_DIR)/timing/after/lr.tsv || { echo "margins-table-bad: run margins-table first"; exit 1; }
	@rm -rf $(MARGINS_BAD_RUN) && mkdir -p $(MARGINS_BAD_RUN)
	@for entry in $(MARGINS_AFTER)/*; do \
	  [ "$$(basename $$entry)" = report.json ] || ln -s $$(realpath $$entry) $(MARGINS_BAD_RUN)/; done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["hold_slack_lr_ff_n40C_1v95_ns"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(MARGINS_AFTER)/report.json $(MARGINS_BAD_RUN)/report.json
	@if python3 scripts/margins_table.py $(MARGINS_ARGS) --after $(MARGINS_BAD_RUN) \
	    --before-paths $(MARGINS_DIR)/timing/before --after-paths $(MARGINS_DIR)/timing/after \
	    --output $(MARGINS_DIR)/bad/table.rst > $(MARGINS_DIR)/bad/table.log 2>&1; then \
	  echo "margins-table-bad: a missing figure went through"; exit 1; fi
	@grep 'has no figure hold_slack_lr' $(MARGINS_DIR)/bad/table.log || \
	  { echo "margins-table-bad: failed for another reason"; tail -3 $(MARGINS_DIR)/bad/table.log; exit 1; }
	@echo "margins-table-bad: failed on the missing figure as expected"
