# ============================================================================
# bench.mk
# Testbench build and runs in Verilator
# ============================================================================

BENCH_DIR    ?= $(or $(BUILD),build)/bench
BENCH_TESTS  := workload_hr workload_lr reset_sample reset_sys reset_ring clock_switch \
                backpressure config_writes extremes short_traces ring pmem
BENCH_PERIOD ?= 11.111
BENCH_JOBS   ?= 4

SRAM_SOURCE  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_SOURCE  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS  := $(BENCH_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                $(BENCH_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
CELL_MODELS  := $(CELL_SOURCE)/primitives.v $(CELL_SOURCE)/sky130_fd_sc_hd.v
CELL_FIXES   := tb/kit_cells.v
MODEL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
BENCH_SOURCES := $(shell grep -hv '^\s*\(#\|//\|$$\)' rtl/files.f tb/bench.f)

.PHONY: bench bench-cases

# SRAM models without their access messages
$(BENCH_DIR)/models/%.v: $(SRAM_SOURCE)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# Cases from the reference model
bench-cases:
	python3 tests/cases/generate.py

# Verilator build, own cell models first because the first definition wins
$(BENCH_DIR)/demod_tb: rtl/files.f tb/bench.f $(BENCH_SOURCES) $(SRAM_MODELS) $(CELL_FIXES)
	verilator --binary --timing -Wno-fatal -Wno-MODDUP --timescale 1ns/1ps $(MODEL_DEFINES) \
	  --top-module demod_tb -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj -o ../demod_tb \
	  $(CELL_FIXES) -f rtl/files.f $(SRAM_MODELS) $(CELL_MODELS) -f tb/bench.f \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Every run, one log each
bench: $(BENCH_DIR)/demod_tb
	@failed=0; \
	for name in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/demod_tb +test=$$name +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %s %6.2f s\n' $$name $$verdict $$seconds; \
	done; \
	test $$failed -eq 0
