# Reset, scan and unit checks

VERIFY_DIR ?= build/verify

.PHONY: unit reset-check reset-check-selftest scan-check scan-check-selftest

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

# Four-state simulator and its option that names the top, from tools/tools.mk
export FOUR_STATE_SIM FOUR_STATE_TOP

# Bench package, SRAM models and the clock gate model that gate and RTL runs share
SIM_MODELS := tb/llc_tb_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
export SIM_MODELS

# Cell models made from the kit's, one file for each threshold flavour
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(VERIFY_DIR)/cells/cells_,R.v L.v SL.v)

$(CELL_MODELS) &: scripts/cell_models.sh
	@scripts/cell_models.sh $(KIT_CELL_MODELS) $(VERIFY_DIR)/cells

# Reset check
# It runs the RTL, and the gate netlist that NETLIST names when given.
NETLIST ?=
RESET_HOLD_CYCLES ?= 10

reset-check: $(if $(NETLIST),$(CELL_MODELS))
	@RESET_CHECK_DIR=$(VERIFY_DIR)/reset_check RESET_CHECK_RTL="$(RTL_FILES)" RESET_HOLD_CYCLES=$(RESET_HOLD_CYCLES) \
	  NETLIST=$(NETLIST) CELL_MODELS="$(CELL_MODELS)" scripts/reset_check.sh

# Remove the reset from awready in a copy of the register file, and expect the check to find awready up in the reset
RESET_SELFTEST_DIR := $(VERIFY_DIR)/reset_selftest
RESET_SELFTEST_RTL := $(patsubst rtl/axi_register_file.sv,$(RESET_SELFTEST_DIR)/axi_register_file.sv,$(RTL_FILES))

reset-check-selftest:
	@mkdir -p $(RESET_SELFTEST_DIR)
	@sed 's/s_axi_awready <= ~ports_blocked & /s_axi_awready <= /' rtl/axi_register_file.sv > $(RESET_SELFTEST_DIR)/axi_register_file.sv
	@if [ "$$(diff rtl/axi_register_file.sv $(RESET_SELFTEST_DIR)/axi_register_file.sv | grep -c '^>')" -ne 1 ]; then \
	  echo "reset-check-selftest: FAIL, the awready line was not found in rtl/axi_register_file.sv"; exit 1; fi
	@echo "reset-check-selftest: awready without its reset in $(RESET_SELFTEST_DIR)/axi_register_file.sv"
	@RESET_CHECK_DIR=$(RESET_SELFTEST_DIR) RESET_CHECK_RTL="$(RESET_SELFTEST_RTL)" RESET_HOLD_CYCLES=$(RESET_HOLD_CYCLES) \
	  NETLIST= scripts/reset_check.sh > $(RESET_SELFTEST_DIR)/check.log 2>&1; \
	  status=$$?; grep "FAIL" $(RESET_SELFTEST_DIR)/check.log | head -n 5; \
	  if [ $$status -eq 0 ]; then echo "reset-check-selftest: FAIL, the check passed the broken copy"; exit 1; fi; \
	  if ! grep -q "AXI readies awready, wready, arready = 1.. during the reset" $(RESET_SELFTEST_DIR)/check.log; then \
	    echo "reset-check-selftest: FAIL, the check failed without naming awready high in the reset"; exit 1; fi; \
	  echo "reset-check-selftest: PASS, the check failed on awready without its reset"

# Scan shift check of the netlist that NETLIST names, against the flow's chain report
SCAN_CHAINS ?= $(PLACE_DIR)/reports/scan_chains.txt

scan-check: $(CELL_MODELS)
	@if [ -z "$(NETLIST)" ]; then echo "scan check: FAIL, give the netlist as NETLIST=FILE"; exit 1; fi
	@CELL_MODELS="$(CELL_MODELS)" scripts/scan_check.sh $(NETLIST) $(SCAN_CHAINS) $(VERIFY_DIR)/scan_check

# Rewire one scan input in a copy of the netlist, and expect the shift to fail
# Input 1000 in the netlist's order takes the net on input 20000, which lies in another part of the chains.
SCAN_SELFTEST_DIR := $(VERIFY_DIR)/scan_selftest

scan-check-selftest: $(CELL_MODELS)
	@if [ -z "$(NETLIST)" ]; then echo "scan-check-selftest: FAIL, give the netlist as NETLIST=FILE"; exit 1; fi
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@python3 scripts/rewire_scan_input.py $(NETLIST) $(SCAN_SELFTEST_DIR)/rewired.v 1000 20000
	@CELL_MODELS="$(CELL_MODELS)" scripts/scan_check.sh $(SCAN_SELFTEST_DIR)/rewired.v $(SCAN_CHAINS) \
	  $(SCAN_SELFTEST_DIR) > $(SCAN_SELFTEST_DIR)/check.log 2>&1; \
	  status=$$?; grep "FAIL" $(SCAN_SELFTEST_DIR)/check.log | head -n 5; \
	  if [ $$status -eq 0 ]; then echo "scan-check-selftest: FAIL, the check passed the rewired copy"; exit 1; fi; \
	  if ! grep -q "chains differ" $(SCAN_SELFTEST_DIR)/check.log; then \
	    echo "scan-check-selftest: FAIL, the check failed before the shift compared the chains"; exit 1; fi; \
	  echo "scan-check-selftest: PASS, the shift found the rewired chain"
