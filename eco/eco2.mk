# ============================================================================
# eco2.mk
# Revision 1.2 metal-only ECO on the revision 1.1 layout
# ============================================================================

ECO2_NAME   := eco2
ECO2_BUILD  ?= $(BUILD)/$(ECO2_NAME)
ECO2_FLOW   := $(ECO2_BUILD)/flow
ECO2_CONFIG := signoff/demod_$(ECO2_NAME).toml

# The revision 1.1 layout, whatever FLOW_BUILD the own checks give
ECO2_START := $(BUILD)/$(ECO_NAME)/flow

.PHONY: eco2-boundary eco2-layout eco2-gds eco2-image boundary-check boundary-check-bad

# ----------------------------------------------------------------------------
# Boundary check
# ----------------------------------------------------------------------------

# Every wire and via of a routed layout keeps its layer's minimum spacing
# from the die edge, unless it is a pin shape of the abstract
BOUNDARY_CHECK := python3 scripts/boundary_check.py --tech-lef $(TECH_LEF)
BOUNDARY_DIR   := $(ECO2_BUILD)/boundary

# The check on the 1.1 layout lists the nets that the ECO reroutes. It must
# fail there, and its report is kept as the ECO's start.
$(BOUNDARY_DIR)/start_nets.txt: $(ECO2_START)/final.def scripts/boundary_check.py
	@mkdir -p $(BOUNDARY_DIR)
	@$(BOUNDARY_CHECK) --def $< --report $(BOUNDARY_DIR)/start.txt --nets $@.new; status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "eco2-boundary: the check on the 1.1 layout ended with status $$status, not with its failure"; \
	  rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@tail -1 $(BOUNDARY_DIR)/start.txt

eco2-boundary: $(BOUNDARY_DIR)/start_nets.txt

# The check on the 1.2 layout, an own check of its sign-off
boundary-check: $(ECO2_FLOW)/final.def
	@mkdir -p $(BOUNDARY_DIR)
	$(BOUNDARY_CHECK) --def $< --report $(BOUNDARY_DIR)/final.txt
	@tail -2 $(BOUNDARY_DIR)/final.txt

# The 1.1 layout is the bad case. It must fail, with the clock root listed.
boundary-check-bad: $(ECO2_START)/final.def
	@mkdir -p $(BOUNDARY_DIR)
	@$(BOUNDARY_CHECK) --def $< --report $(BOUNDARY_DIR)/bad.txt; status=$$?; \
	if [ $$status -ne 1 ]; then echo "boundary-check-bad: status $$status on the 1.1 layout, not a failure"; exit 1; fi
	@grep -q '^FAIL  *clock_trunk_root_net  *met3  *south' $(BOUNDARY_DIR)/bad.txt || \
	  { echo "boundary-check-bad: the clock root at the south edge was not reported"; exit 1; }
	@tail -1 $(BOUNDARY_DIR)/bad.txt | sed 's/^/boundary-check-bad: /'
	@echo "boundary-check-bad: failed as expected"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO script works on the 1.1 database as make rebuilds it
ECO2_LAYOUT_INPUTS = $(BOUNDARY_DIR)/start_nets.txt eco/eco2.tcl $(ECO2_START)/final.odb $(FLOW_COMMON) \
                     $(addprefix $(FLOW_DIR)/,backend_settings.tcl backend_lib.tcl)

$(ECO2_FLOW)/inputs.sha256: $(ECO2_LAYOUT_INPUTS) FORCE
	$(call update_stamp,$(sort $(ECO2_LAYOUT_INPUTS)),$(PNR_VERSION))

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/inputs.sha256
	@mkdir -p $(ECO2_FLOW)/logs
	@echo "eco2 layout: running, log in $(ECO2_FLOW)/logs/eco2.log"
	@FLOW_BUILD=$(ECO2_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) ECO_START=$(ECO2_START)/final.odb \
	  ECO_NETS=$(BOUNDARY_DIR)/start_nets.txt \
	  $(PNR) $(PNR_BATCH) eco/eco2.tcl > $(ECO2_FLOW)/logs/eco2.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(ECO2_FLOW)/logs/eco2.log | tail -20; rm -f $@; exit 1; }
	@grep -h '^eco:\|done in' $(ECO2_FLOW)/logs/eco2.log

$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v: $(ECO2_FLOW)/final.odb
	@test -f $@

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --map $(GDS_MAP) --output $@ \
	  > $(ECO2_FLOW)/logs/gds.log 2>&1 || { tail -5 $(ECO2_FLOW)/logs/gds.log; rm -f $@; exit 1; }

eco2-layout: $(ECO2_FLOW)/final.odb
eco2-gds: $(ECO2_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Own checks on the 1.2 layout
# ----------------------------------------------------------------------------

# The revision 1.1 checks, pointed at the ECO's layout, with the boundary
# check and its bad case added. The RTL is that of revision 1.1.
ECO2_OWN_DIR  := $(ECO2_BUILD)/own
ECO2_OWN_ARGS := FLOW_BUILD=$(ECO2_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) DEF=$(ECO2_FLOW)/final.def \
                 OWN_DIR=$(ECO2_OWN_DIR) OWN_RTL=$(ECO_SOURCE)/rtl/files.f \
                 NETLIST=$(ECO2_FLOW)/final.v FOUR_STATE_NETLIST=$(ECO2_FLOW)/final.v \
                 CLOCK_TREE_DIR=$(ECO2_BUILD)/clock_tree TIMED_REPORT=$(ECO2_BUILD)/clock_tree/report.log \
                 TIMED_LAYOUT=$(ECO2_FLOW)/final.odb TIMED_NETLIST=$(ECO2_FLOW)/final.v TIMED_SDF_DIR=$(ECO2_BUILD)/sdf \
                 ECO_CHECK_LAYOUT=$(ECO2_FLOW)/final.def
ECO2_OWN_CHECKS := boundary-check boundary-check-bad eco-check-floorplan eco-check-floorplan-bad \
                   clock-tree-report clock-tree-report-bad scan-shift scan-shift-bad scan-capture-bad \
                   four-state four-state-netlist clock-switch clock-switch-netlist clock-switch-netlist-bad
ECO2_OWN_SUMMARY := $(ECO2_OWN_DIR)/summary.txt

.PHONY: eco2-own-checks eco2-own-verdict eco2-signoff

# Each check runs to its verdict even where an earlier one failed
eco2-own-checks: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO_SOURCE)/patched
	@mkdir -p $(ECO2_OWN_DIR)
	@: > $(ECO2_OWN_SUMMARY)
	@failed=0; \
	for check in $(ECO2_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO2_OWN_ARGS) THREADS=$(THREADS) > $(ECO2_OWN_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$check $$verdict" | tee -a $(ECO2_OWN_SUMMARY); \
	  tail -4 $(ECO2_OWN_DIR)/$$check.log | sed 's/^/  /'; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(ECO2_OWN_SUMMARY); \
	$(MAKE) --no-print-directory eco2-own-verdict

eco2-own-verdict:
	$(call own_verdict,$(ECO2_OWN_SUMMARY),$(ECO2_OWN_CHECKS),$(RELEASE_OWN_PENDING))

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# From the 1.1 database that make rebuilds: the ECO, then its sign-off run
# and the own checks on the 1.2 layout side by side
eco2-signoff: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/final.v $(ECO2_SOURCE)/patched
	@mkdir -p $(SIGNOFF_DIR) $(ECO2_OWN_DIR)
	@$(MAKE) --no-print-directory eco2-own-checks THREADS=$(THREADS) > $(ECO2_OWN_DIR)/all.log 2>&1 & own=$$!; \
	status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod_eco2 || status=1; \
	wait $$own || status=1; \
	cat $(ECO2_OWN_DIR)/all.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

eco2-image:
	@$(MAKE) --no-print-directory layout-image IMAGE_LAYOUT=$(ECO2_FLOW)
