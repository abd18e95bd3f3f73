# Testbench runs in Verilator and Poppy

BENCH_DIR := build/tb
BENCH_THREADS := 3
BENCH_SEED ?= 1

BENCH_RTL := rtl/rcn_pkg.sv $(filter-out rtl/rcn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_TB := tb/rcn_tb_pkg.sv tb/rcn_ref_pkg.sv tb/rcn_random.sv tb/rcn_link.sv \
            tb/rcn_bench.sv tb/rcn_runs.sv tb/rcn_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_DATA := tests/cases/fp_vectors.txt

# One entry for each run, in the order of the sign-off configuration
BENCH_RUNS := workload idle random sameslot config errors root latency \
              reset_traffic reset_edges reset_random vectors
bench_args_random := +seed=1
bench_args_reset_random := +seed=5 +verilator+rand+reset+2 +verilator+seed+5

BENCH_VERILATOR := $(BENCH_DIR)/verilator/rcn_tb
BENCH_POPPY_FILES := $(BENCH_DIR)/poppy/files.f

.PHONY: bench bench-verilator bench-four-state bench-random-start

bench: bench-verilator

$(BENCH_VERILATOR): $(call src,$(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building with Verilator"
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module rcn_tb --Mdir $(BENCH_DIR)/verilator -o rcn_tb $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator/build.log; exit 1)

# Every run from the project root, as sign-off runs them
bench-verilator: $(BENCH_VERILATOR) $(call src,$(BENCH_DATA))
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in \
	    random) args="$(bench_args_random)";; \
	    reset_random) args="$(bench_args_reset_random)";; \
	    *) args="";; \
	  esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR) +test=$$run $$args +period_ns=1 > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/verilator/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    printf 'bench: %-14s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'bench: %-14s FAIL %6.2f s  see %s\n' $$run $$seconds $(BENCH_DIR)/verilator/$$run.log; \
	    failed=1; \
	  fi; \
	  sed -n 's/^FIGURE/bench:   FIGURE/p' $(BENCH_DIR)/verilator/$$run.log; \
	done; \
	exit $$failed

$(BENCH_POPPY_FILES): $(call src,$(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(BENCH_FILES) > $@

# Four-state runs in Poppy
# Workload activity
# The workload run on the RTL, dumped whole, which synthesis reads at each level's ports.
WORKLOAD_VCD := $(BUILD)/power/workload.vcd
WORKLOAD_SCOPE := rcn_tb/dut

$(WORKLOAD_VCD): $(BENCH_POPPY_FILES) $(call src,$(BENCH_DATA))
	@mkdir -p $(dir $@)
	@echo "bench: workload run with a dump for synthesis"
	poppy sim -f $(BENCH_POPPY_FILES) --top rcn_tb --seed 1 --threads $(BENCH_THREADS) \
	  --build-threads $(BENCH_THREADS) +test=workload +period_ns=1 -vcd $@.partial > $(dir $@)workload.log 2>&1
	grep -q '^BENCH PASS' $(dir $@)workload.log
	mv $@.partial $@

bench-four-state: $(BENCH_POPPY_FILES) $(call src,$(BENCH_DATA))
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in \
	    random) args="$(bench_args_random)";; \
	    reset_random) args="$(bench_args_reset_random)";; \
	    *) args="";; \
	  esac; \
	  poppy sim -f $(BENCH_POPPY_FILES) --top rcn_tb --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$run $$args +period_ns=1 > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/$$run.log \
	     && ! grep -q '^BENCH FAIL' $(BENCH_DIR)/poppy/$$run.log; then \
	    echo "bench: poppy $$run PASS"; \
	  else \
	    echo "bench: poppy $$run FAIL, see $(BENCH_DIR)/poppy/$$run.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Every run again with the node started from random two-state values
bench-random-start: $(BENCH_POPPY_FILES) $(call src,$(BENCH_DATA))
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f $(BENCH_POPPY_FILES) --top rcn_tb --seed $(BENCH_SEED) \
	    --two-state=random:$(BENCH_SEED) --two-state-module rcn_node \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$run +period_ns=1 > $(BENCH_DIR)/poppy/$$run.random.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/$$run.random.log \
	     && ! grep -q '^BENCH FAIL' $(BENCH_DIR)/poppy/$$run.random.log; then \
	    echo "bench: poppy random start $$run PASS"; \
	  else \
	    echo "bench: poppy random start $$run FAIL, see $(BENCH_DIR)/poppy/$$run.random.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
