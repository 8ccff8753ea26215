# LLC sub-bank build

.PHONY: check picture all bench model synth floorplan place early check-floorplan equiv clean signoff signoff-own power-sources power-sources-current picture-final

all: place

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tb/bench.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/layout_checks.mk

clean:
	rm -rf build/*

# Picture of the placed layout
picture: $(PLACE_DEF)
	LAYOUT_DEF=$(PLACE_DEF) LAYOUT_PICTURE=build/place/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > build/place/picture.log 2>&1 || { tail -n 20 build/place/picture.log; exit 1; }
	test -s build/place/layout.png

# Picture of the final layout
picture-final: $(FINAL_GDS)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PICTURE=$(FINAL_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }
	test -s $(FINAL_DIR)/layout.png

# Test command of the project, as CI runs it
check:
	scripts/run_checks.sh

# Whole sign-off of the final layout
# The sign-off command runs every check on the final DEF and GDS; the project's own checks then run on the final
# netlist and layout. Each writes its verdict, and the target fails if any failed.
SIGNOFF_FULL := build/signoff/full
# Four checks at a time keep a design of this size within the machine's memory.
SIGNOFF_JOBS := 4

signoff: final power-sources-current bus-timing
	@mkdir -p build/signoff
	@echo "signoff: every check on $(FINAL_DEF) and $(FINAL_GDS), out in $(SIGNOFF_FULL)"
	@signoff run signoff/llc_subbank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL) > build/signoff/full.log 2>&1; status=$$?; \
	  tail -n 3 build/signoff/full.log; $(MAKE) -s signoff-own; own=$$?; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]

# The hit latency that the testbench measures is a goal of the limits, which sign-off judges from its FIGURE lines.
signoff-own: final
	@failed=0; \
	for target in "reset-check NETLIST=$(FINAL_NETLIST)" "scan-check NETLIST=$(FINAL_NETLIST)" \
	  "layout-figures DEF=$(FINAL_DEF)"; do \
	  echo "signoff-own: make $$target"; \
	  $(MAKE) -s $$target || { failed=$$((failed + 1)); echo "signoff-own: $$target FAILED"; }; \
	done; \
	echo "signoff-own: $$failed failed"; [ $$failed -eq 0 ]

# Power feed points of the drop analysis, on the floorplan's M9 straps
# signoff/power_sources.toml is generated and committed; sign-off stops if the floorplan has moved the straps.
power-sources: $(FLOORPLAN_DB)
	python3 scripts/power_sources.py $(FLOW_DIR)/1_floorplan.def signoff/power_sources.toml

power-sources-current: $(FLOORPLAN_DB)
	@mkdir -p build/signoff
	@python3 scripts/power_sources.py $(FLOW_DIR)/1_floorplan.def build/signoff/power_sources.toml > /dev/null
	@cmp -s build/signoff/power_sources.toml signoff/power_sources.toml || \
	  { echo "power-sources-current: signoff/power_sources.toml is stale; run make power-sources"; exit 1; }
