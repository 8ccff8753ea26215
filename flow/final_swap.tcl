# Threshold swaps on the routed design, timed from the final layout's own reference registers

# The port budgets count from the register nearest the mean clock arrival, which each of sign-off's one-corner
# sessions chooses on the final layout. The kit stage's rounds time from the registers chosen on their input layouts,
# and their own edits move the choice: on run rtl-56 the second round timed from u_segment_allocator.al_tag_row[158],
# read -2.78 ps after its repairs, and a one-corner session of the final layout chose
# u_victim_stage.station_data[26] and read req_data[494] into request entry 0 at -0.03 ps, with nine more request
# inputs within 2 ps. This stage reads the parasitics that the kit's rules give the kit stage's layout and the
# constraints that name the registers of that layout, and moves the cells of the ends within swap_margin ps of setup
# to the SLVT cell of the same footprint. A swap keeps every wire and clock tree cell where it is, so the reference
# registers stay, and only a new GDS is needed. A swap that leaves a hold path of the fast corner under hold_keep ps
# is taken back.
set ::env(SDC_FILE) $::env(KIT_SDC_SLOW)
source flow/load_clocked.tcl
proc use_reference {corner} {
  set ::env(SDC_FILE) $::env(KIT_SDC_[string toupper $corner])
  source flow/clocked_constraints.tcl
  set_case_analysis 0 [get_ports scan_en]
}
read_spef $::env(KIT_SPEF)
use_reference slow

set swap_margin 5.0
set hold_keep 3.0
set swap_rounds 4

proc report_final_timing {title} {
  puts "Final swap: $title"
  report_worst_slack -max
  report_tns
  use_reference fast
  report_worst_slack -min
  use_reference slow
}
report_final_timing "kit stage's layout"

# Cells that drive a clock net keep their flavour, since their delay moves the arrival of registers
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The cells on a path, in path order, each once for each of its pins on the path
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend cells [get_full_name [get_property $pin instance]]
    }
  }
  return $cells
}

# The RVT and LVT cells on the worst setup path to each end within the margin
proc swap_candidates {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 5000 \
                      -endpoint_path_count 1] {
    foreach name [path_cells $path_end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [info exists ::settled($name)] || [$inst isDoNotTouch] || [drives_clock $inst]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
        dict set candidates $name ${stem}_ASAP7_75t_SL
      }
    }
  }
  return $candidates
}

# The cells on hold paths of the fast corner under hold_keep that a swap changed
proc hold_cells {hold_keep} {
  global swapped
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_keep -group_path_count 5000 \
                      -endpoint_path_count 1] {
    foreach name [path_cells $path_end] {
      if {[info exists swapped($name)]} {
        lappend cells $name
      }
    }
  }
  return [lsort -unique $cells]
}

# Swap in rounds: each round takes the candidates to SLVT, then those on hold paths under hold_keep to LVT where
# they were RVT, and back to their own flavour where that does not serve either. A cell that hold sent to LVT or back
# is settled and not tried again.
array set swapped {}
array set settled {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set candidates [swap_candidates $swap_margin]
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name faster} $candidates {
    if {![info exists swapped($name)]} {
      set swapped($name) [get_property [get_cells $name] ref_name]
    }
    replace_cell $name $faster
  }
  use_reference fast
  set slower 0
  set back 0
  foreach name [hold_cells $hold_keep] {
    if {[regexp {^(.*)_ASAP7_75t_R$} $swapped($name) -> stem]} {
      replace_cell $name ${stem}_ASAP7_75t_L
      set settled($name) 1
      incr slower
    }
  }
  foreach name [hold_cells $hold_keep] {
    replace_cell $name $swapped($name)
    unset swapped($name)
    set settled($name) 1
    incr back
  }
  use_reference slow
  puts "Final swap: round $round takes [dict size $candidates] cells to SLVT, $slower of them to LVT and $back back for hold"
}
puts "Final swap: [array size swapped] cells take a faster flavour"

# Count the SLVT share
source flow/slvt_share.tcl
lassign [slvt_count] slvt cells
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_final_timing "after the swaps"

# Save the design
write_db $::env(RESULTS_DIR)/8_4_swap.odb
write_verilog -remove_cells $netlist_removed_cells $::env(RESULTS_DIR)/8_4_swap.v
