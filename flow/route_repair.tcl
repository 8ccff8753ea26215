# Repair on routed wires

source flow/load_clocked.tcl

# Repair on extracted wires
repair_routed_timing -rounds $routed_repair_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_time_limit $route_time_limit]

# Fill the rows
# Fillers without metal of their own go in after routing; decap cells there could break spacing to the wires.
filler_placement $filler_cells
global_connect

# Check the routes
# The kit's layers carry no antenna rules, so the antenna check has nothing to count; it runs to show that.
set antenna_faults [check_antennas -report_file $reports/antennas.txt]
puts "Antenna violations: $antenna_faults"
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
check_placement -verbose

# Save the routed design
# Extraction drops the router's patches, so the design is written first.
write_db $::env(RESULTS_DIR)/7_route.odb
write_def $::env(RESULTS_DIR)/7_route.def
write_verilog -remove_cells $netlist_removed_cells $::env(RESULTS_DIR)/7_route.v

# Report routed timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set stage_name route
source flow/stage_report.tcl

