# Detailed routing

set corners {slow fast}
set load_db $::env(INPUT_DB)
source flow/load.tcl
source flow/clocked_constraints.tcl
if {$signoff_aim} {
  aim_at_signoff
}
set reports $::env(REPORTS_DIR)
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Route
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
write_db $::env(RESULTS_DIR)/7_1_route.odb
