# Detailed placement and repair

set load_db $::env(INPUT_DB)
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -]
set reports $::env(REPORTS_DIR)

# Pull port registers to their pins
# Port budgets hold only with the first and last registers near their pins. On run rtl-7, timing placement had left
# 83 response output registers up to 148 um from the south edge, and their output paths missed by up to 63 ps.
source flow/port_registers.tcl
pull_port_registers {south_west south_east north} $port_reach

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
restore_port_buffers $port_buffer_cell $clock_ports
detailed_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_paths.txt
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
foreach report {place_wns place_tns place_area} {
  puts [string trim [read [open $reports/$report.txt]]]
}

set block [ord::get_db_block]
set stage_name place
source flow/stage_checks.tcl

# Save placement
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v
