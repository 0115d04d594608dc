# ==============================================================================
# bench.mk: Verilator build and runs of the top-level testbench
# ==============================================================================

BENCH_DIR     := $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 1.111
BENCH_RUNS    := workload idle core_reset apb_reset backpressure shapes registers \
                 slow_reader long_stream random.1 random.2

BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS  := $(filter-out $(BENCH_RTL),models/fakeram_256x128.sv models/fakeregfile_128x64.sv)
BENCH_CELLS   := tb/vbin_icg_model.sv
BENCH_SOURCES := tb/vbin_ref_model.sv tb/vbin_tb_pkg.sv tb/vbin_axi_slave.sv tb/vanikoro_bin_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/vanikoro_bin_tb

.PHONY: bench bench-build bench-force

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
	    --top-module vanikoro_bin_tb --Mdir $(BENCH_DIR)/obj -o $(abspath $@) \
	    $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A run name is the test, with the seed after a dot (random.2 is +test=random +seed=2).
bench-%: $(BENCH_BINARY) bench-force
	@test="$(word 1,$(subst ., ,$*))"; seed="$(word 2,$(subst ., ,$*))"; \
	start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$$test $${seed:+"+seed=$$seed"} +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$*.log 2>&1 || true; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_DIR)/$*.log; then \
	    printf '%-14s PASS  %6.2f s\n' $* $$seconds; \
	else \
	    printf '%-14s FAIL  %6.2f s  (%s)\n' $* $$seconds $(BENCH_DIR)/$*.log; exit 1; \
	fi

bench: $(BENCH_BINARY)
	$(MAKE) --no-print-directory -k -j $(BENCH_THREADS) $(addprefix bench-,$(BENCH_RUNS))
	@grep -h '^FIGURE' $(BENCH_DIR)/workload.log

bench-force:
