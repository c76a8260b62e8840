# ============================================================================
# units.mk
# Unit testbenches on the revision 1.2 RTL
# ============================================================================

# Include after tests/own/own.mk and tools/own_sim.mk, whose models and
# simulator macro these targets use. Variables that name other makefiles'
# values are expanded only when a recipe runs, so the include may also come
# ahead of the Makefile.

UNITS_DIR    = $(BUILD)/units
UNITS_RTL    = $(ECO2_SOURCE)/rtl
UNITS_TABLE := tests/units/changes.txt

.PHONY: unit-benches unit-benches-bad

# ----------------------------------------------------------------------------
# Benches and changes
# ----------------------------------------------------------------------------

UNIT_BENCHES := scan_out_gate gauge_diff stream_flush stream_write_side demod

# Top module of each bench, in tests/units/<top>.sv
unit_top_scan_out_gate := scan_out_gate_tb
unit_top_gauge_diff    := gauge_diff_tb
unit_top_stream_flush  := stream_flush_tb
unit_top_stream_write_side := stream_write_side_tb
unit_top_demod         := demod_unit_tb

# Signal that the bench's own $error must name on each change
unit_signal_scan_out_gate_closed  := scan_out
unit_signal_partial_valid_unreset := partial_valid
unit_signal_flush_leave_to_park   := LEAVE
unit_signal_flush_leave_to_stop   := LEAVE
unit_signal_scan_en_stuck_high    := scan_shift_en
unit_signal_sys_reset_bypass      := sys_rst_sync_n
unit_signal_write_ready_unreset   := ready

# Columns of the table: change, file:line, patch, bench
UNIT_CHANGES = $(shell awk '!/^\#/ && NF { print $$1 }' $(UNITS_TABLE))

# $(call unit_column,change,column)
unit_column = $(shell awk '$$1 == "$(1)" { print $$$(2) }' $(UNITS_TABLE))

# $(call unit_file,change)
unit_file = $(firstword $(subst :, ,$(call unit_column,$(1),2)))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The 1.2 copy and the SRAM models come from their own makefiles' rules
define unit_prepare
	$(if $(value own_simulate),,$(error unit benches: own_simulate is not defined, include tools/own_sim.mk first))
	@mkdir -p $(UNITS_DIR)
	@$(MAKE) --no-print-directory eco2-source $(OWN_SRAMS) > $(UNITS_DIR)/prepare.log 2>&1 \
	  || { tail -5 $(UNITS_DIR)/prepare.log; echo "unit benches: no 1.2 copy or SRAM models"; exit 1; }
	@test -f $(UNITS_RTL)/files.f || { echo "unit benches: no $(UNITS_RTL)/files.f"; exit 1; }
endef

# $(call unit_list,folder,RTL folder,bench)
define unit_list
mkdir -p $(1); \
{ grep -hv '^\s*\(#\|//\|$$\)' $(2)/files.f; \
  printf '%s\n' $(OWN_SRAMS) $(OWN_CELLS) tests/units/$(unit_top_$(3)).sv; } > $(1)/files.f
endef

# The bench's own lines go to sim.log and the simulator's notes to sim.err.
# Shell variables: start, status, log.
# $(call unit_run,folder,RTL folder,bench)
define unit_run
$(call unit_list,$(1),$(2),$(3)); \
log=$(1)/sim.log; start=$$(date +%s.%N); \
$(call own_simulate,$(1)/files.f,$(unit_top_$(3)),) > $$log 2> $(1)/sim.err; status=$$?
endef

unit_passed = test $$status -eq 0 && test "$$(tail -1 $$log)" = "UNIT PASS"

# ----------------------------------------------------------------------------
# Benches on the 1.2 copy
# ----------------------------------------------------------------------------

unit-benches:
	$(unit_prepare)
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES), \
	  $(call unit_run,$(UNITS_DIR)/$(bench),$(UNITS_RTL),$(bench)); \
	  seconds=$$($(own_seconds)); \
	  if $(unit_passed); then \
	    printf '%-14s PASS  %5s s\n' $(bench) $$seconds; \
	  else \
	    printf '%-14s FAIL  %5s s, log in %s\n' $(bench) $$seconds $$log; \
	    failed=$$((failed + 1)); \
	    grep -h '^ERROR\|error:' $$log $(UNITS_DIR)/$(bench)/sim.err | head -5 | sed 's/^/  /'; \
	  fi;) \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Each bench on its change
# ----------------------------------------------------------------------------

# A fresh copy of the 1.2 RTL per change, with that one patch. A change is
# caught only if the patch applied, the file changed and the bench stopped
# on its own $error naming the signal. A copy that fails to compile or a
# patch that fails is an error of this target, not a catch.
# $(call unit_bad,change,copy,patch,file,bench)
define unit_bad
rm -rf $(2)/rtl; mkdir -p $(2); cp -r $(UNITS_RTL) $(2)/; \
if ! patch -p1 -d $(2) < $(3) > $(2)/patch.log 2>&1; then \
  printf '%-22s %-14s error: %s did not apply\n' $(1) $(5) $(3); failed=$$((failed + 1)); \
elif cmp -s $(UNITS_RTL)/$(patsubst rtl/%,%,$(4)) $(2)/$(4); then \
  printf '%-22s %-14s error: %s left %s unchanged\n' $(1) $(5) $(3) $(4); failed=$$((failed + 1)); \
else \
  sed -i 's|^$(UNITS_RTL)/|$(2)/rtl/|' $(2)/rtl/files.f; \
  $(call unit_run,$(2),$(2)/rtl,$(5)); \
  own_errors="^ERROR: tests/units/$(unit_top_$(5))\.sv:[0-9]*:"; \
  if $(unit_passed); then \
    printf '%-22s %-14s missed\n' $(1) $(5); failed=$$((failed + 1)); \
  elif [ $$status -ne 0 ] && grep -q "$$own_errors.*\b$(unit_signal_$(1))\b" $$log; then \
    printf '%-22s %-14s caught, %s errors\n' $(1) $(5) $$(grep -c "$$own_errors" $$log); \
    grep -m 1 "$$own_errors.*\b$(unit_signal_$(1))\b" $$log | sed 's/^/  /'; \
  elif grep -q "$$own_errors" $$log; then \
    printf '%-22s %-14s missed, failed on other checks, log in %s\n' $(1) $(5) $$log; \
    failed=$$((failed + 1)); \
  else \
    printf '%-22s %-14s error: no check of the bench failed, status %s, log in %s\n' $(1) $(5) $$status $$log; \
    grep -h 'error' $(2)/sim.err | head -3 | sed 's/^/  /'; \
    failed=$$((failed + 1)); \
  fi; \
fi
endef

unit-benches-bad:
	$(unit_prepare)
	@test -f $(UNITS_TABLE) || { echo "unit-benches-bad: no table $(UNITS_TABLE)"; exit 1; }
	$(if $(UNIT_CHANGES),,$(error unit-benches-bad: no change in $(UNITS_TABLE)))
	$(foreach change,$(UNIT_CHANGES),$(if $(unit_signal_$(change)),,$(error unit-benches-bad: no signal for $(change))))
	@failed=0; \
	$(foreach change,$(UNIT_CHANGES), \
	  $(call unit_bad,$(change),$(UNITS_DIR)/bad/$(change),$(call unit_column,$(change),3),$(call unit_file,$(change)),$(call unit_column,$(change),4));) \
	test $$failed -eq 0
