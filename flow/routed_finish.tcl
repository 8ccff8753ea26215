# Finish a routed stage

# Fill the rows
# Fillers without metal of their own go in after routing; decap cells there could break spacing to the wires.
filler_placement $filler_cells
global_connect

# Open rings of wire
# The router closed rings on M1 at clock leaf pins in runs rtl-4 and rtl-5 (five and seven), which the wiring check
# counts as faults.
puts "Route markers left after mending: [mend_routes]"

# Check the routes
# The kit's layers carry no antenna rules, so the antenna check has nothing to count; it runs to show that.
set antenna_faults [check_antennas -report_file $reports/${stage_name}_antennas.txt]
puts "Antenna violations: $antenna_faults"
detailed_route -check_only -output_drc $reports/${stage_name}_drc_final.rpt
check_placement -verbose
puts "Wiring faults: [count_wiring_faults]"

# Save the design
# Extraction drops the router's patches, so the design is written first.
write_db $::env(RESULTS_DIR)/$design_name.odb
write_def $::env(RESULTS_DIR)/$design_name.def
write_verilog -remove_cells $netlist_removed_cells $::env(RESULTS_DIR)/$design_name.v

# Report timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/stage_report.tcl
