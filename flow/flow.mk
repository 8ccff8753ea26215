# Layout flow

include flow/config.mk

FLOW_SCRIPTS := flow/config.mk flow/settings.tcl flow/load.tcl flow/port_buffers.tcl flow/port_registers.tcl $(FUNC_SDC) $(LAYOUT_HOOKS)
ECO_DB := $(ROUTE_DIR)/8_eco.odb
SWAP_DB := $(ROUTE_DIR)/8_4_swap.odb

.PHONY: register-places floorplan place cts groute route eco final bus-timing early check-floorplan check-floorplan-selftest check-routed check-routed-selftest

$(SYNTH_DIR) $(FLOW_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR):
	@mkdir -p $@/reports

# Floorplan
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/regions.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl | $(FLOW_DIR)
	@if $(call fresh,$@,$^); then echo "floorplan: inputs unchanged"; touch $@; else \
	  $(call run_stage,floorplan,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log,) && \
	  grep -h "^Core\|^Macro columns\|^Swapped\|^Placement regions" $(FLOW_DIR)/floorplan.log && $(call record,$@,$^); fi

# Placement
place: $(PLACE_DEF)

$(PLACE_DIR)/2_global.odb: $(FLOORPLAN_DB) $(FLOW_SCRIPTS) flow/place_global.tcl flow/register_places.txt | $(PLACE_DIR)
	@if $(call fresh,$@,$^); then echo "global placement: inputs unchanged"; touch $@; else \
	  $(call run_stage,global placement,flow/place_global.tcl,$(PLACE_DIR)/2_global.log,$<) && \
	  grep -h "^Register places\|GPL-1019\|GPL-1018" $(PLACE_DIR)/2_global.log && $(call record,$@,$^); fi

# Register places for the next global placement, from this layout's global placement
# flow/register_places.txt is generated and committed; run this only to move the seed to a new layout.
register-places: $(PLACE_DIR)/2_global.odb
	@test -n "$(PLACE_SOURCE)" || { echo "register-places: give PLACE_SOURCE, the run and commit of this layout"; exit 1; }
	python3 scripts/register_places.py $(PLACE_DIR)/2_global.def flow/register_places.txt "$(PLACE_SOURCE)"

$(PLACE_DIR)/2_scan.odb: $(PLACE_DIR)/2_global.odb $(FLOW_SCRIPTS) flow/scan_stitch.tcl | $(PLACE_DIR)
	@if $(call fresh,$@,$^); then echo "scan stitching: inputs unchanged"; touch $@; else \
	  $(call run_stage,scan stitching,flow/scan_stitch.tcl,$(PLACE_DIR)/2_scan.log,$<) && \
	  grep -h "^Scan flip-flops\|^Stitched" $(PLACE_DIR)/2_scan.log && $(call record,$@,$^); fi

$(PLACE_DIR)/3_timing.odb: $(PLACE_DIR)/2_scan.odb $(FLOW_SCRIPTS) flow/place_timing.tcl | $(PLACE_DIR)
	@if $(call fresh,$@,$^); then echo "timing placement: inputs unchanged"; touch $@; else \
	  $(call run_stage,timing placement,flow/place_timing.tcl,$(PLACE_DIR)/3_timing.log,$<) && \
	  grep -h "GPL-1019\|^worst slack\|^tns" $(PLACE_DIR)/3_timing.log && $(call record,$@,$^); fi

$(PLACE_DEF): $(PLACE_DIR)/3_timing.odb $(FLOW_SCRIPTS) flow/place_detail.tcl | $(PLACE_DIR)
	@if $(call fresh,$@,$^); then echo "detailed placement: inputs unchanged"; touch $@; else \
	  $(call run_stage,detailed placement,flow/place_detail.tcl,$(PLACE_DIR)/4_place.log,$<) && \
	  grep -h "^Port registers\|^worst slack\|^tns\|^Design area" $(PLACE_DIR)/4_place.log && $(call record,$@,$^); fi

$(PLACE_NETLIST): $(PLACE_DEF)

# Clock trees
cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DEF) $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/stage_report.tcl flow/cts.tcl | $(CTS_DIR)
	@if $(call fresh,$@,$^); then echo "clock trees: inputs unchanged"; touch $@; else \
	  $(call run_stage,clock trees,flow/cts.tcl,$(CTS_DIR)/5_cts.log,$(PLACE_DIR)/4_place.odb) && \
	  grep -h "CTS-0901\|^AXI clock\|^worst slack\|^tns\|^Design area" $(CTS_DIR)/5_cts.log && $(call record,$@,$^); fi

# Routing
groute: $(GROUTE_DB)

$(GROUTE_DB): $(CTS_DB) $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/load_clocked.tcl flow/stage_report.tcl flow/route_global.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "global routing: inputs unchanged"; touch $@; else \
	  $(call run_stage,global routing,flow/route_global.tcl,$(ROUTE_DIR)/6_groute.log,$<) && \
	  grep -h "GRT-0096\|^worst slack\|^tns\|^Design area" $(ROUTE_DIR)/6_groute.log && $(call record,$@,$^); fi

route: $(ROUTE_DB)

$(ROUTE_DIR)/7_1_route.odb: $(GROUTE_DB) $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/load_clocked.tcl flow/route_detail.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "detailed routing: inputs unchanged"; touch $@; else \
	  $(call run_stage,detailed routing,flow/route_detail.tcl,$(ROUTE_DIR)/7_1_route.log,$<) && \
	  grep -h "^Violations left\|DRT-9910" $(ROUTE_DIR)/7_1_route.log; $(call record,$@,$^); fi

$(ROUTE_DB): $(ROUTE_DIR)/7_1_route.odb $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/load_clocked.tcl flow/stage_report.tcl flow/routed_finish.tcl flow/route_repair.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "routed repair: inputs unchanged"; touch $@; else \
	  $(call run_stage,routed repair,flow/route_repair.tcl,$(ROUTE_DIR)/7_route.log,$<) && \
	  grep -h "^Antenna\|^worst slack\|^tns\|^Design area" $(ROUTE_DIR)/7_route.log && $(call record,$@,$^); fi

# Timing ECO on the routed design
eco: $(ECO_DB)

$(ROUTE_DIR)/8_1_eco.odb: $(ROUTE_DB) $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/extracted_constraints.tcl flow/load_clocked.tcl flow/hold_spare.tcl flow/route_eco.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "timing ECO: inputs unchanged"; touch $@; else \
	  $(call run_stage,timing ECO,flow/route_eco.tcl,$(ROUTE_DIR)/8_1_eco.log,$<) && \
	  grep -h "^ECO:\|^worst slack\|^tns" $(ROUTE_DIR)/8_1_eco.log && $(call record,$@,$^); fi

$(ROUTE_DIR)/8_2_eco.odb: $(ROUTE_DIR)/8_1_eco.odb $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/extracted_constraints.tcl flow/load_clocked.tcl flow/stage_report.tcl flow/routed_finish.tcl flow/gate_copies.tcl flow/eco_repair.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "repair after the ECO: inputs unchanged"; touch $@; else \
	  $(call run_stage,repair after the ECO,flow/eco_repair.tcl,$(ROUTE_DIR)/8_2_eco.log,$<) && \
	  grep -h "^Gate copies: .* [a-z]*$$\|^Antenna\|^Wiring\|^worst slack\|^tns\|^Design area" $(ROUTE_DIR)/8_2_eco.log && $(call record,$@,$^); fi

# The repair stage writes its DEF beside its database.
$(ROUTE_DIR)/8_2_eco.def: $(ROUTE_DIR)/8_2_eco.odb

# Parasitics of the kit's rules, extracted by OpenROAD (flow/kit_extract.tcl says why)
# $(call kit_extraction,NAME,LOG) in the rule of a SPEF whose first input is the DEF
kit_extraction = if $(call fresh,$@,$^); then echo "$(1): inputs unchanged"; touch $@; else \
  echo "$(1): flow/kit_extract.tcl, log in $(2)"; \
  KIT_DEF=$< KIT_SPEF=$@.new $(KIT_EXTRACT) flow/kit_extract.tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
  grep -q "^Parasitics written" $(2) || { tail -n 30 $(2); exit 1; }; \
  mv $@.new $@ && $(call record,$@,$^); fi

$(ROUTE_DIR)/8_2_eco.spef: $(ROUTE_DIR)/8_2_eco.def flow/config.mk flow/kit_extract.tcl | $(ROUTE_DIR)
	@$(call kit_extraction,kit extraction,$(ROUTE_DIR)/8_2_kit.log)

# Constraints that name the reference registers of one corner, from the netlist and the kit's parasitics of a layout
# (flow/port_reference.tcl says why)
# $(call kit_reference,NAME,LOG,CORNER,LIBERTY) in the rule of an SDC whose first two inputs are the netlist and the SPEF
kit_reference = if $(call fresh,$@,$^); then echo "$(1): inputs unchanged"; touch $@; else \
  echo "$(1): flow/port_reference.tcl, log in $(2)"; \
  REFERENCE_NETLIST=$< KIT_SPEF=$(word 2,$^) REFERENCE_CORNER=$(3) LIB_FILES="$(4)" REFERENCE_SDC=$@.new \
    DESIGN_TOP=$(DESIGN_TOP) SDC_FILE=$(FUNC_SDC) $(KIT_TIMER) flow/port_reference.tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; \
  if grep -q "$(VIEWS_SDC_NO_MATCH)" $(2); then grep "$(VIEWS_SDC_NO_MATCH)" $(2) | head -n 5; \
    echo "$(1): a constraint matches nothing"; exit 1; fi; \
  grep -h "^Reference register" $(2) && mv $@.new $@ && $(call record,$@,$^); fi

KIT_REFERENCE_INPUTS := $(FUNC_SDC) flow/config.mk flow/port_reference.tcl flow/named_reference.tcl

$(ROUTE_DIR)/8_2_eco_slow.sdc: $(ROUTE_DIR)/8_2_eco.v $(ROUTE_DIR)/8_2_eco.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,kit references at the slow corner,$(ROUTE_DIR)/8_2_reference_slow.log,slow,$(LIB_FILES))

$(ROUTE_DIR)/8_2_eco_fast.sdc: $(ROUTE_DIR)/8_2_eco.v $(ROUTE_DIR)/8_2_eco.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,kit references at the fast corner,$(ROUTE_DIR)/8_2_reference_fast.log,fast,$(FAST_LIB_FILES))

$(ROUTE_DIR)/8_2_eco.v: $(ROUTE_DIR)/8_2_eco.odb

# The kit stage runs twice: first on the parasitics of the repair after the ECO, then on those of its own first layout.
KIT_STAGE_INPUTS := $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/load_clocked.tcl flow/stage_report.tcl flow/routed_finish.tcl \
  flow/hold_spare.tcl flow/last_ends.tcl flow/eco_kit.tcl flow/slvt_share.tcl

$(ROUTE_DIR)/8_3_kit.odb: $(ROUTE_DIR)/8_2_eco.odb $(ROUTE_DIR)/8_2_eco.spef $(ROUTE_DIR)/8_2_eco_slow.sdc $(ROUTE_DIR)/8_2_eco_fast.sdc \
  $(KIT_STAGE_INPUTS) | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "first repair on the kit's parasitics: inputs unchanged"; touch $@; else \
	  export KIT_SPEF=$(ROUTE_DIR)/8_2_eco.spef KIT_SDC_SLOW=$(ROUTE_DIR)/8_2_eco_slow.sdc KIT_SDC_FAST=$(ROUTE_DIR)/8_2_eco_fast.sdc \
	    KIT_STAGE=eco_first KIT_DESIGN=8_3_kit; \
	  $(call run_stage,first repair on the kit's parasitics,flow/eco_kit.tcl,$(ROUTE_DIR)/8_3_kit.log,$<) && \
	  grep -h "^Kit parasitics\|^SLVT\|^Antenna\|^Wiring\|^worst slack\|^tns\|^Design area" $(ROUTE_DIR)/8_3_kit.log && \
	  $(call record,$@,$^); fi

$(ROUTE_DIR)/8_3_kit.def: $(ROUTE_DIR)/8_3_kit.odb

$(ROUTE_DIR)/8_3_kit.spef: $(ROUTE_DIR)/8_3_kit.def flow/config.mk flow/kit_extract.tcl | $(ROUTE_DIR)
	@$(call kit_extraction,second kit extraction,$(ROUTE_DIR)/8_3_kit_extract.log)

$(ROUTE_DIR)/8_3_kit_slow.sdc: $(ROUTE_DIR)/8_3_kit.v $(ROUTE_DIR)/8_3_kit.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,second kit references at the slow corner,$(ROUTE_DIR)/8_3_reference_slow.log,slow,$(LIB_FILES))

$(ROUTE_DIR)/8_3_kit_fast.sdc: $(ROUTE_DIR)/8_3_kit.v $(ROUTE_DIR)/8_3_kit.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,second kit references at the fast corner,$(ROUTE_DIR)/8_3_reference_fast.log,fast,$(FAST_LIB_FILES))

$(ROUTE_DIR)/8_3_kit.v: $(ROUTE_DIR)/8_3_kit.odb

$(ECO_DB): $(ROUTE_DIR)/8_3_kit.odb $(ROUTE_DIR)/8_3_kit.spef $(ROUTE_DIR)/8_3_kit_slow.sdc $(ROUTE_DIR)/8_3_kit_fast.sdc \
  $(KIT_STAGE_INPUTS) | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "repair on the kit's parasitics: inputs unchanged"; touch $@; else \
	  export KIT_SPEF=$(ROUTE_DIR)/8_3_kit.spef KIT_SDC_SLOW=$(ROUTE_DIR)/8_3_kit_slow.sdc KIT_SDC_FAST=$(ROUTE_DIR)/8_3_kit_fast.sdc \
	    KIT_STAGE=eco KIT_DESIGN=8_eco; \
	  $(call run_stage,repair on the kit's parasitics,flow/eco_kit.tcl,$(ROUTE_DIR)/8_eco.log,$<) && \
	  grep -h "^Kit parasitics\|^SLVT\|^Antenna\|^Wiring\|^worst slack\|^tns\|^Design area" $(ROUTE_DIR)/8_eco.log && $(call record,$@,$^); fi

# Threshold swaps timed from the reference registers of the kit stage's own layout (flow/final_swap.tcl says why)
$(ROUTE_DIR)/8_eco.def $(ROUTE_DIR)/8_eco.v: $(ECO_DB)

$(ROUTE_DIR)/8_eco.spef: $(ROUTE_DIR)/8_eco.def flow/config.mk flow/kit_extract.tcl | $(ROUTE_DIR)
	@$(call kit_extraction,final kit extraction,$(ROUTE_DIR)/8_eco_extract.log)

$(ROUTE_DIR)/8_eco_slow.sdc: $(ROUTE_DIR)/8_eco.v $(ROUTE_DIR)/8_eco.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,final references at the slow corner,$(ROUTE_DIR)/8_eco_reference_slow.log,slow,$(LIB_FILES))

$(ROUTE_DIR)/8_eco_fast.sdc: $(ROUTE_DIR)/8_eco.v $(ROUTE_DIR)/8_eco.spef $(KIT_REFERENCE_INPUTS) | $(ROUTE_DIR)
	@$(call kit_reference,final references at the fast corner,$(ROUTE_DIR)/8_eco_reference_fast.log,fast,$(FAST_LIB_FILES))

$(SWAP_DB): $(ECO_DB) $(ROUTE_DIR)/8_eco.spef $(ROUTE_DIR)/8_eco_slow.sdc $(ROUTE_DIR)/8_eco_fast.sdc $(FLOW_SCRIPTS) \
  flow/clocked_constraints.tcl flow/load_clocked.tcl flow/final_swap.tcl flow/slvt_share.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "final threshold swaps: inputs unchanged"; touch $@; else \
	  export KIT_SPEF=$(ROUTE_DIR)/8_eco.spef KIT_SDC_SLOW=$(ROUTE_DIR)/8_eco_slow.sdc KIT_SDC_FAST=$(ROUTE_DIR)/8_eco_fast.sdc; \
	  $(call run_stage,final threshold swaps,flow/final_swap.tcl,$(ROUTE_DIR)/8_4_swap.log,$<) && \
	  grep -h "^Final swap\|^SLVT\|^worst slack\|^tns" $(ROUTE_DIR)/8_4_swap.log && $(call record,$@,$^); fi

# Routed design against the stage checks, the router's rules and the pending list
check-routed: $(ECO_DB)
	@scripts/check_routed.sh $(ROUTE_DIR)/8_eco.log $(ROUTE_DIR)/reports/eco_drc_final.rpt signoff/pending

# Show the routed check failing on bad input
# Stage logs written in the stage's format: setup worse than the router_slack row, negative hold, a missing or
# unread reading and a rule violation must fail, and readings within the row must pass.
check-routed-selftest:
	@scripts/check_routed_selftest.sh $(ROUTE_DIR)/selftest

# Final views and GDS
final: $(FINAL_GDS)

$(FINAL_GDS): $(SWAP_DB) $(FLOW_SCRIPTS) flow/finish.tcl | $(FINAL_DIR)
	@if $(call fresh,$@,$^); then echo "final views: inputs unchanged"; touch $@; else \
	  $(call run_stage,final views,flow/finish.tcl,$(FINAL_DIR)/finish.log,$<) && \
	  grep -h "^GDS" $(FINAL_DIR)/finish.log && $(call record,$@,$^); fi

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_GDS)

# Sign-off constraints and taps on the placed design
early: build/signoff/early/report.json

build/signoff/early/report.json: $(PLACE_DEF) $(FUNC_SDC) $(SHIFT_SDC) signoff/llc_subbank.toml signoff/llc_subbank.limits.toml
	@if $(call fresh,$@,$^); then echo "early: inputs unchanged"; touch $@; else \
	  mkdir -p build/signoff; echo "early: signoff on $(PLACE_DEF), out in build/signoff/early"; \
	  signoff run signoff/llc_subbank.toml --early $(PLACE_DEF) --out build/signoff/early > build/signoff/early.log 2>&1; \
	  status=$$?; tail -n 3 build/signoff/early.log; [ $$status -eq 0 ] || exit 1; \
	  $(call record,$@,$^); fi

# Placed design against the floorplan
check-floorplan: $(FLOW_DIR)/reports/check_floorplan.txt

$(FLOW_DIR)/reports/check_floorplan.txt: $(PLACE_DEF) $(FLOW_SCRIPTS) scripts/check_floorplan.tcl signoff/llc_subbank.limits.toml | $(FLOW_DIR)
	@if $(call fresh,$@,$^); then echo "check-floorplan: inputs unchanged"; cat $@; touch $@; else \
	  CHECK_DEF=$(PLACE_DEF) CHECK_REPORT=$@.new LIMITS=signoff/llc_subbank.limits.toml \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -h "^check\|^FAIL\|^PASS\|^ok\|^fail" $(FLOW_DIR)/check_floorplan.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS" $@.new || { echo "check-floorplan: FAIL"; exit 1; }; \
	  mv $@.new $@; $(call record,$@,$^); fi

# Show the floorplan check failing on bad input
# Two placements that must fail: the first global placement, whose chains are not stitched yet,
# and the final one with a data macro of bank 0 turned the wrong way.
SELFTEST_DIR := $(FLOW_DIR)/selftest

check-floorplan-selftest: $(PLACE_DEF) $(PLACE_DIR)/2_global.odb | $(FLOW_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@sed -e 's/^\(    - u_data_store.u_bank0_data3.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 N ;/' \
	  $(PLACE_DEF) > $(SELFTEST_DIR)/turned_macro.def
	@for def in $(PLACE_DIR)/2_global.def $(SELFTEST_DIR)/turned_macro.def; do \
	  CHECK_DEF=$$def CHECK_REPORT=$(SELFTEST_DIR)/$$(basename $$def .def).txt LIMITS=signoff/llc_subbank.limits.toml \
	  $(PNR) scripts/check_floorplan.tcl > $(SELFTEST_DIR)/$$(basename $$def .def).log 2>&1; status=$$?; \
	  grep -h "FAIL" $(SELFTEST_DIR)/$$(basename $$def .def).txt | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-selftest: the check passed $$def, which is bad"; exit 1; fi; \
	done; echo "check-floorplan-selftest: the check failed both bad placements, as it should"

# Stage timing of the planned buses on the routed, extracted design
BUS_TIMING := $(ROUTE_DIR)/reports/bus_timing.txt

bus-timing: $(BUS_TIMING)

$(BUS_TIMING): $(SWAP_DB) $(FLOW_SCRIPTS) flow/clocked_constraints.tcl flow/load_clocked.tcl flow/bus_timing.tcl | $(ROUTE_DIR)
	@if $(call fresh,$@,$^); then echo "bus timing: inputs unchanged"; cat $@; touch $@; else \
	  $(call run_stage,bus timing,flow/bus_timing.tcl,$(ROUTE_DIR)/bus_timing.log,$<) && \
	  cat $@ && $(call record,$@,$^); fi
