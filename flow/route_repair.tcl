# Repair on routed wires

source flow/load_clocked.tcl

# Repair on extracted wires
repair_extracted_timing $routed_repair_rounds $hold_margin [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  [list -droute_time_limit $route_time_limit] 0

# Fill, check, save and report
set stage_name route
set design_name 7_route
source flow/routed_finish.tcl
