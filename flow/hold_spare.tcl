# Hold buffers that input paths can spare

# The worst setup path to each end that an input pin reaches within slack_max ps
# The caller holds scan_en low, so that these are the functional mode's paths.
proc input_path_ends {slack_max} {
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $slack_max -group_path_count 1000 -endpoint_path_count 1] {
    if {[llength [get_ports -quiet [get_full_name [get_property $path_end startpoint]]]]} {
      lappend path_ends $path_end
    }
  }
  return $path_ends
}

# List the hold buffers on a path, in path order
# Repair names its hold buffers hold<number>.
proc path_hold_buffers {path_end} {
  set buffers {}
  foreach point [get_property $path_end points] {
    if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> buffer]} {
      lappend buffers $buffer
    }
  }
  return $buffers
}

# The hold buffers on these setup paths that can go, each path keeping hold_keep ps of hold at FF
# A buffer goes where every path through it keeps hold_keep ps at FF after all the buffers taken from it.
proc spare_hold_buffers {path_ends hold_keep} {
  array set spared {}
  foreach path_end $path_ends {
    set taken 0.0
    foreach buffer [path_hold_buffers $path_end] {
      if {[info exists spared($buffer)]} {
        set taken [expr {$taken + $spared($buffer)}]
        continue
      }
      set hold_path [find_timing_paths -path_delay min -corner fast -through [get_pins $buffer/Y]]
      foreach hold_point [get_property $hold_path points] {
        set arrival([get_full_name [get_property $hold_point pin]]) [get_property $hold_point arrival]
      }
      set delay [expr {$arrival($buffer/Y) - $arrival($buffer/A)}]
      if {[get_property $hold_path slack] - $taken - $delay >= $hold_keep} {
        set spared($buffer) $delay
        set taken [expr {$taken + $delay}]
      }
    }
  }
  return [lsort [array names spared]]
}

# Hold buffers on these setup paths that can take a faster threshold flavour, each path keeping hold_keep ps at FF
# A buffer that cannot go may still give up some of its delay: it moves from RVT to LVT, and on to SLVT, while the
# hold through it stays at hold_keep ps or more. Each buffer is tried once, on the first path through it, because a
# later path would only try again the flavour that failed. Returns the buffers changed.
proc speed_hold_buffers {path_ends hold_keep} {
  array set tried {}
  set changed {}
  foreach path_end $path_ends {
    foreach buffer [path_hold_buffers $path_end] {
      if {[info exists tried($buffer)]} {
        continue
      }
      set tried($buffer) 1
      set master [get_property [get_cells $buffer] ref_name]
      while {[regexp {^(.*)_(R|L)$} $master -> stem flavour]} {
        set faster [expr {$flavour eq "R" ? "${stem}_L" : "${stem}_SL"}]
        replace_cell $buffer $faster
        set hold_path [find_timing_paths -path_delay min -corner fast -through [get_pins $buffer/Y]]
        if {[get_property $hold_path slack] < $hold_keep} {
          replace_cell $buffer $master
          break
        }
        set master $faster
        lappend changed $buffer
      }
    }
  }
  return [lsort -unique $changed]
}

# Pad input paths again with the fastest threshold flavour
# A hold buffer gives less delay at SS for each picosecond of delay at FF in a faster flavour: in the kit's tables a
# BUFx2 at 10 ps of slew and 5.76 fF takes 1.89 times its FF delay at SS in RVT and 1.66 times in SLVT. Each hold
# buffer on the setup paths of these ends takes the SLVT flavour, and every input path end that then holds less than
# hold_target ps at FF takes pad_cell buffers before its pin, one at a time, while its setup slack stays at least the
# lesser of its own before the swap and 0. Returns the counts of buffers swapped and of pads.
proc repad_input_paths {path_ends hold_target pad_cell max_pads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set setup_before {}
  set swapped {}
  foreach path_end $path_ends {
    set setup_before([get_full_name [get_property $path_end endpoint]]) [get_property $path_end slack]
    foreach buffer [path_hold_buffers $path_end] {
      set master [get_property [get_cells $buffer] ref_name]
      if {[regexp {^(.*)_(R|L)$} $master -> stem]} {
        replace_cell $buffer ${stem}_SL
        lappend swapped $buffer
      }
    }
  }
  set pads 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 5000 \
      -endpoint_path_count 1] {
    if {![llength [get_ports -quiet [get_full_name [get_property $path_end startpoint]]]]} {
      continue
    }
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![llength [get_pins -quiet $pin]]} {
      continue
    }
    set floor [expr {[info exists setup_before($pin)] ? min($setup_before($pin), 0.0) : 0.0}]
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set hold [get_property $path_end slack]
    for {set count 0} {$count < $max_pads && $hold < $hold_target} {incr count} {
      set pad [get_full_name [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location $location \
        -buffer_name hold_pad]]
      set setup [get_property [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] slack]
      if {$setup < $floor} {
        remove_buffers {*}[list $pad]
        break
      }
      incr pads
      set hold [get_property [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast] slack]
    }
  }
  return [list [llength [lsort -unique $swapped]] $pads]
}
