# Abstract of the final layout

set load_db $::env(INPUT_DB)
source flow/load.tcl

# Write the abstract
# The block owns every layer over its die, and its supply pins are the M9 straps there.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "Abstract: $::env(VIEW_LEF)"
