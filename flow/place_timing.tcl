# Timing-driven placement

set load_db $::env(INPUT_DB)
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -]

# Set repair prices
# Registers with far loads, such as the bank select that steers every row register, are copied by place.
set_repair_prices $area_per_period

# Place for timing
global_placement -timing_driven -incremental -density $place_density

# Buffer ports
buffer_ports
# Case analysis keeps scan_en out of port buffering, yet it drives every scan flip-flop and clock gate, so its net gets a tree here too.
estimate_parasitics -placement
repair_design_all_ports $repair_slew_margin $repair_cap_margin

# Connect the supply pins of new cells
global_connect

# Save timing placement
write_db $::env(RESULTS_DIR)/3_timing.odb
write_def $::env(RESULTS_DIR)/3_timing.def
report_worst_slack -max
report_tns
