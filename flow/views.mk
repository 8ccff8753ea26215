# Hand-off views

VIEWS_SPEF := $(FINAL_DIR)/$(DESIGN_TOP).spef
VIEWS_LEF := $(FINAL_DIR)/$(DESIGN_TOP).lef
VIEWS_SDC_SLOW := $(FINAL_DIR)/$(DESIGN_TOP)_slow.sdc
VIEWS_SDC_FAST := $(FINAL_DIR)/$(DESIGN_TOP)_fast.sdc
VIEWS_LIB_SLOW := $(FINAL_DIR)/$(DESIGN_TOP)_slow.lib
VIEWS_LIB_FAST := $(FINAL_DIR)/$(DESIGN_TOP)_fast.lib

.PHONY: views

views: $(FINAL_GDS) $(VIEWS_SPEF) $(VIEWS_LEF) $(VIEWS_SDC_SLOW) $(VIEWS_SDC_FAST) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_FAST)
	@for view in $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(filter-out $(FINAL_GDS),$^); do \
	  echo "views: $$view, $$(stat -c %s $$view) bytes"; done

# Parasitics of the final layout
# The kit's rules hold one corner, which the routed repairs and sign-off read at both the slow and the fast corner.
# The rule names the GDS as well, because make takes the final DEF for new only through the GDS's rule.
$(VIEWS_SPEF): $(FINAL_DEF) $(FINAL_GDS) flow/config.mk flow/kit_extract.tcl | $(FINAL_DIR)
	@if $(call fresh,$@,$^); then echo "final extraction: inputs unchanged"; touch $@; else \
	  echo "final extraction: flow/kit_extract.tcl, log in $(FINAL_DIR)/extract.log"; \
	  KIT_DEF=$< KIT_SPEF=$@.new $(KIT_EXTRACT) flow/kit_extract.tcl > $(FINAL_DIR)/extract.log 2>&1 \
	    || { tail -n 30 $(FINAL_DIR)/extract.log; exit 1; }; \
	  grep -q "^Parasitics written" $(FINAL_DIR)/extract.log || { tail -n 30 $(FINAL_DIR)/extract.log; exit 1; }; \
	  mv $@.new $@ && $(call record,$@,$^); fi

# Abstract
$(VIEWS_LEF): $(ECO_DB) $(FINAL_GDS) $(FLOW_SCRIPTS) flow/views_abstract.tcl | $(FINAL_DIR)
	@if $(call fresh,$@,$^); then echo "abstract: inputs unchanged"; touch $@; else \
	  export VIEW_LEF=$@; $(call run_stage,abstract,flow/views_abstract.tcl,$(FINAL_DIR)/abstract.log,$<) && \
	  grep -h "^Abstract" $(FINAL_DIR)/abstract.log && $(call record,$@,$^); fi

# Timing views, one session for each corner
# OpenROAD writes them, since sign-off times the layout with OpenROAD (tools/README.rst says why).
VIEWS_TIMER := openroad -no_splash -exit
# Messages of OpenROAD's timer for a constraint whose object is not found or whose lists are empty
VIEWS_SDC_NO_MATCH := STA-036[3-6]\|STA-0473

# $(call run_corner,CORNER,LIBERTY)
run_corner = if $(call fresh,$@,$^); then echo "$(1) timing views: inputs unchanged"; touch $@; else \
  echo "$(1) timing views: flow/views_corner.tcl, log in $(FINAL_DIR)/corner_$(1).log"; \
  LIB_FILES="$(2)" VIEW_CORNER=$(1) VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(VIEWS_SPEF) VIEW_LIB=$@.new \
  VIEW_SDC=$(FINAL_DIR)/$(DESIGN_TOP)_$(1).sdc SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(FINAL_DIR)/ REPORTS_DIR=$(FINAL_DIR)/reports \
  $(VIEWS_TIMER) flow/views_corner.tcl > $(FINAL_DIR)/corner_$(1).log 2>&1 || { tail -n 30 $(FINAL_DIR)/corner_$(1).log; exit 1; }; \
  if grep -q "$(VIEWS_SDC_NO_MATCH)" $(FINAL_DIR)/corner_$(1).log; then grep "$(VIEWS_SDC_NO_MATCH)" $(FINAL_DIR)/corner_$(1).log | head -n 5; \
    echo "$(1) timing views: a constraint matches nothing"; exit 1; fi; \
  grep -h "^worst slack\|^Reference\|^Mean\|^Crossing\|^Offset" $(FINAL_DIR)/corner_$(1).log && \
  mv $@.new $@ && $(call record,$@,$^); fi

$(VIEWS_LIB_SLOW): $(VIEWS_SPEF) $(FINAL_DEF) $(FUNC_SDC) flow/views_corner.tcl | $(FINAL_DIR)
	@$(call run_corner,slow,$(LIB_FILES))

$(VIEWS_LIB_FAST): $(VIEWS_SPEF) $(FINAL_DEF) $(FUNC_SDC) flow/views_corner.tcl | $(FINAL_DIR)
	@$(call run_corner,fast,$(FAST_LIB_FILES))

$(VIEWS_SDC_SLOW): $(VIEWS_LIB_SLOW)
$(VIEWS_SDC_FAST): $(VIEWS_LIB_FAST)
