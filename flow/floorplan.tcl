# Floorplan

set load_netlist $::env(NETLIST)
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Sum synthesized area
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size core
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows $core_rows
set sites $core_sites
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_routing_tracks
set_routing_layers -signal [join $signal_layers -]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Core %.3f x %.3f um, %d rows of %d sites, design area %.1f um2, %.1f%% of the core" \
  $core_width $core_height $rows $sites $design_area [expr {100.0 * $design_area / ($core_width * $core_height)}]]

# Find macros
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_(data|tag)_store[./\\]+u_bank([01])_(data|check|tag)([0-9]+)[./\\]+u_macro$} $name -> store bank kind index]} {
    set macro($bank,$kind$index) $inst
  }
}
set macro_count [llength [array names macro]]
if {$macro_count != 46} {
  error "found $macro_count of the 46 SRAM macros by instance name"
}

# Place macro tiers
set tall_master [[ord::get_db] findMaster fakeram_256x128]
set column_width [expr {[$tall_master getWidth] / double($dbu)}]
set tier_height [expr {[$tall_master getHeight] / double($dbu)}]
set half_width [expr {($core_width - $central_width) / 2}]

proc place_column {bank x tier facing slots} {
  global macro core_y0 core_y1 tier_height tier_orientation dbu stack_gap
  set orientation $tier_orientation($tier,$facing)
  set inward [expr {$tier eq "south" ? 0.048 : -0.048}]
  set below {}
  foreach slot [lreverse $slots] position [lrange {edge spine} 0 [llength $slots]-1] {
    set inst $macro($bank,$slot)
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set offset [expr {$position eq "spine" ? $tier_height - $height + $stack_gap : 0.0}]
    if {$tier eq "south"} {
      set y [expr {$core_y0 + $offset}]
    } else {
      set y [expr {$core_y1 - $offset - $height}]
    }
    # Step towards the spine while snapping the pins to tracks leaves the macro past the core or on its neighbour
    while {1} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
      set box [$inst getBBox]
      set clear [expr {[$box yMin] >= $core_y0 * $dbu && [$box yMax] <= $core_y1 * $dbu}]
      if {$below ne "" && [$box yMin] < [[$below getBBox] yMax] && [$box yMax] > [[$below getBBox] yMin]} {
        set clear 0
      }
      if {$clear} {
        break
      }
      set y [expr {$y + $inward}]
    }
    $inst setPlacementStatus FIRM
    set below $inst
  }
}

# Share each half's spare width among its pin channels, one after each column whose pins face east
set channels {}
foreach columns [list $west_columns $east_columns] {
  set count [llength [lsearch -all -index 0 $columns east]]
  set spare [expr {$half_width - [llength $columns] * ($column_width + 2 * $site_width)}]
  lappend channels [expr {floor($spare / $count / $site_width) * $site_width}]
}
puts [format "Macro columns %.2f um wide, pin channels %.2f um in the west half and %.2f um in the east half" \
  $column_width {*}$channels]

set half_start [list $core_x0 [expr {$core_x0 + $half_width + $central_width}]]
foreach columns [list $west_columns $east_columns] start $half_start channel $channels {
  set x $start
  foreach column $columns {
    set facing [lindex $column 0]
    set slots [lrange $column 1 end]
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    place_column 0 $x north $facing $slots
    place_column 1 $x south $facing $slots
    # Leave a site between columns, since two abutting macros bring their M4 supply pins closer than M4 spacing
    set x [expr {$x + $column_width + $site_width + ($facing eq "east" ? $channel : 0.0)}]
  }
}

# Record outline
set report [open $reports/floorplan.txt w]
puts $report [format "design_area_um2 %.1f" $design_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "central_x0_um %.3f" [expr {$core_x0 + $half_width}]]
puts $report [format "central_x1_um %.3f" [expr {$core_x0 + $half_width + $central_width}]]
puts $report [format "pin_channel_west_um %.3f" [lindex $channels 0]]
puts $report [format "pin_channel_east_um %.3f" [lindex $channels 1]]
close $report

source flow/regions.tcl

# Insert taps
# Rows stay in the pin channels, for the buffers that the SRAM pins will need, and only slivers are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source flow/pins.tcl
source flow/power.tcl
source flow/scan_swap.tcl

set stage_name floorplan
source flow/stage_checks.tcl

# Save floorplan
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
write_verilog $::env(RESULTS_DIR)/1_floorplan.v
puts "Floorplan written to $::env(RESULTS_DIR)/1_floorplan.odb"
