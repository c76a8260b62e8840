# ============================================================================
# own_verdict.mk
# Own-check summaries judged against the pending list
# ============================================================================

OWN_PENDING_LIST ?= signoff/pending

# A failed own check is open, not failed, where its row stands on the
# pending list. A listed check that passes fails the verdict, so that the
# row is taken off, and so does a check without a verdict.
# $(call own_verdict,summary,checks,check:row pairs)
define own_verdict
	@test -f $(1) || { echo "own checks: no summary $(1)"; exit 1; }
	@failed=0; \
	for check in $(2); do \
	  verdict=$$(awk -v check=$$check '$$1 == check { print $$2 }' $(1)); \
	  row=$$(printf '%s\n' $(3) | awk -F: -v check=$$check '$$1 == check { print $$2 }'); \
	  listed=$$( [ -n "$$row" ] && grep -q "^$$row[[:space:]]" $(OWN_PENDING_LIST) && echo yes); \
	  case "$$verdict:$$listed" in \
	    PASS:) ;; \
	    FAIL:yes) echo "own checks: $$check open, listed as $$row";; \
	    PASS:yes) echo "own checks: $$check passed but stands as $$row on $(OWN_PENDING_LIST)"; failed=$$((failed + 1));; \
	    FAIL:) echo "own checks: $$check failed and is not listed"; failed=$$((failed + 1));; \
	    *) echo "own checks: $$check has no verdict"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	echo "own checks: $$failed failed beyond the pending list"; \
	test $$failed -eq 0
endef

# Releases 1.0, 1.1 and 1.2 take a new leg's first converter words into
# the open trace, which the clock-switch test finds on their RTL and
# netlists. Their layouts stay as signed off.
#   own check                  pending row
RELEASE_OWN_PENDING := clock-switch:release_clock_switch clock-switch-netlist:release_clock_switch \
                       clock-switch-netlist-bad:release_clock_switch

.PHONY: own-verdict-bad

# Three summaries that the verdict must refuse: a listed check that
# passes, an unlisted failure and a check without a verdict
OWN_VERDICT_BAD := $(or $(BUILD),build)/own_verdict_bad

own-verdict-bad:
	@mkdir -p $(OWN_VERDICT_BAD)
	@printf 'scan-shift PASS\nclock-switch PASS\n' > $(OWN_VERDICT_BAD)/listed_pass.txt
	@printf 'scan-shift FAIL\nclock-switch FAIL\n' > $(OWN_VERDICT_BAD)/unlisted_fail.txt
	@printf 'scan-shift PASS\n' > $(OWN_VERDICT_BAD)/no_verdict.txt
	@printf 'release_clock_switch  a listed miss\n' > $(OWN_VERDICT_BAD)/pending
	@for case in listed_pass unlisted_fail no_verdict; do \
	  if $(MAKE) --no-print-directory own-verdict-case OWN_VERDICT_CASE=$(OWN_VERDICT_BAD)/$$case.txt \
	      OWN_PENDING_LIST=$(OWN_VERDICT_BAD)/pending > $(OWN_VERDICT_BAD)/$$case.log 2>&1; then \
	    echo "own-verdict-bad: $$case went through"; exit 1; fi; \
	  grep 'own checks: ' $(OWN_VERDICT_BAD)/$$case.log | grep -v 'failed beyond' | sed "s/^/$$case: /"; \
	done
	@printf 'scan-shift PASS\nclock-switch FAIL\n' > $(OWN_VERDICT_BAD)/control.txt
	@$(MAKE) --no-print-directory own-verdict-case OWN_VERDICT_CASE=$(OWN_VERDICT_BAD)/control.txt \
	  OWN_PENDING_LIST=$(OWN_VERDICT_BAD)/pending > $(OWN_VERDICT_BAD)/control.log 2>&1 || \
	  { cat $(OWN_VERDICT_BAD)/control.log; echo "own-verdict-bad: the control summary failed"; exit 1; }
	@echo "own-verdict-bad: failed as expected on all three, control passed"

own-verdict-case:
	$(call own_verdict,$(OWN_VERDICT_CASE),scan-shift clock-switch,clock-switch:release_clock_switch)
