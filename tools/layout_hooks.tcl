# Layout tool hooks

# Align the routing tracks to the cell grid
proc align_routing_tracks {} {
  align_tracks
}

# Raise the effort of every later step
# High effort places again around new logic and adds to setup repair, for two to six times the run time.
proc raise_layout_effort {} {
  set_effort high
}

# Set the repair prices and let repair copy registers with far loads
proc set_repair_prices {area_per_period} {
  set_opt_config -area_per_period $area_per_period -copy_registers any
}

# Repair slew and capacitance, ports under case analysis included
proc repair_design_all_ports {slew_margin cap_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Have timing and repairs foretell sign-off's reading of the layout
# Sign-off times extracted wires with their coupling taken as grounded capacitance and no crosstalk, so neighbours
# that switch are left out of the aim (-coupling 1). With them, the placed design read 430 ps worse than plain tables.
# Data delays are read as the Liberty tables give them (-share 1), as sign-off reads them: below 1.2 V the aim's
# default reads a quiet stage at 0.94 of its tables, and sign-off then read run eco-1 22.5 ps short on the request
# inputs and 19.7 ps short inside the block where this tool had read it 0.18 ps over.
proc aim_at_signoff {} {
  set_signoff_aim -coupling 1 -share 1
}

# Build the clock trees within a slew aim at the registers and a skew limit, with skew spent on data paths
# Large clock gates are copied next to their registers, so that each copy sees the clock late, as its registers do,
# gates and their copies sit at the leaves of the tree, latencies set on clock pins are built as skew, and the tree of
# axi_clk may wait for the core tree's registers that send it data.
proc build_clock_trees {root_buffer tree_buffers max_sink_slew max_skew useful_skew leaf_gates} {
  set_cts_config -leaf_gates $leaf_gates
  clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_sink_slew $max_sink_slew -max_skew $max_skew \
    -useful_skew $useful_skew -clone_clock_gates -latency_for_inputs trees -latency_as_skew
}

# Repair timing on extracted wires, with routing and extraction again after each round
# With narrow_misses 1 a round counts for any gain, and the last round moves the clocks of late registers.
proc repair_extracted_timing {rounds hold_margin extract_args route_args narrow_misses} {
  set options [list -rounds $rounds -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args]
  if {$narrow_misses} {
    lappend options -all_gains
  }
  repair_routed_timing {*}$options
}

# Open a session of edits on a routed design
proc begin_routed_edits {} {
  follow_edits
}

# Place and route the edits, extract, and return overflow, rule violations and slack
proc finish_routed_edits {extract_args} {
  return [follow_edits -detailed -extract_args $extract_args]
}

# Mend the router's markers and open rings of wire
proc mend_routes {} {
  return [finish_route]
}

# Count opens, dead ends and rings in the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}

# Stream out the layout with the kit's cell layouts
proc stream_out {layer_map cell_layouts empty_cells gds_file} {
  write_gds -tech $layer_map -cells $cell_layouts -allow_empty $empty_cells $gds_file
}
