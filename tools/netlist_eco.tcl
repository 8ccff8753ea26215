# Netlist ECO

source flow/settings.tcl
set_thread_count $thread_count

# Read views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the netlist of the freeze
read_verilog $::env(ECO_BASE)
link_design $design_top
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Give its registers, macros and ports the logic of the RTL's netlist
set changed [update_netlist $::env(ECO_TARGET)]
set after [llength [$block getInsts]]
puts "Netlist ECO: $changed nets changed, $before cells before and $after after"

# Write the netlist
write_verilog $::env(ECO_OUT)
