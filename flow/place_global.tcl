# Global placement

set load_db $::env(INPUT_DB)
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -]

# Place by wire length
# This first placement only gives the scan flip-flops their places, by which the chains are stitched.
global_placement -density $place_density -skip_io

# Save global placement
write_db $::env(RESULTS_DIR)/2_global.odb
write_def $::env(RESULTS_DIR)/2_global.def
