# ============================================================================
# tools.mk
# Tool commands, synthesis and equivalence recipes
# ============================================================================

SYNTH ?= gatesyn
EQUIV ?= eqcheck
PNR   ?= laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR    := $(BUILD)/synth
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_SDC    ?= constraints/demod_hr.sdc
BLACKBOXES   ?=

SYNTH_INPUTS   = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SLOW_LIB) $(MACRO_LIBS)
SYNTH_SETTINGS = $(shell $(SYNTH) --version) SDC=$(SYNTH_SDC) BLACKBOXES=$(BLACKBOXES) THREADS=$(THREADS)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(MACRO_LIBS)
	$(call update_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/demod.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SDC_FILE=$(SYNTH_SDC) \
	  SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/unit_counts.py --netlist $@ --liberty $(SLOW_LIB) $(MACRO_LIBS) \
	  --output $(SYNTH_DIR)/units.rpt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_DIR)/demod.v

.PHONY: synth

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level below.
# A netlist that holds scan flops is compared in functional mode, with
# scan_en and scan_mode held at 0 and scan_out taken off both designs.

NETLIST   ?= $(SYNTH_DIR)/demod.v
EQUIV_DIR := $(BUILD)/equiv/$(basename $(notdir $(NETLIST)))
SCAN_CELL := sky130_fd_sc_hd__s\(e\)\?df

EQUIV_INPUTS   = $(NETLIST) $(RTL_LIST) $(RTL_FILES) tools/tools.mk tools/eqcheck/demod.yaml
EQUIV_SETTINGS = $(shell $(SYNTH) --version) $(shell $(EQUIV) --version) BLACKBOXES=$(BLACKBOXES) THREADS=$(THREADS)

# Expanded when the recipe runs, once the netlist exists
EQUIV_SCAN  = $(shell grep -q '$(SCAN_CELL)' $(NETLIST) && echo yes)
EQUIV_HINTS = $(wildcard $(SYNTH_DIR)/stages)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(SLOW_LIB) $(MACRO_LIBS)),'$(lib)'))

# The scan netlist keeps scan_out as an inner wire
DROP_SCAN_OUT := 's{(module\s+demod\s*\()([^)]*)\)}{$$1 . join(", ", grep { $$_ ne "scan_out" } \
  map { s/^\s+|\s+$$//gr } split /,/, $$2) . ")"}e; s{\boutput\s*\[7:0\]\s*scan_out\s*;}{wire [7:0] scan_out;}'

$(EQUIV_DIR)/inputs.sha256: FORCE | $(MACRO_LIBS) $(NETLIST)
	$(call update_stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $@
	mkdir -p $(EQUIV_DIR)/in
	$(if $(EQUIV_SCAN),perl -0pe $(DROP_SCAN_OUT),cat) $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
	$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages)

	$(SYNTH) ref --top demod --ignore-assertions --boxes-by-parameters \
	  $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) $(foreach module,$(BLACKBOXES),--blackbox $(module)) \
	  $(if $(EQUIV_SCAN),--remove-port scan_out) --findings $(EQUIV_DIR)/in/reference.findings \
	  -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CONSTANTS@|$(if $(EQUIV_SCAN),constants: {scan_en: 0$(comma) scan_mode: 0})|" \
	  -e "s|@HINTS@|$(if $(EQUIV_HINTS),hints: ['in/stages'])|" \
	  tools/eqcheck/demod.yaml > $(EQUIV_DIR)/job.yaml

	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/equiv.log
	touch $@

equiv: $(EQUIV_DIR)/proved

.PHONY: equiv

# ----------------------------------------------------------------------------
# Tool presence
# ----------------------------------------------------------------------------

tool-check:
	@for tool in $(SYNTH) $(EQUIV) $(PNR) poppy; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH) --version
	@$(EQUIV) --version
	@$(PNR) -version
	@poppy --version

.PHONY: tool-check
