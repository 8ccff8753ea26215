# Clock gate copies that input pins miss
# The procedures here serve the repair after the timing ECO (flow/eco_repair.tcl), which says why.

# Registers under a clock net, through the buffers and inverters of its tree, with the nets that reach them
proc tree_sinks {net_name} {
  set registers {}
  set leaves {}
  set buffers {}
  set front [list $net_name]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set leaf 0
      foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
          lappend buffers [get_full_name $cell]
          lappend next [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
          lappend registers [get_full_name $cell]
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return [list $registers $leaves $buffers]
}

# The output port that a register drives through buffers and inverters alone, up to eight cells deep, and the cells
# on the way but the port's own buffer
# Every load on the way must be a buffer, an inverter, a scan input or the port: a register that also feeds logic stays.
proc register_port {register} {
  set block [ord::get_db_block]
  set inst [$block findInst $register]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set port ""
  set chain {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || $port ne ""} {
          return ""
        }
        set port $bterm
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set chain [lsearch -all -inline -not -exact $chain [[$iterm getInst] getName]]
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[regexp {^SDF} [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          return ""
        }
        lappend chain [$cell getName]
        foreach other [$cell getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets] || $port eq ""} {
    return ""
  }
  return [list $port $chain]
}

# Centre of a cell in microns
proc cell_xy {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Least setup slack of the paths that start at these registers
proc worst_launch {registers} {
  set worst 1e9
  foreach register $registers {
    foreach path_end [find_timing_paths -from [get_pins $register/CLK] -path_delay max -corner slow] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# Least setup slack at a clock gate's enables
proc gate_slack {gate} {
  set worst 1e9
  foreach pin {SE ENA} {
    foreach path_end [find_timing_paths -to [get_pins $gate/$pin] -path_delay max -corner slow] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# Latest clock arrival at a pin
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max]
}

# Mend the copies of gates that an input pin opens and misses
# Everything is timed before the first edit. A copy takes its clock later by a buffer, by at least what its enable
# misses plus gate_margin. Its port registers, those whose outputs reach only their port, that cannot take that
# delay move next to their pins, with the buffers and inverters after them, and take their clock from a gate copy of
# their own beside a home copy; its other registers may end up to launch_margin short, for the repair that follows.
# A home copy is another copy on the same scan enable net whose enable meets or misses by less than gate_margin, which
# the repair rounds after the edits mend. A port register also moves where the delay would set its clock more than
# port_window after the registers' mean arrival. A copy whose registers all move goes, with its tree. A copy that
# meets within gate_margin is delayed only where all its registers can launch that much later.
proc mend_gate_copies {pull_depth branch_cell leaf_share leaf_cell gate_margin launch_margin port_window delay_cells
    move_steps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set_case_analysis 0 [get_ports scan_en]
  set missing {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $gate_margin -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {![llength [get_ports -quiet [get_full_name [get_property $path_end startpoint]]]]} {
      continue
    }
    lappend missing [get_full_name $cell]
  }
  set missing [lsort -unique $missing]
  # Clock arrivals of the registers at the slow corner, midway between early and late, as the port budgets count them
  set sinks [dict get [::clock_arrival::sinks clk] slow]
  set mean_arrival [::clock_arrival::mean $sinks]
  set arrivals {}
  dict for {pin time} $sinks {
    dict set arrivals [get_full_name $pin] $time
  }
  puts "Gate copies: [llength $missing] within $gate_margin ps of missing from input pins: $missing"
  # Plan each copy on the timing before the edits
  set plans {}
  foreach gate $missing {
    set se_net [get_full_name [get_nets -of_objects [get_pins $gate/SE]]]
    set home_leaves {}
    foreach pin [get_pins -of_objects [get_nets $se_net] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell eq $gate || ![string match ICG* [get_property [get_cells $cell] ref_name]]
          || [gate_slack $cell] < -$gate_margin} {
        continue
      }
      lassign [tree_sinks [get_full_name [get_nets -of_objects [get_pins $cell/GCLK]]]] sib_registers sib_leaves sib_buffers
      foreach leaf $sib_leaves {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
        lappend home_leaves [list $leaf {*}[cell_xy [get_full_name $driver]] $cell]
      }
    }
    lassign [tree_sinks [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]] registers leaves buffers
    set launches {}
    set ports {}
    set offsets {}
    foreach register $registers {
      dict set launches $register [worst_launch [list $register]]
      set found [register_port $register]
      if {$found ne ""} {
        dict set ports $register $found
        dict set offsets $register [expr {[dict get $arrivals $register/CLK] - $mean_arrival}]
      }
    }
    set slack [gate_slack $gate]
    puts [format "Gate copies: %s at %.2f ps, %d registers (%d at ports), %d buffers, %d leaves of home copies;\
      its registers launch at %.2f ps at least" $gate $slack [llength $registers] [dict size $ports] [llength $buffers] \
      [llength $home_leaves] [tcl::mathfunc::min {*}[dict values $launches]]]
    lappend plans [list $gate $slack $launches $ports $offsets $buffers $home_leaves]
  }
  # Delay each copy's clock while the timing is whole, and choose the registers that move
  set moves {}
  set stuck {}
  foreach plan $plans {
    lassign $plan gate slack launches ports offsets buffers home_leaves
    set need [expr {$gate_margin - $slack}]
    set before [clock_arrival $gate/CLK]
    lassign [cell_xy $gate] gx gy
    set delay [get_full_name [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $gate/CLK] \
      -location [list $gx [expr {$gy + 0.27}]] -buffer_name gate_delay]]
    set chosen ""
    set longest ""
    foreach cell $delay_cells {
      replace_cell $delay $cell
      set added [expr {[clock_arrival $gate/CLK] - $before}]
      puts [format "Gate copies: %s before %s adds %.2f ps" $cell $gate $added]
      if {$added >= $need && ($chosen eq "" || $added < $chosen_added)} {
        set chosen $cell
        set chosen_added $added
      }
      if {$longest eq "" || $added > $longest_added} {
        set longest $cell
        set longest_added $added
      }
    }
    # Take the longest delay where none covers the need, and leave the rest to the repair rounds
    if {$chosen eq ""} {
      set chosen $longest
      set chosen_added $longest_added
      puts [format "Gate copies: no delay cell adds the %.2f ps that %s needs; %s adds %.2f ps" \
        $need $gate $chosen $chosen_added]
    }
    replace_cell $delay $chosen
    set pulls {}
    set kept {}
    set short {}
    dict for {register launch} $launches {
      set port [dict exists $ports $register]
      set late [expr {$port && [dict get $offsets $register] + $chosen_added > $port_window}]
      if {$launch - $chosen_added >= 0 && !$late} {
        lappend kept $register
      } elseif {$port && [llength $home_leaves]} {
        lappend pulls [list $register {*}[dict get $ports $register]]
      } elseif {$launch - $chosen_added >= $launch_margin && !$late} {
        lappend kept $register
      } else {
        lappend short $register
      }
    }
    if {[llength $short]} {
      remove_buffers {*}[list $delay]
      puts [format "Gate copies: %s needs %.2f ps later, which %d registers that stay cannot take: it moves instead" \
        $gate $chosen_added [llength $short]]
      lappend stuck [list $gate $slack [dict keys $launches] [tcl::mathfunc::min {*}[dict values $launches]]]
      continue
    }
    # A copy that meets takes its margin only where every register launches that much later in time
    if {$slack >= 0 && ([llength $pulls] || [tcl::mathfunc::min {*}[dict values $launches]] < $chosen_added)} {
      remove_buffers {*}[list $delay]
      puts [format "Gate copies: %s meets, and its registers cannot launch %.2f ps later: left as it is" \
        $gate $chosen_added]
      continue
    }
    if {![llength $kept]} {
      remove_buffers {*}[list $delay]
      puts "Gate copies: every register of $gate moves, so it takes no delay"
    } else {
      set_dont_touch [get_cells $delay]
      puts [format "Gate copies: %s takes %s; enable %.2f ps, its %d staying registers launch at %.2f ps at least" \
        $gate $chosen [gate_slack $gate] [llength $kept] [worst_launch $kept]]
    }
    lappend moves [list $gate $kept $pulls $buffers $home_leaves]
  }
  # Pull the port registers of every copy to their pins, and group them by the home copy whose leaf is nearest
  set groups {}
  foreach move $moves {
    lassign $move gate kept pulls buffers home_leaves
    foreach entry $pulls {
      lassign $entry register bterm chain
      set box [$bterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set ty [expr {$py < ([$die yMax] / 2.0 / $dbu) ? $py + $pull_depth : $py - $pull_depth}]
      set best ""
      set best_distance 1e9
      foreach leaf_entry $home_leaves {
        lassign $leaf_entry leaf lx ly home
        set distance [expr {abs($lx - $px) + abs($ly - $ty)}]
        if {$distance < $best_distance} {
          set best $home
          set best_distance $distance
        }
      }
      lassign [cell_xy $register] rx ry
      # The register and the buffers and inverters after it go next to the pin; the port's buffer stays there
      foreach cell [concat [list $register] $chain] {
        set inst [$block findInst $cell]
        $inst setLocation [expr {round($px * $dbu)}] [expr {round($ty * $dbu)}]
        $inst setPlacementStatus PLACED
      }
      dict lappend groups $best [list $register $px $ty]
      puts [format "Gate copies: %s from (%.1f, %.1f) to its pin %s at (%.1f, %.1f) with %d cells after it, beside %s" \
        $register $rx $ry [$bterm getName] $px $py [llength $chain] $best]
    }
  }
  # Each group takes a gate copy of its own beside its home copy, on the same clock and enables, and under it a
  # branch buffer amid the group and leaf buffers of at most leaf_share registers each. The home copy keeps its
  # tree and its loads as they were, and a copy that goes takes its gate load off the enables.
  dict for {home members} $groups {
    set master [get_property [get_cells $home] ref_name]
    regsub -all {[^A-Za-z0-9]+} $home _ stem
    set copy pull_$stem
    make_instance $copy $master
    foreach pin {CLK ENA SE} {
      connect_pin [get_full_name [get_nets -of_objects [get_pins $home/$pin]]] $copy/$pin
    }
    set source pull_clock_$stem
    make_net $source
    [$block findNet $source] setSigType CLOCK
    connect_pin $source $copy/GCLK
    lassign [[$block findInst $home] getLocation] x y
    set inst [$block findInst $copy]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells $copy]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member register x y
      disconnect_pin [get_full_name [get_nets -of_objects [get_pins $register/CLK]]] $register/CLK
      connect_pin $source $register/CLK
      lappend pins [get_pins $register/CLK]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set branch [get_full_name [insert_buffer -buffer_cell $branch_cell -load_pins $pins \
      -location [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]] -buffer_name pull_branch]]
    set_dont_touch [get_cells $branch]
    puts [format "Gate copies: %s beside %s, and %s at (%.1f, %.1f) under it, for %d pulled registers" \
      $copy $home $branch {*}[cell_xy $branch] [llength $members]]
    # Cut the group along its longer side into runs of nearly equal size
    set xs {}
    set ys {}
    foreach member $members {
      lappend xs [lindex $member 1]
      lappend ys [lindex $member 2]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set members [lsort -real -index $axis $members]
    set runs [expr {([llength $members] + $leaf_share - 1) / $leaf_share}]
    set size [expr {([llength $members] + $runs - 1) / $runs}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set run [lrange $members $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach member $run {
        lassign $member register x y
        lappend pins [get_pins $register/CLK]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $run]}]
      set cy [expr {$sy / [llength $run]}]
      set buffer [get_full_name [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name pull_leaf]]
      set_dont_touch [get_cells $buffer]
      puts [format "Gate copies: %s at (%.1f, %.1f) under %s clocks %d pulled registers" \
        $buffer $cx $cy $branch [llength $run]]
    }
  }
  # Take away the copies left without registers
  foreach move $moves {
    lassign $move gate kept pulls buffers home_leaves
    if {[llength $kept]} {
      continue
    }
    foreach cell [concat $buffers [list $gate]] {
      foreach pin [get_pins -of_objects [get_cells $cell]] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          disconnect_pin [get_full_name $net] [get_full_name $pin]
        }
      }
      delete_instance $cell
    }
    puts "Gate copies: $gate goes with the [llength $buffers] buffers of its tree, its [llength $pulls] registers at their pins"
  }
  # Move each copy that no delay can mend towards the driver of its enable
  # The copy's enable wire gets shorter and its tree's wire longer. The search times each place on estimated wires,
  # which read the copy of run rtl-44 about 15 ps worse than its extraction, so it adds the changes it finds to the
  # extracted slacks. A place is taken only where the copy's port registers stay within port_window of the
  # registers' mean arrival: on run rtl-56 the copy by the response pins went 60% of the way to rsp_ready's buffer,
  # its registers' clocks came 11 ps later, and 53 response registers stood beyond sign-off's 35.45 ps.
  foreach entry $stuck {
    lassign $entry gate slack registers launch
    set port_registers {}
    foreach register $registers {
      if {[register_port $register] ne ""} {
        lappend port_registers $register
      }
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/SE]] \
      -filter "direction == output"]]
    lassign [cell_xy $gate] gx gy
    lassign [cell_xy [get_full_name $driver]] dx dy
    set inst [$block findInst $gate]
    lassign [$inst getLocation] ox oy
    estimate_parasitics -placement
    set base_slack [gate_slack $gate]
    set base_launch [worst_launch $registers]
    set base_clocks {}
    foreach register $port_registers {
      dict set base_clocks $register [clock_arrival $register/CLK]
    }
    set best_share 0.0
    set best_margin [expr {min($slack, $launch)}]
    for {set step 1} {$step < $move_steps} {incr step} {
      set share [expr {double($step) / $move_steps}]
      $inst setLocation [expr {round($ox + $share * ($dx - $gx) * $dbu)}] [expr {round($oy + $share * ($dy - $gy) * $dbu)}]
      estimate_parasitics -placement
      set moved_slack [expr {$slack + [gate_slack $gate] - $base_slack}]
      set moved_launch [expr {$launch + [worst_launch $registers] - $base_launch}]
      set moved_offset -1e9
      foreach register $port_registers {
        set offset [expr {[dict get $arrivals $register/CLK] - $mean_arrival + [clock_arrival $register/CLK]
                          - [dict get $base_clocks $register]}]
        set moved_offset [expr {max($moved_offset, $offset)}]
      }
      puts [format "Gate copies: %s %.0f%% of the way to %s: enable %.2f ps, registers launch at %.2f ps, port registers\
        up to %.2f ps after the mean arrival" $gate [expr {100 * $share}] [get_full_name $driver] $moved_slack \
        $moved_launch $moved_offset]
      if {min($moved_slack, $moved_launch) > $best_margin && $moved_offset <= $port_window} {
        set best_share $share
        set best_margin [expr {min($moved_slack, $moved_launch)}]
      }
    }
    $inst setLocation [expr {round($ox + $best_share * ($dx - $gx) * $dbu)}] [expr {round($oy + $best_share * ($dy - $gy) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$best_share > 0} {
      lappend moves [list $gate [list $gate] {} {} {}]
    }
    puts [format "Gate copies: %s stays %.0f%% of the way to %s, at (%.1f, %.1f), where the lesser of its slacks is %.2f ps" \
      $gate [expr {100 * $best_share}] [get_full_name $driver] {*}[cell_xy $gate] $best_margin]
  }
  unset_case_analysis [get_ports scan_en]
  return [llength $moves]
}
