# Detailed routing

source flow/load_clocked.tcl

# Route
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
write_db $::env(RESULTS_DIR)/7_1_route.odb
