# Layout tool hooks

# Align the routing tracks to the cell grid
proc align_routing_tracks {} {
  align_tracks
}

# Set the repair prices and let repair copy registers with far loads
proc set_repair_prices {area_per_period} {
  set_opt_config -area_per_period $area_per_period -copy_registers any
}

# Repair slew and capacitance, ports under case analysis included
proc repair_design_all_ports {slew_margin cap_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}
