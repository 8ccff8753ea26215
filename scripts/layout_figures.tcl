# Layout figures

set def_file $::env(FIGURES_DEF)
set report_file $::env(FIGURES_REPORT)
set sdc_file $::env(FIGURES_SDC)
set spef_file $::env(FIGURES_SPEF)
set slvt_limit 0.32
set corners {slow fast}
set failures {}
set lines {}

set start [clock seconds]

proc progress {text} {
  global start
  puts [format "layout figures: %4d s, %s" [expr {[clock seconds] - $start}] $text]
}

proc fail {reason} {
  global failures
  lappend failures $reason
  progress "FAIL, $reason"
}

# Add a line to the report
proc say {{text ""}} {
  global lines
  lappend lines $text
}

# Add an aligned table
proc table {header rows} {
  set all [linsert $rows 0 $header]
  set widths {}
  foreach column [lindex $all 0] {
    lappend widths 0
  }
  foreach row $all {
    set index 0
    foreach entry $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $entry])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat - $width }] "  "]
  set first 1
  foreach row $all {
    set cells {}
    foreach entry $row width $widths {
      if {[string is double -strict $entry]} {
        lappend cells [format %${width}s $entry]
      } else {
        lappend cells [format %-${width}s $entry]
      }
    }
    say [string trimright [join $cells "  "]]
    if {$first} {
      say $rule
      set first 0
    }
  }
  say
}

proc write_report {} {
  global report_file lines
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}

proc picoseconds {value} {
  format %.1f $value
}

# Check that the DEF is whole
# A DEF cut short can still read without an error, with the nets or pins that were lost left out.
if {![file readable $def_file] || [file size $def_file] == 0} {
  fail "$def_file is missing or empty"
  write_report
  exit 1
}
set channel [open $def_file]
seek $channel [expr {max(0, [file size $def_file] - 4096)}]
set tail [string trim [read $channel]]
close $channel
if {![regexp {END DESIGN$} $tail]} {
  fail "$def_file ends before END DESIGN, so it is cut short"
  write_report
  exit 1
}

# Read the kit's views at two corners
progress "reading the kit's views"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners {*}$corners
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Read the layout
progress "reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "Layout figures of $def_file"
say
say "Plain openroad read this DEF with the kit's technology, cell and SRAM LEFs, the SS Liberty of the"
say "R, L and SL cells as the slow corner and their FF Liberty as the fast one, the SRAMs' one view at both."
say

# Sort the instances into classes
progress "counting cells"
set classes {logic tap decap filler macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach flavour {R L SL other} {
  set flavour_count($flavour) 0
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
    dict set macro_masters $name 1
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {$type eq "CORE_SPACER"} {
    set class filler
  } else {
    set class logic
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      set flavour other
    }
    incr flavour_count($flavour)
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

say "Cells"
say
set rows {}
foreach class $classes label {"logic, clock tree and tie cells" "tap cells" "decap cells" "filler cells" "SRAM macros"} {
  lappend rows [list $label $count($class) [format %.1f $area($class)]]
}
table {class instances "area (um2)"} $rows

# Utilization
# Taps count as standard cells, and decaps and fillers, which fill what is left, do not.
set cell_area [expr {$area(logic) + $area(tap)}]
say "Utilization"
say
if {$core_area <= 0 || $count(logic) == 0} {
  fail "utilization can't be computed: core area [format %.1f $core_area] um2, $count(logic) logic cells"
} else {
  set utilization [expr {($cell_area + $area(macro)) / $core_area}]
  set cell_utilization [expr {$cell_area / $core_area}]
  table {figure value} [list \
    [list "core area (um2)" [format %.1f $core_area]] \
    [list "standard cells and macros over the core" [format %.1f%% [expr {100 * $utilization}]]] \
    [list "standard cells alone over the core" [format %.1f%% [expr {100 * $cell_utilization}]]]]
  progress [format "utilization %.1f%%, standard cells alone %.1f%%" [expr {100 * $utilization}] [expr {100 * $cell_utilization}]]
}

# SLVT share
# Only the logic class counts, so clock buffers, clock gates, hold buffers and tie cells are in, and taps, decaps and fillers out.
say "Threshold flavours of the logic cells (taps, decaps and fillers left out)"
say
set rows {}
foreach flavour {R L SL other} {
  set share [expr {$count(logic) ? double($flavour_count($flavour)) / $count(logic) : 0.0}]
  lappend rows [list $flavour $flavour_count($flavour) [format %.1f%% [expr {100 * $share}]]]
}
table {flavour instances share} $rows
if {$count(logic) > 0} {
  set slvt_share [expr {double($flavour_count(SL)) / $count(logic)}]
  progress [format "SLVT share %.1f%% of %d logic cells" [expr {100 * $slvt_share}] $count(logic)]
  if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  }
}
if {$flavour_count(other) > 0} {
  fail "$flavour_count(other) logic cells have no R, L or SL suffix"
}

# Read the constraints with the clocks propagated
# Propagate the clocks before the estimate, which leaves the nets of ideal clocks without wires.
progress "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Set the wire values of the estimate
# The flow's settings are read in an interpreter of their own, so that their names can't clash with this script's.
source $::env(PLATFORM_DIR)/setRC.tcl
set settings [interp create -safe]
set channel [open flow/settings.tcl]
$settings eval [read $channel]
close $channel
set clock_wires "the platform's clock wire values"
if {[$settings eval {info exists clock_layer}]} {
  set clock_layer [$settings eval {set clock_layer}]
  set_wire_rc -clock -layer $clock_layer
  set clock_wires "clock wires as on $clock_layer, as the flow estimates them"
}

# Annotate the parasitics
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$signal_nets > 0 && $routed > $signal_nets / 2} {
  progress "extracting parasitics of $routed routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
  # Read the wires into each corner by name, since without one they reach the first corner alone.
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted from the routed wires (extract_parasitics with the platform's rcx_patterns.rules), at both corners"
} else {
  progress "estimating parasitics from placement, $routed of $signal_nets signal nets have wires"
  estimate_parasitics -placement
  set parasitics "estimated from placement (estimate_parasitics -placement, the platform's setRC.tcl, $clock_wires), since $routed of $signal_nets signal nets have wires"
}

say "Timing read $sdc_file after set ::clock_tree_built 1, with all clocks propagated."
say "Parasitics $parasitics."
say

# Find the clock sinks
# A register that drives a clock is a divider, and stays out of the registers like macros and clock gates.
progress "finding clock sinks"
set register_pins {}
set register_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[dict exists $macro_masters [get_property $cell ref_name]]} {
    continue
  }
  set divider 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set divider 1
    }
  }
  if {$divider} {
    continue
  }
  lappend register_pins $pin
  dict set register_of [get_full_name $cell] $pin
}
set macro_pins {}
foreach master [dict keys $macro_masters] {
  lappend macro_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "is_register_clock == 1"]
}
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
progress "[llength $register_pins] registers, [llength $macro_pins] macro clock pins, [llength $gate_pins] clock gates"

# Rising clock arrivals at a pin
# It is midway between the early and the late arrival, as derates part them.
proc rising_arrivals {pin corner} {
  set message [with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]]
  if {$message ne ""} {
    error "report_arrival failed at [get_full_name $pin]: $message"
  }
  set found {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
      error "unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Gather the sinks' arrivals
set clock_rise {}
foreach clock [all_clocks] {
  dict set clock_rise [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
set arrival {}
set unclocked {}
foreach kind {register macro gate} pins [list $register_pins $macro_pins $gate_pins] {
  foreach corner $corners {
    progress "clock arrivals at the ${kind}s, $corner corner"
    foreach pin $pins {
      set found [rising_arrivals $pin $corner]
      if {![dict size $found]} {
        dict set unclocked $kind [get_full_name $pin] 1
      }
      dict for {clock time} $found {
        dict set arrival $clock $corner $kind [get_full_name $pin] [expr {$time - [dict get $clock_rise $clock]}]
      }
    }
  }
}

# Count, least, mean and greatest arrival
proc spread {times} {
  set sum 0.0
  set low Inf
  set high -Inf
  dict for {pin time} $times {
    set sum [expr {$sum + $time}]
    if {$time < $low} {
      set low $time
      set low_pin $pin
    }
    if {$time > $high} {
      set high $time
      set high_pin $pin
    }
  }
  list [dict size $times] $low [expr {$sum / [dict size $times]}] $high $low_pin $high_pin
}

# Insertion delay and skew
say "Clock insertion delay in ps: arrival of the rising edge at the sink's clock pin, midway between early and"
say "late. Skew is the registers' latest arrival less their earliest. Macros and clock gates are listed apart"
say "from the registers and count in neither the registers' mean nor their skew."
say
set rows {}
set extremes {}
set mean_arrival {}
foreach clock [lsort [dict keys $clock_rise]] {
  foreach corner $corners {
    if {![dict exists $arrival $clock $corner register]} {
      fail "clock $clock reaches no register at the $corner corner"
      lappend rows [list $clock $corner registers 0 - - - -]
      continue
    }
    foreach kind {register macro gate} label {registers macros "clock gates"} {
      if {![dict exists $arrival $clock $corner $kind]} {
        lappend rows [list $clock $corner $label 0 - - - -]
        continue
      }
      lassign [spread [dict get $arrival $clock $corner $kind]] number low mean high low_pin high_pin
      set skew [expr {$kind eq "register" ? [picoseconds [expr {$high - $low}]] : "-"}]
      lappend rows [list $clock $corner $label $number [picoseconds $low] [picoseconds $mean] [picoseconds $high] $skew]
      if {$kind eq "register"} {
        dict set mean_arrival $clock $corner $mean
        lappend extremes [list $clock $corner $low_pin $high_pin]
        progress "$clock at the $corner corner: [picoseconds $low] to [picoseconds $high] ps over $number registers, mean [picoseconds $mean], skew $skew"
      }
    }
  }
}
table {clock corner sinks count min mean max skew} $rows
table {clock corner "earliest register" "latest register"} $extremes
dict for {kind pins} $unclocked {
  say "[dict size $pins] ${kind} clock pins see no rising clock edge, among them [lrange [dict keys $pins] 0 2]."
  say
}

# Find the port registers
# They are the registers that an input of the channel reaches, or that reach an output of it, through logic alone.
progress "finding the port registers"
set channels {
  request {{req_valid req_opcode* req_addr* req_id* req_data*} {req_ready}}
  response {{rsp_ready} {rsp_valid rsp_data* rsp_hit rsp_id*}}
  victim {{vic_ready} {vic_valid vic_data* vic_addr*}}
}
set port_cells {}
dict for {channel ports} $channels {
  lassign $ports inputs outputs
  set input_ports [get_ports -quiet $inputs]
  set output_ports [get_ports -quiet $outputs]
  if {![llength $input_ports] || ![llength $output_ports]} {
    fail "the $channel channel's ports $inputs and $outputs are not all in the layout"
    continue
  }
  set cells [concat \
    [get_fanout -from $input_ports -endpoints_only -only_cells] \
    [get_fanin -to $output_ports -startpoints_only -only_cells]]
  set names [lsort -unique [lmap cell $cells { get_full_name $cell }]]
  set registers {}
  foreach name $names {
    if {[dict exists $register_of $name]} {
      lappend registers $name
    }
  }
  if {![llength $registers]} {
    fail "no register found on the $channel channel's ports"
    continue
  }
  dict set port_cells $channel $registers
  progress "$channel channel: [llength $registers] port registers, [expr {[llength $names] - [llength $registers]}] other cells at its ports"
}

# Port register offsets
say "Port registers: their clock arrival less the mean arrival of all registers of that clock, in ps."
say
set rows {}
dict for {channel names} $port_cells {
  foreach corner $corners {
    set low Inf
    set high -Inf
    set worst 0.0
    set worst_name ""
    set number 0
    foreach name $names {
      set pin [get_full_name [dict get $register_of $name]]
      foreach clock [dict keys $arrival] {
        if {![dict exists $arrival $clock $corner register $pin]} {
          continue
        }
        set offset [expr {[dict get $arrival $clock $corner register $pin] - [dict get $mean_arrival $clock $corner]}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) >= abs($worst)} {
          set worst $offset
          set worst_name "$pin ($clock)"
        }
        incr number
      }
    }
    if {!$number} {
      fail "no clock arrival at the $channel channel's port registers at the $corner corner"
      continue
    }
    lappend rows [list $channel $corner $number [picoseconds $low] [picoseconds $high] [picoseconds $worst] $worst_name]
    progress "$channel port registers at the $corner corner: offsets [picoseconds $low] to [picoseconds $high] ps, worst [picoseconds $worst] at $worst_name"
  }
}
table {channel corner registers "least offset" "greatest offset" worst "worst register"} $rows

# Verdict
say "Bars: SLVT share at most [format %.0f%% [expr {100 * $slvt_limit}]], utilization computable, every clock reaching registers at both corners."
if {[llength $failures]} {
  foreach reason $failures {
    say "FAIL: $reason"
  }
  say "Result: FAIL"
  write_report
  progress "report in $report_file"
  exit 1
}
say "Result: PASS"
write_report
progress "report in $report_file"
progress "every bar met"
