# ============================================================================
# simulate.mk
# Testbench runs in the Poppy simulator
# ============================================================================

# Include after tb/bench.mk, whose model copies and run list this uses.

POPPY       ?= poppy
POPPY_SEED  ?= 1
POPPY_DIR   := $(BENCH_DIR)/poppy

.PHONY: bench-poppy

$(POPPY_DIR)/files.f: rtl/files.f tb/bench.f $(SRAM_MODELS)
	mkdir -p $(@D)
	cat rtl/files.f > $@
	for model in $(SRAM_MODELS) $(CELL_MODELS); do echo $$model >> $@; done
	cat tb/bench.f >> $@

bench-poppy: $(POPPY_DIR)/files.f
	@failed=0; \
	for name in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(POPPY_DIR)/files.f --top demod_tb --seed $(POPPY_SEED) \
	    --timescale 1ns/1ps $(MODEL_DEFINES) --cache $(POPPY_DIR)/cache \
	    +test=$$name +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/$$name.log 2> $(POPPY_DIR)/$$name.err; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(POPPY_DIR)/$$name.log)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$$name.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %s %6.2f s\n' $$name $$verdict $$seconds; \
	done; \
	test $$failed -eq 0
