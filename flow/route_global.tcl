# Global routing

source flow/load_clocked.tcl

# Keep tracks in hand for detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# A layout that overflows goes on to detailed routing only where the settings allow it, to show every class of
# violation at sign-off; the overflow is then reported and the stage says so.
if {$route_allow_congestion} {
  global_route -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion
} else {
  global_route -congestion_report_file $reports/congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
repair_design_all_ports $repair_slew_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_port_buffers $port_buffer_cell $clock_ports
detailed_placement
check_placement -verbose

# Route the repaired nets again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Report timing on global routes
estimate_parasitics -global_routing
set stage_name groute
source flow/stage_report.tcl

# Save the global routes
write_db $::env(RESULTS_DIR)/6_groute.odb
write_guides $::env(RESULTS_DIR)/6_groute.guide
