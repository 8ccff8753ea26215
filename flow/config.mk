# Design and platform

ifndef FLOW_CONFIG_MK
FLOW_CONFIG_MK := 1

DESIGN_TOP := llc_subbank
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_HOME ?= /opt/signoff

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
PLACE_DIR := build/place
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
PLACE_DEF := $(PLACE_DIR)/4_place.def
PLACE_NETLIST := $(PLACE_DIR)/4_place.v
CTS_DIR := build/cts
ROUTE_DIR := build/route
FINAL_DIR := build/final
CTS_DB := $(CTS_DIR)/5_cts.odb
GROUTE_DB := $(ROUTE_DIR)/6_groute.odb
ROUTE_DB := $(ROUTE_DIR)/7_route.odb
FINAL_DEF := $(FINAL_DIR)/llc_subbank.def
FINAL_NETLIST := $(FINAL_DIR)/llc_subbank.v
FINAL_GDS := $(FINAL_DIR)/llc_subbank.gds

# Platform views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := RVT LVT SLVT
LIB_GROUPS = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
  SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt),SS)))
FAST_LIB_FILES := $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt),FF)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The platform bars the smallest drive strengths for pin access. DFFHQx4 has no scan twin and the scan cells
# have no asynchronous controls, so registers map to DFFHQN alone; synthesis bars the scan cells as well,
# which the floorplan swaps in.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

export PLATFORM_DIR LIB_FILES FAST_LIB_FILES MACRO_LIBS TECH_LEF SC_LEFS MACRO_LEFS DONT_USE_CELLS

# Rebuild a stage only when the content of its inputs changed
fresh = test -f $(1) && sha256sum $(2) | cmp -s - $(1).inputs
record = sha256sum $(2) > $(1).inputs

# OpenROAD, for the extraction with the kit's rules that the last routed repair times (flow/kit_extract.tcl), and for
# the slow corner's reference registers that it counts the port budgets from (flow/port_reference.tcl)
KIT_EXTRACT := openroad -no_splash -exit
KIT_TIMER := openroad -no_splash -exit

# Run a stage script and keep its log
# $(call run_stage,NAME,SCRIPT,LOG,INPUT_DB)
# A stage also fails where a constraint matches nothing.
run_stage = echo "$(1): $(2), log in $(3)"; \
  INPUT_DB=$(4) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(dir $(3)) REPORTS_DIR=$(dir $(3))reports \
  $(PNR) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }; \
  if grep -q "$(PNR_SDC_NO_MATCH)" $(3); then grep "$(PNR_SDC_NO_MATCH)" $(3) | head -n 5; \
    echo "$(1): a constraint matches nothing"; exit 1; fi

endif
