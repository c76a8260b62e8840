# ============================================================================
# eco_paths.mk
# Worst setup paths of the ECO layout at ss
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The ECO layout and the sign-off extraction of its slow corner. The
# sign-off run named here is the one whose setup figures must be matched.
ECO_PATHS_NETLIST ?= $(ECO_FLOW)/final.v
ECO_PATHS_SPEF    ?= $(ECO_PATHS_SIGNOFF)/parasitics/ss_100C_1v60.spef
ECO_PATHS_CHANGES ?= $(ECO_FLOW)/eco1_changes.txt
ECO_PATHS_CONES   ?= $(ECO_CONES)/report.txt
ECO_PATHS_SIGNOFF ?= $(SIGNOFF_DIR)/demod_$(ECO_NAME)
ECO_PATHS_BEFORE  ?= $(RELEASE_FLOW)/final.def
ECO_PATHS_AFTER   ?= $(ECO_FLOW)/final.def
ECO_PATHS_DIR     ?= $(BUILD)/eco_paths
ECO_PATHS_MODES   ?= $(MODES)
ECO_PATHS_SIDE    ?= after

# Sign-off times with the kit's SRAM views as they are, not with the copies
# of the layout flow, so the same files are read here
ECO_PATHS_LIBERTY := $(SLOW_LIB) $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# The release layout's extraction, for the bad cases
ECO_PATHS_RELEASE_SIGNOFF ?= $(SIGNOFF_DIR)/demod

ECO_PATHS_CORNER := ss_100C_1v60

# $(call eco_paths_run,mode,netlist,spef,signoff folder,output folder)
eco_paths_run = mkdir -p $(5) && MODE=$(1) SIDE=$(ECO_PATHS_SIDE) OUT_DIR=$(5) NETLIST=$(2) SPEF=$(3) LIBERTY="$(ECO_PATHS_LIBERTY)" \
  CHANGES=$(ECO_PATHS_CHANGES) CONES=$(ECO_PATHS_CONES) NETS=$(ECO_PATHS_DIR)/rerouted.txt \
  SIGNOFF_TSV=$(4)/timing/$(1)/$(ECO_PATHS_CORNER)/sta.tsv \
  $(STA) -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl > $(5)/$(1).log 2>&1

.PHONY: eco-paths eco-paths-bad

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

# Written on every call from the layouts as they stand, which are never
# rebuilt from here
$(ECO_PATHS_DIR)/rerouted.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/rerouted_nets.py --before $(ECO_PATHS_BEFORE) --after $(ECO_PATHS_AFTER) --output $@

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Each mode runs to its verdict, and the target fails if any failed
eco-paths: $(ECO_PATHS_DIR)/rerouted.txt
	@status=0; \
	for mode in $(ECO_PATHS_MODES); do \
	  $(call eco_paths_run,$$mode,$(ECO_PATHS_NETLIST),$(ECO_PATHS_SPEF),$(ECO_PATHS_SIGNOFF),$(ECO_PATHS_DIR)) \
	    || status=1; \
	  grep '^ECOPATHS' $(ECO_PATHS_DIR)/$$mode.log || { echo "eco-paths: $$mode ended without a verdict"; status=1; }; \
	  grep -P '^worst\t' $(ECO_PATHS_DIR)/$$mode.tsv 2>/dev/null | cut -f2-5 | sed "s/^/$$mode  /"; \
	done; \
	exit $$status

# The ECO netlist on the release extraction must fail on its unannotated new
# nets, and the ECO layout against the release's sign-off figures in mode lr
# must fail on the 7 ps that the ECO moved there
eco-paths-bad: $(ECO_PATHS_DIR)/rerouted.txt
	@mkdir -p $(ECO_PATHS_DIR)/bad
	@if $(call eco_paths_run,lr,$(ECO_PATHS_NETLIST),$(ECO_PATHS_RELEASE_SIGNOFF)/parasitics/$(ECO_PATHS_CORNER).spef,$(ECO_PATHS_SIGNOFF),$(ECO_PATHS_DIR)/bad/spef); then \
	  echo "eco-paths-bad: the release extraction went through"; exit 1; fi
	@grep -q '^ECOPATHS FAIL .* loaded nets have no parasitics' $(ECO_PATHS_DIR)/bad/spef/lr.log || \
	  { echo "eco-paths-bad: no failure on the parasitics"; tail -5 $(ECO_PATHS_DIR)/bad/spef/lr.log; exit 1; }
	@grep '^ECOPATHS' $(ECO_PATHS_DIR)/bad/spef/lr.log
	@if $(call eco_paths_run,lr,$(ECO_PATHS_NETLIST),$(ECO_PATHS_SPEF),$(ECO_PATHS_RELEASE_SIGNOFF),$(ECO_PATHS_DIR)/bad/figures); then \
	  echo "eco-paths-bad: the release figures were matched"; exit 1; fi
	@grep -q '^ECOPATHS lr .*setup .* FAIL$$' $(ECO_PATHS_DIR)/bad/figures/lr.log || \
	  { echo "eco-paths-bad: no failure on the setup figure"; tail -5 $(ECO_PATHS_DIR)/bad/figures/lr.log; exit 1; }
	@grep '^ECOPATHS' $(ECO_PATHS_DIR)/bad/figures/lr.log
	@echo "eco-paths-bad: failed on the parasitics and on the setup figure as expected"
