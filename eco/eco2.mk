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
