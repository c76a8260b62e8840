# ============================================================================
# flow.mk
# Floorplan to placement stages of demod
# ============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_DIR    ?= $(FLOW_DIR)/../tools
BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
FLOW_VIEWS   ?= $(FLOW_BUILD)/views
FLOW_NETLIST ?= $(BUILD)/synth/demod.v
FLOW_SDC     ?= constraints/demod_hr.sdc
FLOW_SDC_DIR ?= $(dir $(FLOW_SDC))
MODE_SDCS    ?= $(wildcard constraints/demod_hr.sdc constraints/demod_lr.sdc constraints/demod_shift.sdc)
OPENROAD     ?= openroad

include $(TOOLS_DIR)/pnr.mk
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null)

SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS   := $(foreach master,$(SRAM_MASTERS),$(FLOW_VIEWS)/$(master).lib $(FLOW_VIEWS)/$(master).lef)
CELL_VIEW    := $(FLOW_VIEWS)/sky130_fd_sc_hd.lef

# A later revision reads its own settings over the release ones
FLOW_REVISION_SETTINGS ?=

FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
            CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" FLOW_REVISION_SETTINGS="$(FLOW_REVISION_SETTINGS)"

.PHONY: floorplan tapcell pdn place placed-image place-timing check-floorplan check-floorplan-bad FORCE
.PHONY: cts global_route route eco final gds final-image

floorplan: $(FLOW_BUILD)/floorplan.odb
tapcell:   $(FLOW_BUILD)/tapcell.odb
pdn:       $(FLOW_BUILD)/pdn.odb
place:     $(FLOW_BUILD)/place.odb
cts:          $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route:        $(FLOW_BUILD)/route.odb
eco:          $(FLOW_BUILD)/eco.odb
final:        $(FLOW_BUILD)/final.odb
gds:          $(FLOW_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

# The 0.04 ns slew limit on address and mask pins is met by no cell and
# stops repair, so the flow reads a copy without it.
$(FLOW_VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The LEF gives no gate area for the inputs, so antenna repair would never
# protect the nets that end on them.
$(FLOW_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The kit's abstract gives the diode pin a gate area as well as a diffusion
# area, so antenna checks in the flow took each diode for one more gate.
$(CELL_VIEW): $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
	@mkdir -p $(@D)
	awk '/^MACRO / { macro = $$2 } !(macro == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/)' $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each .hash file is
# rewritten only when the hash differs, so its date moves only then.
FLOW_COMMON := $(addprefix $(FLOW_DIR)/,settings.tcl lib.tcl setup.tcl) $(FLOW_REVISION_SETTINGS) \
               $(FLOW_SDC) $(wildcard $(FLOW_SDC_DIR)*.tcl) $(SRAM_VIEWS) $(CELL_VIEW)

floorplan_inputs := $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_NETLIST)
tapcell_inputs   := $(FLOW_COMMON) $(FLOW_DIR)/tapcell.tcl $(FLOW_BUILD)/floorplan.odb
pdn_inputs       := $(FLOW_COMMON) $(FLOW_DIR)/pdn.tcl $(FLOW_BUILD)/tapcell.odb
place_inputs     := $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_BUILD)/pdn.odb

# Stages after placement time all three modes at both corners
BACKEND_COMMON := $(FLOW_COMMON) $(MODE_SDCS) \
                  $(addprefix $(FLOW_DIR)/,backend_settings.tcl backend_lib.tcl resume.tcl)

cts_inputs          := $(BACKEND_COMMON) $(addprefix $(FLOW_DIR)/,cts.tcl clock_tree.tcl scan.tcl) $(FLOW_BUILD)/place.odb
global_route_inputs := $(BACKEND_COMMON) $(addprefix $(FLOW_DIR)/,global_route.tcl edge_clearance.tcl) $(FLOW_BUILD)/cts.odb
route_inputs        := $(BACKEND_COMMON) $(FLOW_DIR)/route.tcl $(FLOW_BUILD)/global_route.odb
eco_inputs          := $(BACKEND_COMMON) $(addprefix $(FLOW_DIR)/,eco.tcl clock_tree.tcl scan.tcl) $(FLOW_BUILD)/route.odb
final_inputs        := $(BACKEND_COMMON) $(addprefix $(FLOW_DIR)/,final.tcl edge_clearance.tcl) $(FLOW_BUILD)/eco.odb

.PRECIOUS: $(FLOW_BUILD)/%.hash $(FLOW_BUILD)/%.odb $(FLOW_VIEWS)/%.lib $(FLOW_VIEWS)/%.lef $(CELL_VIEW)

.SECONDEXPANSION:
$(FLOW_BUILD)/%.hash: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_NETLIST) $(FLOW_SDC) $(PNR_VERSION) $(CTS_TOOL_ARGS)"; sha256sum $(sort $($*_inputs)) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$*: inputs changed"; fi

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.hash
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "$*: running, log in $(FLOW_BUILD)/logs/$*.log"
	@$(FLOW_ENV) $(PNR) $(PNR_BATCH) $(FLOW_DIR)/$*.tcl > $(FLOW_BUILD)/logs/$*.log 2>&1 || \
	  { grep -E 'ERROR|FLOW ERROR' $(FLOW_BUILD)/logs/$*.log | tail -20; rm -f $@; exit 1; }
	@grep -h 'done in' $(FLOW_BUILD)/logs/$*.log

# Each stage writes its DEF and netlist beside its database. The recipe
# makes make read their dates again once the stage has run.
$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	@test -f $@
$(FLOW_BUILD)/%.v: $(FLOW_BUILD)/%.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

KIT_REF  := $(PDK_ROOT)/sky130A/libs.ref
GDS_LEFS := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
            $(CELL_VIEW) \
            $(foreach master,$(SRAM_MASTERS),$(FLOW_VIEWS)/$(master).lef)
GDS_CELLS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
GDS_MAP   := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
PYTHON_EXE ?= python3

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_DIR)/gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $< $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --map $(GDS_MAP) --output $@ \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

placed-image: $(FLOW_BUILD)/place.png
final-image:  $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def $(FLOW_DIR)/image.tcl
	$(FLOW_ENV) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW_DIR)/image.tcl \
	  > $(FLOW_BUILD)/logs/image_$*.log 2>&1

place-timing: $(FLOW_BUILD)/place.def
	@for sdc in $(MODE_SDCS); do \
	  $(FLOW_ENV) MODE_SDC=$$sdc $(OPENROAD) -no_splash -threads 4 -exit $(FLOW_DIR)/timing.tcl \
	    > $(FLOW_BUILD)/logs/timing_$$(basename $$sdc .sdc).log 2>&1 || exit 1; \
	  grep -h 'worst setup slack' $(FLOW_BUILD)/logs/timing_$$(basename $$sdc .sdc).log; \
	done

CHECK_ENV := $(FLOW_ENV) CHECK_DEF=$(FLOW_BUILD)/place.def

check-floorplan: $(FLOW_BUILD)/place.def
	$(CHECK_ENV) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The defect must be reported and must fail the check
check-floorplan-bad: $(FLOW_BUILD)/place.def
	@if $(CHECK_ENV) CHECK_DEFECT=tests/cases/floorplan_bad/defect.tcl \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@for rule in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	  grep -q "FAIL $$rule" $(FLOW_BUILD)/logs/check_bad.log || { echo "check-floorplan-bad: $$rule not reported"; exit 1; }; done
	@echo "check-floorplan-bad: failed as expected"
