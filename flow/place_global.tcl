# Global placement

set load_db $::env(INPUT_DB)
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -]

# Start the registers where an earlier layout placed them
# Fresh placements of netlists this close to the limit of routing land in
# other arrangements after small RTL changes, and some of them overflow
# global routing by thousands of tracks. Starting from the registers of a
# layout that routed keeps its arrangement.
set block [ord::get_db_block]
set seeded 0
set missing 0
set places [open flow/register_places.txt]
while {[gets $places line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line name x y
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    incr missing
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setUserFlag1
  incr seeded
}
close $places
puts "Register places: $seeded seeded, $missing not in this netlist"

# Start the other cells at the mean place of their seeded neighbours
# Three sweeps reach cells up to three nets from a register. Nets of more
# than 40 pins are left out, since their mean says little.
for {set sweep 0} {$sweep < 3} {incr sweep} {
  set started 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getUserFlag1] || [[$inst getMaster] isBlock]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ([$neighbour getUserFlag1] || ($sweep > 0 && [$neighbour getUserFlag2]))} {
          lassign [$neighbour getLocation] other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      $inst setUserFlag2
      incr started
    }
  }
  puts "Register places: sweep [expr {$sweep + 1}] started $started cells beside their neighbours"
}

# Place by wire length from there
# This first placement only gives the scan flip-flops their places, by which the chains are stitched.
global_placement -density $place_density -skip_io -incremental

# Save global placement
write_db $::env(RESULTS_DIR)/2_global.odb
write_def $::env(RESULTS_DIR)/2_global.def
