# top-level testbench, built once with Verilator and run once per test
ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
BENCH_DEPTH ?=
BENCH_TESTS := workload latency,fence_burst order iso,fence_slice voter,fence_b ecc scrub regs resets protocol,fence_order stream tail,starve,reuse
BENCH_PERIOD_NS := 12.5
BENCH_THREADS := 4
TEST ?= workload

# BENCH_DEPTH builds the bench against a copy of tou.sv with that default TRACKER_DEPTH, in a folder of its own
ifeq ($(BENCH_DEPTH),)
BENCH_DIR ?= $(BUILD)/bench
BENCH_TOP_RTL := $(ROOT)/rtl/tou.sv
else
BENCH_DIR ?= $(BUILD)/bench$(BENCH_DEPTH)
BENCH_TOP_RTL := $(BENCH_DIR)/rtl/tou.sv
endif

BENCH_RTL := $(sort $(wildcard $(ROOT)/rtl/*_pkg.sv)) \
             $(filter-out %_pkg.sv $(ROOT)/rtl/tou.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
             $(BENCH_TOP_RTL)
BENCH_MODELS := $(sort $(wildcard $(ROOT)/tb/models/*.v $(ROOT)/tb/models/*.sv))
BENCH_SOURCES := $(ROOT)/model/tou_model.sv \
                 $(ROOT)/tb/tou_master_model.sv \
                 $(ROOT)/tb/tou_memory_model.sv \
                 $(ROOT)/tb/tou_bench_if.sv \
                 $(ROOT)/tb/tou_harness.sv \
                 $(ROOT)/tb/tou_tests.sv \
                 $(ROOT)/tb/tou_stream_check.sv \
                 $(ROOT)/tb/tou_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/tou_tb

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_DIR)/rtl/tou.sv: $(ROOT)/rtl/tou.sv
	@mkdir -p $(dir $@)
	sed -E 's/^( *parameter int TRACKER_DEPTH = )[0-9]+/\1$(BENCH_DEPTH)/' $< > $@
	@grep -q '^ *parameter int TRACKER_DEPTH = $(BENCH_DEPTH)$$' $@ \
	  || { echo "TRACKER_DEPTH default not found in rtl/tou.sv"; rm -f $@; exit 1; }

# same options as the sign-off build: X values start unique, cell models functional
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  -j $(BENCH_THREADS) --top-module tou_tb --Mdir $(BENCH_DIR)/obj -o tou_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# every run, with its verdict and time; a run passes on a last line of BENCH PASS
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for name in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$name.log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$name.log; then \
	    printf '%-10s PASS %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-10s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m 1 -e ERROR -e '%Error' $(BENCH_DIR)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE ' $(BENCH_DIR)/$$name.log || true; \
	done; \
	test $$failed -eq 0

bench-one: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +verilator+seed+1 +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS)
