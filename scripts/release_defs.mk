# ============================================================================
# release_defs.mk
# Released layouts rebuilt to the byte
# ============================================================================

RELEASE_DEFS := tests/releases/final_def.sha256

.PHONY: release-defs-check release-defs-check-bad

# The DEF of each released layout that make rebuilt must equal the one that
# was signed off
release-defs-check: $(RELEASE_DEFS)
	@grep -v '^#' $(RELEASE_DEFS) > $(BUILD)/release_defs.sha256
	cd $(BUILD) && sha256sum --check --strict release_defs.sha256

# A copy of the 1.2 layout with one more byte must fail the same check
release-defs-check-bad: $(RELEASE_DEFS)
	@mkdir -p $(BUILD)/release_defs_bad/eco2/flow
	cp $(BUILD)/eco2/flow/final.def $(BUILD)/release_defs_bad/eco2/flow/final.def
	echo >> $(BUILD)/release_defs_bad/eco2/flow/final.def
	@grep '  eco2/' $(RELEASE_DEFS) > $(BUILD)/release_defs_bad/release_defs.sha256
	@if cd $(BUILD)/release_defs_bad && sha256sum --check --strict release_defs.sha256; then \
	  echo "release-defs-check-bad: a changed layout passed"; exit 1; fi
	@echo "release-defs-check-bad: failed as expected"
