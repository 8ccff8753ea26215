# Hand-off views

VIEWS_SPEF := $(FINAL_DIR)/$(DESIGN_TOP).spef
VIEWS_LEF := $(FINAL_DIR)/$(DESIGN_TOP).lef
VIEWS_SDC_SLOW := $(FINAL_DIR)/$(DESIGN_TOP)_slow.sdc
VIEWS_SDC_FAST := $(FINAL_DIR)/$(DESIGN_TOP)_fast.sdc
VIEWS_LIB_SLOW := $(FINAL_DIR)/$(DESIGN_TOP)_slow.lib
VIEWS_LIB_FAST := $(FINAL_DIR)/$(DESIGN_TOP)_fast.lib

.PHONY: views pin-order check-pin-order check-pin-order-selftest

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
$(VIEWS_LEF): $(SWAP_DB) $(FINAL_GDS) $(FLOW_SCRIPTS) flow/views_abstract.tcl | $(FINAL_DIR)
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

$(VIEWS_LIB_SLOW): $(VIEWS_SPEF) $(FINAL_DEF) $(FUNC_SDC) flow/views_corner.tcl flow/named_reference.tcl | $(FINAL_DIR)
	@$(call run_corner,slow,$(LIB_FILES))

$(VIEWS_LIB_FAST): $(VIEWS_SPEF) $(FINAL_DEF) $(FUNC_SDC) flow/views_corner.tcl flow/named_reference.tcl | $(FINAL_DIR)
	@$(call run_corner,fast,$(FAST_LIB_FILES))

$(VIEWS_SDC_SLOW): $(VIEWS_LIB_SLOW)
$(VIEWS_SDC_FAST): $(VIEWS_LIB_FAST)

# Pin order
# flow/pin_order.txt is generated and committed, so that a new layout that moves a pin fails the check.
PIN_ORDER := flow/pin_order.txt
PIN_ORDER_SELFTEST := $(FINAL_DIR)/selftest

# Compare the pins of a DEF with the committed order
# $(call compare_pins,DEF,FOLDER)
compare_pins = python3 scripts/pin_order.py $(1) > $(2)/pin_order.txt && \
  if diff -u $(PIN_ORDER) $(2)/pin_order.txt > $(2)/pin_order.diff; then \
    echo "check-pin-order: PASS, $$(grep -vc '^\#' $(PIN_ORDER)) pins and supply shapes of $(1) as in $(PIN_ORDER)"; else \
    head -n 20 $(2)/pin_order.diff; echo "check-pin-order: FAIL, the pins of $(1) differ from $(PIN_ORDER)"; exit 1; fi

pin-order: $(FINAL_GDS)
	python3 scripts/pin_order.py $(FINAL_DEF) > $(PIN_ORDER).new
	mv $(PIN_ORDER).new $(PIN_ORDER)

check-pin-order: $(FINAL_GDS)
	@$(call compare_pins,$(FINAL_DEF),$(FINAL_DIR))

# Show the pin order check failing on bad input
# Three copies of the final DEF's pins: clk moved one M5 track along its edge, req_addr[0] and req_addr[1] swapped,
# and clk on M7.
check-pin-order-selftest: $(FINAL_GDS)
	@mkdir -p $(PIN_ORDER_SELFTEST)
	@sed -n '1,/^END PINS/p' $(FINAL_DEF) > $(PIN_ORDER_SELFTEST)/pins.def
	@awk '/^    - clk \+/ {pin = 1} pin && /\+ (PLACED|FIXED) \(/ {$$4 = $$4 + 48; pin = 0; $$0 = "        " $$0} {print}' \
	  $(PIN_ORDER_SELFTEST)/pins.def > $(PIN_ORDER_SELFTEST)/moved.def
	@sed -e 's/^    - req_addr\[0\] + NET req_addr\[0\] /    - swapped /' \
	  -e 's/^    - req_addr\[1\] + NET req_addr\[1\] /    - req_addr[0] + NET req_addr[0] /' \
	  -e 's/^    - swapped /    - req_addr[1] + NET req_addr[1] /' $(PIN_ORDER_SELFTEST)/pins.def > $(PIN_ORDER_SELFTEST)/swapped.def
	@awk '/^    - clk \+/ {pin = 1} pin && /\+ LAYER M5 / {sub(/M5/, "M7"); pin = 0} {print}' \
	  $(PIN_ORDER_SELFTEST)/pins.def > $(PIN_ORDER_SELFTEST)/layer.def
	@for case in moved swapped layer; do \
	  mkdir -p $(PIN_ORDER_SELFTEST)/$$case; \
	  if cmp -s $(PIN_ORDER_SELFTEST)/pins.def $(PIN_ORDER_SELFTEST)/$$case.def; then \
	    echo "check-pin-order-selftest: the $$case copy was not changed"; exit 1; fi; \
	  ( $(call compare_pins,$(PIN_ORDER_SELFTEST)/$$case.def,$(PIN_ORDER_SELFTEST)/$$case) ) > $(PIN_ORDER_SELFTEST)/$$case.txt 2>&1; \
	  if ! grep -q "^check-pin-order: FAIL, the pins" $(PIN_ORDER_SELFTEST)/$$case.txt; then \
	    cat $(PIN_ORDER_SELFTEST)/$$case.txt; echo "check-pin-order-selftest: the check did not fail the $$case pins, which is bad"; exit 1; fi; \
	  grep -h "^[-+][a-z]" $(PIN_ORDER_SELFTEST)/$$case.txt | sed "s/^/  $$case: /"; \
	done; echo "check-pin-order-selftest: the check failed all three bad pin sets, as it should"
