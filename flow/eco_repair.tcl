# Repair after the timing ECO

source flow/load_clocked.tcl
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
source flow/extracted_constraints.tcl

# Repair on extracted wires
# Sign-off read hold at FF 0.27 ps short at a request entry's scan input on run route-6, where the flow had repaired
# hold to a margin of 0, and 0.78 ps short at four scan inputs of the response output registers on run eco-3, where
# it had kept 3 ps in hand; it now keeps 5 ps. Shift paths are free for hold repair.
set eco_hold_margin 5
set eco_repair_rounds 4
repair_extracted_timing $eco_repair_rounds $eco_hold_margin $extract_args [list -droute_time_limit $route_time_limit] 1

# Fill, check, save and report
set stage_name eco
set design_name 8_eco
source flow/routed_finish.tcl
