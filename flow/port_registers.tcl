# Port registers

# Find the flip-flops next to a port, through buffers and inverters
proc port_flops {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set flops {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          if {$input ? [[$iterm getMTerm] getName] eq "D" : [$iterm isOutputSignal]} {
            lappend flops $inst
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isOutputSignal] != $input} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# List the ports of a channel's pin group, in pattern order
# rst_n shares the request pins' edge but has no port register.
proc group_ports {group} {
  global pin_groups
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $pin_groups($group) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni {rst_n}} {
        lappend ports $bterm
      }
    }
  }
  return $ports
}

# Move the registers of the channel ports that stand beyond reach of their pins to the edge beside them
# Timing placement sees the port paths with ideal clocks and can draw a port register towards its logic.
proc pull_port_registers {groups reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  set farthest 0.0
  foreach group $groups {
    foreach bterm [group_ports $group] {
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst [port_flops $bterm] {
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance <= $reach} {
          continue
        }
        set farthest [expr {max($farthest, $distance)}]
        set edge_y [expr {$pin_y < [$core yMin] ? [$core yMin] : [$core yMax] - [[$inst getMaster] getHeight]}]
        $inst setLocation [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$inst getMaster] getWidth]))}] $edge_y
        incr moved
      }
    }
  }
  puts [format "Port registers: %d moved to their pins, the farthest from %.1f um" $moved $farthest]
}
