# Mend the last setup misses of the kit stage

# Least setup slack of the paths that start at a register
proc register_launch {register} {
  set worst 1e9
  foreach path_end [find_timing_paths -from [get_pins $register/CLK] -path_delay max -corner slow] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Setup and hold slack at a pin or port
proc end_slacks {end} {
  return [list [get_property [find_timing_paths -to $end -path_delay max -corner slow] slack] \
    [get_property [find_timing_paths -to $end -path_delay min -corner fast] slack]]
}

# Each end within slack_max ps of setup gets one of two edits, where it gains:
# - an output port whose path starts at a scan flip-flop: the flip-flop takes the size of flop_cells that gives the most
#   setup slack at the port, with hold there kept at hold_keep ps;
# - a register input whose path starts at a register or macro: the register takes its clock later through delay_cell,
#   where every path that it launches keeps launch_keep ps more than the delay adds, and it drives no port. The input
#   paths from pins are left to the padding, since a later clock there takes hold from paths that cannot spare it.
# Returns the counts of flip-flops resized and of clock delays.
proc mend_last_ends {slack_max flop_cells delay_cell hold_keep launch_keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set delayed 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $slack_max -group_path_count 1000 \
      -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[llength [get_ports -quiet $start_name]]} {
      continue
    }
    set launcher [get_full_name [get_cells -of_objects $start]]
    if {[llength [get_ports -quiet $end_name]]} {
      set master [get_property [get_cells $launcher] ref_name]
      if {![string match SDFH* $master]} {
        continue
      }
      set best $master
      lassign [end_slacks [get_ports $end_name]] best_setup hold
      set before $best_setup
      foreach cell $flop_cells {
        replace_cell $launcher $cell
        lassign [end_slacks [get_ports $end_name]] setup hold
        if {$setup > $best_setup && $hold >= $hold_keep && [register_launch $launcher] >= min($setup, $slack_max)} {
          set best $cell
          set best_setup $setup
        }
      }
      replace_cell $launcher $best
      if {$best ne $master} {
        incr resized
        puts [format "Last ends: %s takes %s for %s, %.2f to %.2f ps" $launcher $best $end_name $before $best_setup]
      }
      continue
    }
    set register [get_full_name [get_cells -of_objects $end]]
    if {![llength [get_pins -quiet $register/CLK]] || [register_drives_port $register]} {
      continue
    }
    set launch [register_launch $register]
    lassign [end_slacks [get_pins $end_name]] setup hold
    set box [[$block findInst $register] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMax] + 0.27 * $dbu) / $dbu}]]
    set before [get_property [get_pins $register/CLK] arrival_max]
    set delay [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register/CLK] \
      -location $location -buffer_name skew_delay]]
    set added [expr {[get_property [get_pins $register/CLK] arrival_max] - $before}]
    lassign [end_slacks [get_pins $end_name]] new_setup new_hold
    if {$launch - $added < $launch_keep || $new_setup <= $setup} {
      remove_buffers {*}[list $delay]
      continue
    }
    set_dont_touch [get_cells $delay]
    incr delayed
    puts [format "Last ends: %s takes its clock %.2f ps later, %.2f to %.2f ps at %s, its paths launch at %.2f ps" \
      $register $added $setup $new_setup $end_name [register_launch $register]]
  }
  return [list $resized $delayed]
}

# Whether a register's outputs reach an output port through buffers and inverters alone
proc register_drives_port {register} {
  set front [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $register] -filter "direction == output"]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    if {[llength [get_ports -quiet -of_objects $front]]} {
      return 1
    }
    set next {}
    foreach pin [get_pins -quiet -of_objects $front -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
          lappend next $net
        }
      }
    }
    set front $next
  }
  return 0
}
