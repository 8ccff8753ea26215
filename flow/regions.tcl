# Placement regions

# Spine and its register columns
set spine_y0 [expr {$core_y0 + $tier_height + $macro_halo}]
set spine_y1 [expr {$core_y1 - $tier_height - $macro_halo}]

proc make_region {name x0 y0 x1 y1} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  return $region
}

# Make a region under each data and check column
# A column's registers stand in the spine below it, reaching halfway into its pin channel.
foreach columns [list $west_columns $east_columns] channel $channels {
  foreach column $columns {
    set facing [lindex $column 0]
    set slot [lindex $column 1]
    if {!$column_regions || ![regexp {^(data|check)([0-9]+)$} $slot -> kind index]} {
      continue
    }
    set box [$macro(1,$slot) getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - ($facing eq "west" ? $channel / 2 : 0.0)}]
    set x1 [expr {[$box xMax] / double($dbu) + ($facing eq "east" ? $channel / 2 : 0.0)}]
    # Columns over the AXI end keep to the spine above it
    set y0 [expr {$x0 < $core_x0 + $axi_width ? $spine_y0 + $axi_height : $spine_y0}]
    set column_region(${kind}_column,$index) [make_region ${kind}_column_$index \
      [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] $spine_y1]
  }
}

# Make the AXI end of the spine, below the columns' registers and beside the AXI pins
set axi_region [make_region axi $core_x0 $spine_y0 [expr {$core_x0 + $axi_width}] [expr {$spine_y0 + $axi_height}]]

source flow/port_registers.tcl

# Put the registers of the core channels' ports next to their pins
# Their budgets leave the pins about a third of a period, so these registers stand at the edge.
set port_registers {}
if {$port_regions} {
  set edge_regions [dict create \
    south [make_region port_south [expr {$core_x0 + $core_width / 2 - $pin_span(south) / 2}] $core_y0 \
      [expr {$core_x0 + $core_width / 2 + $pin_span(south) / 2}] [expr {$core_y0 + $port_depth}]] \
    north [make_region port_north [expr {$core_x0 + $core_width / 2 - $pin_span(north) / 2}] [expr {$core_y1 - $port_depth}] \
      [expr {$core_x0 + $core_width / 2 + $pin_span(north) / 2}] $core_y1]]
  foreach {group edge} {south_west south south_east south north north} {
    foreach bterm [group_ports $group] {
      foreach inst [port_flops $bterm] {
        if {![dict exists $port_registers [$inst getName]]} {
          dict set port_registers [$inst getName] 1
          [dict get $edge_regions $edge] addInst $inst
        }
      }
    }
  }
}

# Assign flip-flops by instance name
# The central units find the central region by their pins and macros alone: a region for their 20,000 registers
# made timing-driven placement 25 times slower.
foreach inst [$block getInsts] {
  if {![regexp {^DFF} [[$inst getMaster] getName]] || [dict exists $port_registers [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name .] 0]
  if {$column_regions && [regexp {^u_data_store\.(data_column|check_column)\[([0-9]+)\]\.} $name -> kind index]} {
    $column_region($kind,$index) addInst $inst
  } elseif {$unit in $axi_units} {
    $axi_region addInst $inst
  }
}

# Report region contents
foreach region [$block getRegions] {
  set count [llength [$region getRegionInsts]]
  if {$count == 0} {
    error "placement region [$region getName] holds no instance; the RTL's names no longer match the settings"
  }
  puts [format "Region %-16s %6d instances" [$region getName] $count]
}
