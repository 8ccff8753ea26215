# Timing ECO on the routed design

source flow/load_clocked.tcl
set block [ord::get_db_block]
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Time the functional mode on extracted wires
# Sign-off times the shift paths in a mode of their own, with scan_en held high.
set_case_analysis 0 [get_ports scan_en]
extract_parasitics {*}$extract_args -for_timing
puts "ECO: routed design"
report_worst_slack -max
report_worst_slack -min
report_tns

# Sort the ends that input pins miss
set input_gates {}
set input_ends {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {![llength [get_ports -quiet $start]]} {
    continue
  }
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend input_gates [list [get_full_name $cell] $start]
  } else {
    lappend input_ends $path_end
  }
}
puts "ECO: [llength $input_gates] clock gates and [llength $input_ends] register inputs miss setup from input pins"

# Pick the hold buffers that the input paths can spare
# Repair names its hold buffers hold<number>. Hold repair on estimated wires padded the request inputs further than
# the extracted layout needs. On run route-7 they kept 25 to 37 ps of hold at FF while their setup failed by up to
# 11 ps. A buffer goes where every path through it keeps hold_keep ps at FF after all the buffers taken from it.
set hold_keep 8.0
array set spared {}
foreach path_end $input_ends {
  set taken 0.0
  foreach point [get_property $path_end points] {
    if {![regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> buffer]} {
      continue
    }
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
set spared_buffers [lsort [array names spared]]
puts "ECO: [llength $spared_buffers] hold buffers go from the input paths"

# Open the edits
begin_routed_edits
if {[llength $spared_buffers]} {
  remove_buffers {*}$spared_buffers
}

# Speed up the gates that input pins open
# The fastest threshold flavour and the plain gate have the shortest setup at the enable. The gates stay where they
# are: moving the response output gate 55% of the way to rsp_ready (the ECO of runs eco-3 to rtl-9) set its
# registers up to 45 ps after the mean clock arrival, and on rtl-9, whose port registers stand at their pins, it
# took the gate from -66.3 to -39.5 ps and the response outputs from -7.8 to -21.6 ps, TNS from -0.17 to -3.53 ns.
foreach entry [lsort -unique $input_gates] {
  lassign $entry gate pin
  set master [[[$block findInst $gate] getMaster] getConstName]
  regsub {_(R|L)$} $master _SL fast_master
  # The DC gates take 20 to 30 ps longer to set up their enable than the plain gates, which drive as much up to x5.
  if {[regexp {^ICGx[0-9p]+DC_} $fast_master]} {
    set fast_master ICGx5_ASAP7_75t_SL
  }
  if {$fast_master ne $master} {
    replace_cell $gate $fast_master
    puts "ECO: gate $gate of $pin becomes $fast_master"
  }
}

# Put back any port buffer that repair took into logic
restore_port_buffers $port_buffer_cell $clock_ports

# Place and route the edits
set edits [finish_routed_edits $extract_args]
puts "ECO: edits placed and routed: $edits"
extract_parasitics {*}$extract_args -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

# Save the edited design
# The constraints count port budgets from the mean clock arrival, which the edits move, so repair follows in a
# session that reads them again.
write_db $::env(RESULTS_DIR)/8_1_eco.odb
