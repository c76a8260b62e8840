# ============================================================================
# eco.mk
# Revision 1.1 functional ECO on the release 1.0 layout
# ============================================================================

ECO_NAME   := eco1
ECO_BUILD  ?= $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH  := $(ECO_BUILD)/synth
ECO_FLOW   := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/demod_$(ECO_NAME).toml

# The release layout, whatever FLOW_BUILD the own checks give
RELEASE_FLOW := $(BUILD)/flow

ECO_PATCHES := eco/rtl.patch eco/testbench.patch

.PHONY: eco-source eco-synth eco-cones eco-layout eco-gds eco-signoff eco-own-checks eco-own-verdict eco-image \
        eco-check-floorplan eco-check-floorplan-bad

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The release sources are copied to the build folder and patched there, so
# that the checkout keeps building release 1.0. The copy's file lists and
# design file name the copy, by paths from the project's root.
ECO_COPIED := rtl tb design.json
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(shell find rtl tb -type f | sort) design.json eco/eco.mk

$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call update_stamp,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE))

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $@
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/files.f
	sed -i 's|^tb/|$(ECO_SOURCE)/tb/|' $(ECO_SOURCE)/tb/bench.f
	sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' $(ECO_SOURCE)/design.json
	touch $@

eco-source: $(ECO_SOURCE)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The release synthesis script and constraints, on the patched file list.
# The synthesis rule's own content stamp decides whether it runs.
eco-synth: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_SOURCE)/rtl/files.f SYNTH_DIR=$(ECO_SYNTH) THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The release layout's netlist against the patched synthesis, register by
# register. The points of the patched modules are proved one by one.
ECO_CONES      := $(ECO_BUILD)/cones
ECO_LIBERTY    := $(SLOW_LIB) $(MACRO_LIBS)
ECO_SUSPECTS   := 'u_stream_fifo.u_write_side.*' 'u_ring_node.*'
ECO_SOLVER     ?= z3

$(ECO_CONES)/inputs.sha256: eco-synth FORCE
	$(call update_stamp,$(RELEASE_FLOW)/final.v $(RELEASE_FLOW)/final.def $(ECO_SYNTH)/demod.v scripts/eco_cones.py $(ECO_LIBERTY),$(ECO_SUSPECTS) $(ECO_SOLVER))

$(ECO_CONES)/plan.tcl: $(ECO_CONES)/inputs.sha256
	python3 scripts/eco_cones.py --old $(RELEASE_FLOW)/final.v --layout $(RELEASE_FLOW)/final.def --new $(ECO_SYNTH)/demod.v \
	  --liberty $(ECO_LIBERTY) --prefix $(ECO_NAME) --ignore 'port:scan_out*' --suspect $(ECO_SUSPECTS) \
	  --solver $(ECO_SOLVER) --plan $@ --report $(ECO_CONES)/report.txt

eco-cones: $(ECO_CONES)/plan.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO script works on the release database as make rebuilds it
ECO_LAYOUT_INPUTS = $(ECO_CONES)/plan.tcl eco/eco1.tcl $(RELEASE_FLOW)/final.odb $(FLOW_COMMON) \
                    $(addprefix $(FLOW_DIR)/,backend_settings.tcl backend_lib.tcl)

$(ECO_FLOW)/inputs.sha256: $(ECO_LAYOUT_INPUTS) FORCE
	$(call update_stamp,$(sort $(ECO_LAYOUT_INPUTS)),$(PNR_VERSION))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/inputs.sha256
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco layout: running, log in $(ECO_FLOW)/logs/eco1.log"
	@FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) ECO_START=$(RELEASE_FLOW)/final.odb \
	  ECO_PLAN=$(ECO_CONES)/plan.tcl ECO_LOG=$(ECO_FLOW)/logs/eco1.log \
	  $(PNR) $(PNR_BATCH) eco/eco1.tcl > $(ECO_FLOW)/logs/eco1.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(ECO_FLOW)/logs/eco1.log | tail -20; rm -f $@; exit 1; }
	@grep -h '^eco:\|done in' $(ECO_FLOW)/logs/eco1.log

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb
	@test -f $@

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --map $(GDS_MAP) --output $@ \
	  > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/gds.log; rm -f $@; exit 1; }

eco-layout: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Own checks on the 1.1 layout
# ----------------------------------------------------------------------------

# The release checks, pointed at the patched sources and the ECO's layout,
# with outputs of their own
ECO_OWN_DIR  := $(ECO_BUILD)/own
ECO_OWN_ARGS := FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) DEF=$(ECO_FLOW)/final.def \
                OWN_DIR=$(ECO_OWN_DIR) OWN_RTL=$(ECO_SOURCE)/rtl/files.f \
                NETLIST=$(ECO_FLOW)/final.v FOUR_STATE_NETLIST=$(ECO_FLOW)/final.v \
                CLOCK_TREE_DIR=$(ECO_BUILD)/clock_tree TIMED_REPORT=$(ECO_BUILD)/clock_tree/report.log \
                TIMED_LAYOUT=$(ECO_FLOW)/final.odb TIMED_NETLIST=$(ECO_FLOW)/final.v TIMED_SDF_DIR=$(ECO_BUILD)/sdf
ECO_OWN_CHECKS := eco-check-floorplan eco-check-floorplan-bad clock-tree-report clock-tree-report-bad \
                  scan-shift scan-shift-bad scan-capture-bad four-state four-state-netlist clock-switch \
                  clock-switch-netlist clock-switch-netlist-bad
ECO_OWN_SUMMARY := $(ECO_OWN_DIR)/summary.txt

# The floorplan check reads a placed layout, so it gets a routed layout
# without its filler cells. The copies are made in the recipes, so that the
# checks never rebuild the layout. ECO_CHECK_LAYOUT names the routed DEF,
# and the copies and logs go to a floorplan folder beside its layout folder.
ECO_CHECK_LAYOUT ?= $(ECO_FLOW)/final.def
ECO_CHECK_DIR     = $(dir $(patsubst %/,%,$(dir $(ECO_CHECK_LAYOUT))))floorplan
ECO_FLOORPLAN_DEF = $(ECO_CHECK_DIR)/layout.def
ECO_CHECK_ENV     = FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
                    CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
# $(call eco_strip_fill,copy)
eco_strip_fill = @mkdir -p $(ECO_CHECK_DIR) && python3 scripts/strip_fill.py --def $(ECO_CHECK_LAYOUT) \
  --masters 'sky130_fd_sc_hd__decap_*' 'sky130_fd_sc_hd__fill_*' --output $(1)

eco-check-floorplan:
	$(call eco_strip_fill,$(ECO_FLOORPLAN_DEF))
	$(ECO_CHECK_ENV) CHECK_DEF=$(ECO_FLOORPLAN_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The defects are planted in a second stripped copy of the layout that the
# check judges, and every rule of the case must be reported
ECO_FLOORPLAN_BAD = $(ECO_CHECK_DIR)/layout_bad.def

eco-check-floorplan-bad:
	$(call eco_strip_fill,$(ECO_FLOORPLAN_BAD))
	@if $(ECO_CHECK_ENV) CHECK_DEF=$(ECO_FLOORPLAN_BAD) CHECK_DEFECT=tests/cases/floorplan_bad/defect.tcl \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/check_bad.log 2>&1; then \
	  echo "eco-check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@grep '^defect:' $(ECO_CHECK_DIR)/check_bad.log || \
	  { echo "eco-check-floorplan-bad: no defect planted"; tail -20 $(ECO_CHECK_DIR)/check_bad.log; exit 1; }
	@for rule in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	  grep -q "FAIL $$rule" $(ECO_CHECK_DIR)/check_bad.log || { echo "eco-check-floorplan-bad: $$rule not reported"; exit 1; }; done
	@echo "eco-check-floorplan-bad: failed as expected"

# Each check runs to its verdict even where an earlier one failed
eco-own-checks: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_OWN_DIR)
	@: > $(ECO_OWN_SUMMARY)
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_OWN_ARGS) THREADS=$(THREADS) > $(ECO_OWN_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$check $$verdict" | tee -a $(ECO_OWN_SUMMARY); \
	  tail -4 $(ECO_OWN_DIR)/$$check.log | sed 's/^/  /'; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(ECO_OWN_SUMMARY); \
	$(MAKE) --no-print-directory eco-own-verdict

eco-own-verdict:
	$(call own_verdict,$(ECO_OWN_SUMMARY),$(ECO_OWN_CHECKS),$(RELEASE_OWN_PENDING))

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# From the release database that make rebuilds: the ECO, then its whole
# sign-off run and the own checks on the 1.1 layout side by side, since
# neither writes what the other reads
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v $(ECO_SOURCE)/patched
	@mkdir -p $(SIGNOFF_DIR) $(ECO_OWN_DIR)
	@$(MAKE) --no-print-directory eco-own-checks THREADS=$(THREADS) > $(ECO_OWN_DIR)/all.log 2>&1 & own=$$!; \
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/demod_eco1 || status=1; \
	wait $$own || status=1; \
	cat $(ECO_OWN_DIR)/all.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

eco-image: $(ECO_FLOW)/final.def $(FLOW_DIR)/image.tcl
	FLOW_BUILD=$(ECO_FLOW) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_SDC=$(FLOW_SDC) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/image.tcl > $(ECO_FLOW)/logs/image_final.log 2>&1
	@ls -l $(ECO_FLOW)/final.png
