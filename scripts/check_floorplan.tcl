# Floorplan check

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set report [open $::env(CHECK_REPORT) w]

# Report one check
proc check {name passed detail} {
  global failures report
  set line [format "check %-22s %s  %s" $name [expr {$passed ? "ok  " : "FAIL"}] $detail]
  puts $line
  puts $report $line
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# Outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set ratio [expr {$core_width / $core_height}]
check outline [expr {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio}] \
  [format "core %.1f x %.1f um, width over height %.3f against %.1f" $core_width $core_height $ratio $aspect_ratio]

# Utilization
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {$placed >= $utilization - 0.01 && $placed <= $utilization + 0.12}] \
  [format "cells and macros %.1f%% of the core, sized for %.0f%%" [expr {100 * $placed}] [expr {100 * $utilization}]]
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
check slvt_share [expr {$share <= 0.32}] [format "%.1f%% of %d cells are SLVT, at most 32%%" [expr {100 * $share}] $cells]

# Macro tiers
set half_width [expr {($core_width - $central_width) / 2}]
set central_x0 [expr {$core_x0 + $half_width}]
set central_x1 [expr {$central_x0 + $central_width}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_(?:data|tag)_store[./\\]+u_bank([01])_((?:data|check|tag)[0-9]+)[./\\]+u_macro$} [$inst getName] -> bank slot]} {
    check macro_names 0 "[$inst getName] is no SRAM of the contract's instance paths"
    continue
  }
  dict set macros $bank,$slot $inst
}
check macro_count [expr {[dict size $macros] == 46}] "[dict size $macros] of 46 SRAM macros found by instance path"

set wrong {}
foreach columns [list $west_columns $east_columns] {
  foreach column $columns {
    set facing [lindex $column 0]
    set column_x {}
    foreach slot [lrange $column 1 end] {
      foreach bank {0 1} tier {north south} {
        if {![dict exists $macros $bank,$slot]} {
          lappend wrong "bank$bank $slot missing"
          continue
        }
        set inst [dict get $macros $bank,$slot]
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ne $tier_orientation($tier,$facing)} {
          lappend wrong "bank$bank $slot is $orientation, not $tier_orientation($tier,$facing)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          lappend wrong "bank$bank $slot is [$inst getPlacementStatus]"
        }
        set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        if {($tier eq "north") != ($middle > ($core_y0 + $core_y1) / 2)} {
          lappend wrong "bank$bank $slot is out of the $tier tier"
        }
        if {[microns [$box xMax]] > $central_x0 + 0.5 && [microns [$box xMin]] < $central_x1 - 0.5} {
          lappend wrong "bank$bank $slot reaches into the central region"
        }
        lappend column_x [$box xMin]
      }
    }
    if {[llength [lsort -unique $column_x]] > 1} {
      lappend wrong "column [lrange $column 1 end] is not one column in both banks"
    }
  }
}
check macro_tiers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "banks 0 north and 1 south, columns aligned, orientations as planned, fixed"}]

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set example ""
set boxes {}
dict for {key inst} $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells within $macro_halo um of a macro, such as $example" : "no cell within $macro_halo um of a macro"}]

# Pin sides
set die [$block getDieArea]
set edge_tolerance 1.0
proc pin_place {bterm} {
  global block
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set centre_x [expr {$core_x0 + $core_width / 2}]
set tier_height [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set spine_y0 [expr {$core_y0 + $tier_height}]
set spine_y1 [expr {$core_y1 - $tier_height}]
set regions [dict create \
  south_west [list bottom [expr {$centre_x - $pin_span(south) / 2}] $centre_x] \
  south_east [list bottom $centre_x [expr {$centre_x + $pin_span(south) / 2}]] \
  north [list top [expr {$centre_x - $pin_span(north) / 2}] [expr {$centre_x + $pin_span(north) / 2}]] \
  west [list left $spine_y0 $spine_y1] \
  east [list right $spine_y0 $spine_y1]]
set top_signal [lindex $signal_layers end]
set top_level [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x y layer
  incr counted
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend misplaced "$name on $layer above $top_signal"
  }
  if {$name eq "clk"} {
    if {abs($y - $die_y0) > $edge_tolerance || abs($x - $centre_x) > 1.0} {
      lappend misplaced "clk at ($x, $y), not at the middle of the south edge"
    }
    continue
  }
  set group ""
  foreach {key patterns} [array get pin_groups] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $key
      }
    }
  }
  if {$group eq ""} {
    lappend misplaced "$name belongs to no pin group"
    continue
  }
  lassign [dict get $regions $group] edge low high
  switch $edge {
    bottom { set on [expr {abs($y - $die_y0) <= $edge_tolerance && $x >= $low && $x <= $high}] }
    top { set on [expr {abs($y - $die_y1) <= $edge_tolerance && $x >= $low && $x <= $high}] }
    left { set on [expr {abs($x - $die_x0) <= $edge_tolerance && $y >= $low && $y <= $high}] }
    right { set on [expr {abs($x - $die_x1) <= $edge_tolerance && $y >= $low && $y <= $high}] }
  }
  if {!$on} {
    lappend misplaced [format "%s at (%.1f, %.1f), not on the %s edge within %.1f to %.1f" $name $x $y $edge $low $high]
  }
}
check pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side, such as [join [lrange $misplaced 0 2] {; }]" : "$counted pins on their planned edges, clk at the south middle"}]

# Routing layers
set limits [read [open $::env(LIMITS)]]
set routing_top ""
set supply_top ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> routing_top
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_top
set layer_faults {}
if {$routing_top ne $top_signal} {
  lappend layer_faults "signals end on $top_signal, the limits on '$routing_top'"
}
if {$supply_top ne [lindex $supply_layers end]} {
  lappend layer_faults "supplies end on [lindex $supply_layers end], the limits on '$supply_top'"
}
set supply_level [[[[ord::get_db] getTech] findLayer [lindex $supply_layers 0]] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] >= $supply_level} {
        lappend layer_faults "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers_used {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend layer_faults "no supply net $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers_used [[$box getTechLayer] getName]
      }
    }
  }
}
foreach layer $supply_layers {
  if {$layer ni $supply_layers_used} {
    lappend layer_faults "no supply straps on $layer"
  }
}
check routing_layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] "; "] : "signals on [join $signal_layers { to }], supplies up to [lindex $supply_layers end] as the limits say"}]

# Find the scan inputs and scan outputs that a net reaches through repair buffers
proc next_flop {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan chains
set chain_faults {}
set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set expected [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {1} {
    set next [next_flop $net]
    if {[llength $next] == 1 && [lindex $next 0 0] eq "port"} {
      set ended [lindex $next 0 1]
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain reaches [llength $next] scan inputs or ports after $length flip-flops ([join [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}] {, }])"
      break
    }
    set inst [lindex $next 0 1]
    if {[dict exists $stitched [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set stitched [$inst getName] $chain
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne $expected} {
      lappend chain_faults "chain $chain holds [$inst getName] of $domain"
    }
    incr length
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      lappend chain_faults "chain $chain ends on [$inst getName] with no output net"
      break
    }
    set net [$output getNet]
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $ended"
  }
  lappend lengths $length
}
set unscanned 0
set scanned_synchronizers 0
set example ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer && [dict exists $stitched [$inst getName]]} {
    incr scanned_synchronizers
  }
  if {!$synchronizer && [regexp {^(DFF|SDF)} $master] && ![dict exists $stitched [$inst getName]]} {
    incr unscanned
    set example [$inst getName]
  }
}
if {$unscanned} {
  lappend chain_faults "$unscanned flip-flops in no chain, such as $example"
}
if {$scanned_synchronizers} {
  lappend chain_faults "$scanned_synchronizers synchronizer flip-flops in a chain"
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains - 2}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_faults "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flip-flops"
}
check scan_chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$scan_chains chains, [dict size $stitched] flip-flops, lengths $lengths"}]

# Verdict
set verdict [expr {$failures ? "FAIL $failures checks failed on $::env(CHECK_DEF)" : "PASS floorplan, pins, layers and scan chains of $::env(CHECK_DEF)"}]
puts $verdict
puts $report $verdict
close $report
if {$failures} {
  exit 1
}
