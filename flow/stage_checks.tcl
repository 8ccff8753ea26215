# Stage checks

# Connect the supply pins of new cells
global_connect

# Check the supply nets
# check_power_grid stops the script on any part of a net that the grid does not reach.
foreach net {VDD VSS} {
  if {$stage_name eq "floorplan"} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}

# Check macros
set macro_faults {}
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
if {[llength $macro_faults]} {
  error "illegal macros: [join [lrange $macro_faults 0 4] {; }]"
}
puts "Stage check: [llength $placed_macros] macros fixed inside the core, apart"

# Check that the constraints time every endpoint
# The synchronizers' first stages are timed by the reset inputs' set_max_delay alone, which check_setup does not count,
# and scan inputs are stitched only after the first placement.
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(REPORTS_DIR)/check_setup_$stage_name.txt
set untimed {}
foreach line [split [read [open $::env(REPORTS_DIR)/check_setup_$stage_name.txt]] \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  set synchronizer 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $pin]} {
      set synchronizer 1
    }
  }
  # From the clock tree on, the flow leaves scan_en free and untimed; shift mode times it at sign-off.
  if {[info exists scan_enable_free] && [string match */SE $pin]} {
    continue
  }
  # Inputs that drive nothing end nowhere
  if {[llength [get_ports -quiet $pin]] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $pin]]]]} {
    continue
  }
  if {!$synchronizer && !($stage_name eq "floorplan" && [string match */SI $pin])} {
    lappend untimed $pin
  }
}
if {[llength $untimed]} {
  error "[llength $untimed] endpoints or clock pins are untimed, such as [join [lrange $untimed 0 4] {, }]"
}
puts "Stage check: every endpoint is timed"
