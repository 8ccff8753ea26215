# Team tools

include flow/config.mk

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SYNTH_THREADS := 4
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 3600
# Four-state simulator of the reset check
FOUR_STATE_THREADS := 3
FOUR_STATE_SIM := poppy sim --threads $(FOUR_STATE_THREADS) --timescale 1ns/1ps -nospecify
FOUR_STATE_TOP := --top

# Run a layout script
PNR = $(PNR_TOOL) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# Messages of the layout tool's timer for a constraint whose object is not found or whose lists are empty
PNR_SDC_NO_MATCH := STA-036[3-6]\|STA-0473
# Message of synthesis for a constraint line that it could not run
SYNTH_SDC_FAULT := SDC-00[0-9]

.PHONY: synth synth-units equiv

# Synthesis
# Synthesis reads a copy of the RTL, which the equivalence check then proves the netlist against, so that
# edits made while the flow runs cannot part the two.
RTL_SNAPSHOT = $(SYNTH_DIR)/rtl
SYNTH_RTL_DIR = $(SYNTH_DIR)/rtl_build
FROZEN_SNAPSHOT = $(SYNTH_DIR)/frozen_rtl
SYNTH_FROZEN_DIR = $(SYNTH_DIR)/frozen_build

# $(call synthesize,WHAT,SNAPSHOT,OUT)
synthesize = echo "synth: $(SYNTH_TOOL) on $(1), log in $(3)/synth.log"; mkdir -p $(3) && \
  SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(3) SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_SOURCES="$(addprefix $(2)/,$(RTL_FILES))" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
  SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
  SYNTH_CELL_LEFS="$(SC_LEFS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
  $(SYNTH_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }; \
  grep -h "FLOW-040\|PROOF-001" $(3)/synth.log; \
  if grep -q "$(SYNTH_SDC_FAULT)" $(3)/synth.log; then grep "$(SYNTH_SDC_FAULT)" $(3)/synth.log | head -n 5; \
    echo "synth: a constraint could not be read"; exit 1; fi

synth: $(SYNTH_NETLIST)

# Synthesize the RTL
$(SYNTH_RTL_DIR)/$(DESIGN_TOP).v: $(RTL_FILES) tools/synth.tcl flow/config.mk $(FUNC_SDC) | $(SYNTH_DIR)
	@if $(call fresh,$@,$^); then echo "synth: RTL inputs unchanged"; touch $@; else \
	  rm -rf $(RTL_SNAPSHOT) && mkdir -p $(RTL_SNAPSHOT) && cp --parents $(RTL_FILES) $(RTL_SNAPSHOT) && \
	  $(call synthesize,the RTL,$(RTL_SNAPSHOT),$(SYNTH_RTL_DIR)) && $(call record,$@,$^); fi

# Synthesize the RTL of the freeze, which the patch gives from a copy of the RTL
$(SYNTH_FROZEN_DIR)/$(DESIGN_TOP).v: $(RTL_FILES) eco/frozen_rtl.patch tools/synth.tcl flow/config.mk $(FUNC_SDC) | $(SYNTH_DIR)
	@if $(call fresh,$@,$^); then echo "synth: frozen RTL inputs unchanged"; touch $@; else \
	  rm -rf $(FROZEN_SNAPSHOT) && mkdir -p $(FROZEN_SNAPSHOT) && cp --parents $(RTL_FILES) $(FROZEN_SNAPSHOT) && \
	  patch -p1 -s -d $(FROZEN_SNAPSHOT) --no-backup-if-mismatch < eco/frozen_rtl.patch && \
	  $(call synthesize,the RTL of the freeze,$(FROZEN_SNAPSHOT),$(SYNTH_FROZEN_DIR)) && $(call record,$@,$^); fi

# Carry the changes of the RTL into the netlist of the freeze
# Cells of the frozen netlist that still serve stay, so that placement can start from the layout of the freeze.
$(SYNTH_NETLIST): $(SYNTH_FROZEN_DIR)/$(DESIGN_TOP).v $(SYNTH_RTL_DIR)/$(DESIGN_TOP).v tools/netlist_eco.tcl | $(SYNTH_DIR)
	@if $(call fresh,$@,$^); then echo "netlist ECO: inputs unchanged"; touch $@; else \
	  echo "netlist ECO: $(PNR_TOOL) tools/netlist_eco.tcl, log in $(SYNTH_DIR)/netlist_eco.log"; \
	  ECO_BASE=$< ECO_TARGET=$(word 2,$^) ECO_OUT=$@ $(PNR) tools/netlist_eco.tcl > $(SYNTH_DIR)/netlist_eco.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/netlist_eco.log; exit 1; }; \
	  grep -h "^Netlist ECO" $(SYNTH_DIR)/netlist_eco.log && $(call record,$@,$^); fi

synth-units: $(SYNTH_DIR)/units/units.txt

$(SYNTH_DIR)/units/units.txt: $(RTL_FILES) tools/synth.tcl tools/unit_cells.py $(FUNC_SDC) | $(SYNTH_DIR)
	@if $(call fresh,$@,$^); then echo "synth-units: inputs unchanged"; touch $@; else \
	  echo "synth-units: $(SYNTH_TOOL) with the hierarchy kept, log in $(SYNTH_DIR)/units/synth.log"; \
	  mkdir -p $(SYNTH_DIR)/units; \
	  SYNTH_KEEP_HIERARCHY=1 SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	  SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_CELL_LEFS="$(SC_LEFS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/units/synth.log; exit 1; }; \
	  python3 tools/unit_cells.py $(SYNTH_DIR)/units/cells.txt $(DESIGN_TOP) > $@ && cat $@ && \
	  $(call record,$@,$^); fi

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the build's real folder with the inputs below it.
EQUIV_RESULT = build/eqcheck/result.txt

equiv: $(EQUIV_RESULT)

EQUIV_NETLIST = $(PLACE_NETLIST)

$(EQUIV_RESULT): $(EQUIV_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/strip_scan_outputs.py
	@if $(call fresh,$@,$^); then echo "eqcheck: inputs unchanged"; cat $@; touch $@; else \
	  rm -rf build/eqcheck && mkdir -p build/eqcheck/in && \
	  echo "eqcheck: writing the reference without scan outputs" && \
	  $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIBS)) --remove-port scan_out \
	    -o build/eqcheck/in/reference.v $(addprefix $(RTL_SNAPSHOT)/,$(RTL_FILES)) > build/eqcheck/ref.log 2>&1 || { tail -n 20 build/eqcheck/ref.log; exit 1; }; \
	  python3 tools/strip_scan_outputs.py $(EQUIV_NETLIST) build/eqcheck/in/placed.v && \
	  cp -r $(SYNTH_RTL_DIR)/stages build/eqcheck/in/stages && \
	  sed -e "s|@LIBS@|$(foreach lib,$(LIB_FILES) $(MACRO_LIBS),'$(lib)',)|; s|,]|]|" \
	      -e "s|@THREADS@|$(EQUIV_THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck.yaml > build/eqcheck/job.yaml && \
	  echo "eqcheck: $(EQUIV_TOOL) on $(EQUIV_NETLIST), log in build/eqcheck/eqcheck.log" && \
	  cd "$$(realpath build/eqcheck)" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; cd $(CURDIR); \
	  tail -n 5 build/eqcheck/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status)"; exit 1; fi; \
	  echo "eqcheck: PASS, $(EQUIV_NETLIST) equals the RTL" | tee $@; \
	  $(call record,$@,$^); fi

# Installed tools
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) poppy signoff verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
