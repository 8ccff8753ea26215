# Clock trees

set corners {slow fast}
set load_db $::env(INPUT_DB)
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -]
set reports $::env(REPORTS_DIR)
if {$signoff_aim} {
  aim_at_signoff
}

# Estimate clock wires on M5
# The platform's clock wire value is that of the lower layers, three times M5's resistance.
set_wire_rc -clock -layer $clock_layer

# Build the trees
set_repair_prices $area_per_period
# Clock gates sit at the leaves, next to their registers and macros, so that their enables see the clock as late
# as the registers that drive them.
# The SRAMs hang on the register tree with no latency of their own. Their write data arrive late, so clocking them
# ahead would cost setup; the tree's useful skew and hold repair place them instead.
set clock_gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
build_clock_trees $clock_root_buffer $clock_buffers $clock_sink_slew $clock_max_skew $clock_useful_skew $clock_gates

source flow/clocked_constraints.tcl

# Delay the AXI clock to the core clock's mean arrival
# axi_clk is divided from clk outside the block, so that the two reach the pins together, and its tree is small.
# Buffers at its root bring its registers to the core registers' mean arrival, which its data paths count from.
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set axi_port_net [get_nets -of_objects [get_ports axi_clk]]
set axi_root [lindex [get_pins -of_objects $axi_port_net -filter "direction == input"] 0]
set axi_delay_buffers 0
while {[mean_clock_arrival axi_clk slow] < $core_arrival - $axi_delay_step / 2} {
  set root_net [get_nets -of_objects $axi_root]
  insert_buffer -buffer_cell $axi_delay_buffer -net [get_full_name $root_net] -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr axi_delay_buffers
  estimate_parasitics -placement
  if {$axi_delay_buffers > 40} {
    error "axi_clk does not reach the core clock's mean arrival after 40 delay buffers"
  }
}
puts "AXI clock delay: $axi_delay_buffers buffers, mean arrival [format %.1f [mean_clock_arrival axi_clk slow]] ps against [format %.1f $core_arrival] ps of clk"

# Save the trees before repair
write_db $::env(RESULTS_DIR)/5_1_tree.odb

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_port_buffers $port_buffer_cell $clock_ports
detailed_placement
check_placement -verbose

# Report the trees and timing
estimate_parasitics -placement
set stage_name cts
source flow/stage_report.tcl

# Save the clock trees
write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
