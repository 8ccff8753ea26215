# Stage reports

# Report timing, limits, clocks and area
# The stage has set its parasitics and its name.
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/${stage_name}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/${stage_name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_name}_electrical.txt
report_clock_skew > $reports/${stage_name}_skew.txt
report_clock_latency > $reports/${stage_name}_latency.txt
report_design_area > $reports/${stage_name}_area.txt
report_worst_slack -max
report_worst_slack -min
report_tns
puts [string trim [read [open $reports/${stage_name}_area.txt]]]

set block [ord::get_db_block]
source flow/stage_checks.tcl
