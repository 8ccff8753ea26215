# Reset, scan and unit checks

VERIFY_DIR ?= build/verify

.PHONY: unit

# Unit benches under Verilator, each with the RTL it tests
UNIT_DIR := $(VERIFY_DIR)/unit
UNIT_JOBS ?= 3
UNIT_BENCHES := compressor decompressor ecc row_aligner axi_register_file
UNIT_SHARED := rtl/llc_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv tb/unit/unit_tb_pkg.sv
UNIT_RTL_compressor := rtl/compressor.sv
UNIT_RTL_decompressor := rtl/compressor.sv rtl/decompressor.sv
UNIT_RTL_ecc := rtl/ecc_encoder.sv rtl/ecc_decoder.sv
UNIT_RTL_row_aligner := rtl/row_aligner.sv
UNIT_RTL_axi_register_file := rtl/reset_synchronizer.sv rtl/axi_register_file.sv rtl/event_counters.sv
UNIT_BINARIES := $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench)/obj/V$(bench)_tb)

define UNIT_BUILD
$(UNIT_DIR)/$(1)/obj/V$(1)_tb: $(UNIT_SHARED) $(UNIT_RTL_$(1)) tb/unit/$(1)_tb.sv
	@mkdir -p $(UNIT_DIR)/$(1)/obj
	@echo "unit: building $(1)_tb"
	@verilator --binary --timing -j $(UNIT_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(1)_tb -Mdir $(UNIT_DIR)/$(1)/obj -o V$(1)_tb $$^ > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_DIR)/$(1)/build.log; echo "unit: FAIL, $(1)_tb did not build"; exit 1; }
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call UNIT_BUILD,$(bench))))

# Run each bench, print its verdict and time, and fail if any did not pass
unit: $(UNIT_BINARIES)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench/run.log; \
	  start=$$(date +%s%N); \
	  $(UNIT_DIR)/$$bench/obj/V$${bench}_tb > $$log 2>&1; \
	  status=$$?; end=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS" ]; then result=PASS; \
	  else failed=$$((failed + 1)); result="FAIL (exit $$status): $$(grep -m 1 'ERROR\|UNIT FAIL\|watchdog' $$log | cut -c 1-140)"; fi; \
	  elapsed=$$(( (end - start) / 10000000 )); \
	  printf 'unit %-20s %3d.%02d s  %s\n' $${bench}_tb $$((elapsed / 100)) $$((elapsed % 100)) "$$result"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit: FAIL, $$failed of $(words $(UNIT_BENCHES)) benches failed"; exit 1; fi; \
	echo "unit: PASS, $(words $(UNIT_BENCHES)) benches"
