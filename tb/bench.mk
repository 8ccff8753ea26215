# Top bench under Verilator

BENCH_DIR ?= build/bench
BENCH_FILES ?= tb/bench.f
BENCH_PERIOD_NS ?= 0.709
BENCH_JOBS ?= 4
BENCH_BINARY := $(BENCH_DIR)/obj/Vllc_subbank_tb

# Runs as test or test:seed
BENCH_RUNS ?= workload resets backpressure same_row evictions ecc compression registers random:1 random:2 random:3 random:4

BENCH_SOURCES := $(shell sed -e 's/\#.*//' $(BENCH_FILES) 2>/dev/null)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j $(BENCH_JOBS) --top-module llc_subbank_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -f $(BENCH_FILES) -Mdir $(BENCH_DIR)/obj -o Vllc_subbank_tb \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Run every run once, print its last line and time, and fail if any run did not pass
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  if [ "$$seed" = "$$run" ]; then args="+test=$$test"; name=$$test; \
	  else args="+test=$$test +seed=$$seed"; name=$$test-$$seed; fi; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; end=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$name.log; then \
	    failed=$$((failed + 1)); result="FAIL: $$( (grep -m 1 'BENCH FAIL\|Error\|Assertion' $(BENCH_DIR)/logs/$$name.log || echo "$$last") | cut -c 1-160)"; \
	  else result=PASS; fi; \
	  elapsed=$$(( (end - start) / 10000000 )); \
	  printf '%-14s %3d.%02d s  %s\n' $$name $$((elapsed / 100)) $$((elapsed % 100)) "$$result"; \
	done; \
	total_end=$$(date +%s%N); elapsed=$$(( (total_end - total_start) / 10000000 )); \
	printf 'bench total %d.%02d s, %d failed\n' $$((elapsed / 100)) $$((elapsed % 100)) $$failed; \
	test $$failed -eq 0
