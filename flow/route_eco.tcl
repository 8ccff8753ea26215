# Timing ECO on the routed design

source flow/load_clocked.tcl
set block [ord::get_db_block]
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Time the functional mode on extracted wires
# Sign-off times the shift paths in a mode of their own, with scan_en held high.
source flow/extracted_constraints.tcl
set_case_analysis 0 [get_ports scan_en]
puts "ECO: routed design"
report_worst_slack -max
report_worst_slack -min
report_tns

# Sort the ends that input pins miss
source flow/hold_spare.tcl
set input_gates {}
set input_ends {}
foreach path_end [input_path_ends 0] {
  set cell [get_cells -of_objects [get_property $path_end endpoint]]
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend input_gates [list [get_full_name $cell] [get_full_name [get_property $path_end startpoint]]]
  } else {
    lappend input_ends $path_end
  }
}
puts "ECO: [llength $input_gates] clock gates and [llength $input_ends] register inputs miss setup from input pins"

# Pick the hold buffers that the input paths can spare
# Hold repair on estimated wires padded the request inputs further than the extracted layout needs. On run route-7
# they kept 25 to 37 ps of hold at FF while their setup failed by up to 11 ps.
set hold_keep 8.0
set spared_buffers [spare_hold_buffers $input_ends $hold_keep]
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

# Take the OR2 off the pin's way to the gate
set se_gates {}
# The integrated gate opens on ENA or SE, the scan enable. Where the pin reaches ENA through an OR2 that drives ENA
# alone, and SE hangs on scan_en, the pin goes to SE and scan_en to the OR2 in its place. With scan_en low the gate
# opens on the same terms, one OR2 sooner and against SE's setup, which the kit gives 3 ps shorter than ENA's; with
# scan_en high ENA is high, so shifting still opens the gate.
foreach entry [lsort -unique $input_gates] {
  lassign $entry gate pin
  set path_end [find_timing_paths -from [get_ports $pin] -to [get_pins $gate/ENA] -path_delay max -corner slow]
  set points [get_property $path_end points]
  if {[llength $points] < 3} {
    puts "ECO: gate $gate keeps $pin at ENA: no cell between them"
    continue
  }
  set or_input [get_property [lindex $points end-2] pin]
  set or_cell [get_cells -of_objects $or_input]
  set or_net [get_nets -of_objects [get_pins $gate/ENA]]
  set se_net [get_nets -quiet -of_objects [get_pins $gate/SE]]
  set se_starts [get_full_name [get_fanin -to [get_pins $gate/SE] -startpoints_only -trace_arcs all]]
  if {![string match OR2x* [get_property $or_cell ref_name]]
      || [llength [get_pins -of_objects $or_net -filter "direction == input"]] != 1
      || $se_net eq "" || $se_starts ne "scan_en"} {
    puts "ECO: gate $gate keeps $pin at ENA: [get_property $or_cell ref_name] [get_full_name $or_cell] before it"
    continue
  }
  set pin_net [get_full_name [get_nets -of_objects $or_input]]
  set se_net [get_full_name $se_net]
  disconnect_pin $pin_net [get_full_name $or_input]
  disconnect_pin $se_net $gate/SE
  connect_pin $se_net [get_full_name $or_input]
  connect_pin $pin_net $gate/SE
  lappend se_gates $gate
  puts "ECO: gate $gate takes $pin at SE, and [get_full_name $or_input] takes scan_en"
  # The pin's buffer now drives the wire to the gate alone: on rtl-15 the BUFx6f reached SE over 91 um with a 77 ps
  # slew, which took SE's setup from 36 to 44 ps.
  set drivers [get_pins -of_objects [get_nets $pin_net] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets $pin_net] -filter "direction == input"]
  if {[llength $drivers] == 1 && [llength $loads] == 1} {
    set driver [get_cells -of_objects $drivers]
    if {[string match BUF* [get_property $driver ref_name]] && [get_property $driver ref_name] ne $gate_pin_buffer_cell} {
      replace_cell [get_full_name $driver] $gate_pin_buffer_cell
      puts "ECO: buffer [get_full_name $driver] of $pin becomes $gate_pin_buffer_cell"
    }
  }
}

# Split the gate over the first level of its tree
# The gate leads its registers by its own delay and the tree's levels under it: on rtl-15 its clock pin stood 167 ps
# ahead of the reference register, by its own 39 ps and three buffer levels, so the pin had 249 ps less that lead and
# the setup. A copy of the gate takes the place of each buffer that the gate drives, and a buffer takes the gate's
# place, so the registers' clock moves little (11 ps earlier on rtl-17) while each copy sees it one level later (28 ps
# later than the gate on rtl-15). The copies share the gate's enable and scan enable nets.
proc split_gate {gate buffer_cell} {
  set block [ord::get_db_block]
  set gclk_net [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  set buffers {}
  foreach load [get_pins -of_objects [get_nets $gclk_net] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return 0
    }
    lappend buffers [get_full_name $cell]
  }
  set master [get_property [get_cells $gate] ref_name]
  array set nets {}
  foreach pin {CLK ENA SE} {
    set nets($pin) [get_full_name [get_nets -of_objects [get_pins $gate/$pin]]]
  }
  regsub -all {[^A-Za-z0-9]+} $gate _ stem
  set index 0
  foreach buffer $buffers {
    set in_pin [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
    set out_pin [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
    set out_net [get_full_name [get_nets -of_objects [get_pins $out_pin]]]
    lassign [[$block findInst $buffer] getLocation] x y
    disconnect_pin $gclk_net $in_pin
    disconnect_pin $out_net $out_pin
    delete_instance $buffer
    set copy eco_split_[incr index]_$stem
    make_instance $copy $master
    foreach pin {ENA SE} {
      connect_pin $nets($pin) $copy/$pin
    }
    connect_pin $gclk_net $copy/CLK
    connect_pin $out_net $copy/GCLK
    set inst [$block findInst $copy]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lassign [[$block findInst $gate] getLocation] x y
  foreach pin {CLK ENA SE GCLK} {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $gate/$pin]]] $gate/$pin
  }
  delete_instance $gate
  set buffer eco_split_buffer_$stem
  make_instance $buffer $buffer_cell
  connect_pin $nets(CLK) $buffer/A
  connect_pin $gclk_net $buffer/Y
  set inst [$block findInst $buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $index
}
foreach gate $se_gates {
  set copies [split_gate $gate $split_buffer_cell]
  puts "ECO: gate $gate split into $copies copies behind a $split_buffer_cell"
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
