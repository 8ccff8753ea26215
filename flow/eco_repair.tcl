# Repair after the timing ECO

source flow/load_clocked.tcl
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
source flow/extracted_constraints.tcl

# Repair on extracted wires
# Shift paths are free for hold repair.
repair_extracted_timing $eco_repair_rounds $eco_hold_margin $extract_args [list -droute_time_limit $route_time_limit] 1

# Fill, check, save and report
set stage_name eco_repair
set design_name 8_2_eco
source flow/routed_finish.tcl
