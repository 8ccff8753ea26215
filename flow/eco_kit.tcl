# Repair on the kit's parasitics

# Count the port budgets from each corner's own reference registers
# The make rule names two copies of the functional constraints that flow/port_reference.tcl wrote on the same netlist
# and parasitics, each with the registers that a session of one corner alone counts the port budgets from, as
# sign-off's setup check at SS and hold check at FF do. Steps that repair or judge setup read the slow corner's copy,
# and those that repair or judge hold the fast corner's; steps that weigh both read the slow corner's.
set ::env(SDC_FILE) $::env(KIT_SDC_SLOW)
source flow/load_clocked.tcl
proc use_reference {corner} {
  set ::env(SDC_FILE) $::env(KIT_SDC_[string toupper $corner])
  source flow/clocked_constraints.tcl
}
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Read the kit's parasitics, then the constraints
# These are the parasitics that OpenROAD extracts with the kit's rules (flow/kit_extract.tcl), as sign-off does. The
# port budgets count from the register whose clock stands nearest the mean arrival, chosen when the constraints
# are read, so they are read on the parasitics that the stage times (flow/extracted_constraints.tcl says why).
# Nets that the file lacks, those of cells that this stage adds, keep the layout tool's extraction.
proc read_kit_parasitics {} {
  read_spef $::env(KIT_SPEF)
  use_reference slow
}

# Report the functional mode, setup from the slow corner's references and hold from the fast corner's
proc report_kit_timing {title} {
  puts "Kit parasitics: $title"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns
  use_reference fast
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -min
  use_reference slow
}

read_kit_parasitics
report_kit_timing "routed design"

# Take hold buffers off the input paths within reach of missing
# The port budgets count from the register nearest the mean clock arrival, which this tool and sign-off may choose
# differently: on run rtl-23 sign-off's reference register stood 2.2 ps later than this tool's, and five request
# inputs that read 0.05 to 0.72 ps here missed by up to 2.1 ps in sign-off, each behind three or four hold buffers
# with 17 to 22 ps of hold at FF. Input paths within input_setup_margin give up the hold buffers that they can
# spare, as in the timing ECO, and then move the others to faster threshold flavours, keeping hold_keep ps at FF.
# This comes before the repairs, while every net has the kit's parasitics: the file holds the nets as they were
# routed, and a net that a repair cuts keeps its old parasitics until the stage's last extraction. On run rtl-46,
# where the repair came first, these steps left a request input 5.96 ps short of hold in that extraction.
source flow/hold_spare.tcl
set input_setup_margin 4.0
set hold_keep 8.0
begin_routed_edits
set_case_analysis 0 [get_ports scan_en]
set input_ends [input_path_ends $input_setup_margin]
set spared_buffers [spare_hold_buffers $input_ends $hold_keep]
puts "Kit parasitics: [llength $spared_buffers] hold buffers go from [llength $input_ends] input paths within $input_setup_margin ps"
if {[llength $spared_buffers]} {
  remove_buffers {*}$spared_buffers
}
set input_ends [input_path_ends $input_setup_margin]
set faster_buffers [speed_hold_buffers $input_ends $hold_keep]
puts "Kit parasitics: [llength $faster_buffers] hold buffers on [llength $input_ends] input paths within $input_setup_margin ps take a\
  faster flavour"

# Pad the input paths that are near setup again in SLVT
# Sign-off's reference register for the port budgets can stand later than this tool's: on rtl-49, whose slack readings
# are rtl-48's, OpenROAD read the request inputs at -0.26 ps on the kit's parasitics of the final layout, and sign-off
# read rtl-48's at -3.7 ps (run signoff-48), while hold at FF read +4.6 and +4.7 ps. The reference register also
# changes with the edits: on rtl-51 req_data[271], more than 8 ps from missing before the kit stage, read -1.29 ps
# after its first round. The input paths within repad_margin ps of setup therefore trade their hold buffers for SLVT
# ones (flow/hold_spare.tcl says why that gains setup), and take up to repad_count SLVT buffers back where hold at FF
# falls under eco_hold_margin.
set repad_margin 30.0
set repad_cell BUFx2_ASAP7_75t_SL
set repad_count 4
set input_ends [input_path_ends $repad_margin]
lassign [repad_input_paths $input_ends $eco_hold_margin $repad_cell $repad_count] swapped pads
puts "Kit parasitics: $swapped hold buffers on [llength $input_ends] input paths within $repad_margin ps take SLVT, and $pads\
  $repad_cell pads go in"
set input_ends [input_path_ends 0.0]
puts "Kit parasitics: [llength $input_ends] input path ends miss setup after the padding"

# Hold the enable nets of the gate copies
# The repair after the timing ECO leaves the copies of the response output gate on one enable net from rsp_ready's
# buffer, whose wire to the central copy loads the copies by the pins. On run rtl-50 the kit stage's setup repair
# buffered that wire for the copies by the pins, from +0.15 to +9.9 ps, and took the central copy from +6.15 to
# -7.32 ps on the kit's parasitics of the final layout, since the new buffer stood 86 um from it. The nets that reach
# the gate copies' enables from input pins therefore stay as routed here.
set held_nets {}
foreach cell [get_cells -quiet {eco_split_* pull_eco_split_*}] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/SE]
  set starts [get_fanin -to $pin -startpoints_only -trace_arcs all]
  if {[llength [get_ports -quiet [get_full_name $starts]]]} {
    lappend held_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set held_nets [lsort -unique $held_nets]
if {[llength $held_nets]} {
  set_dont_touch [get_nets $held_nets]
}
puts "Kit parasitics: [llength $held_nets] enable nets of gate copies held: $held_nets"

# Repair slew and capacitance
# The round's routing may detour the nets that its edits cut: on run rtl-53 the first round routed two nets over 1,136
# tracks of global routing overflow at three times their length, and nine of their pins went over sign-off's 320 ps
# slew limit at SS (run signoff-53). The second round reads those lengths in the kit's parasitics of the first one's
# layout, so each round repairs slew and capacitance on the parasitics it reads before it repairs setup.
repair_design_all_ports $repair_slew_margin $repair_cap_margin

# Mend the last misses from registers
# On run rtl-52 a few ends stayed within the setup margin after the first round's repairs: response port registers
# behind a longer scan wire, at -4.36 ps on the kit's parasitics, which SDFHx4 took to +19.7 ps, and
# rd_segments_tight from the tag macros at -6.07 ps, whose own paths launched with 166 ps to spare.
source flow/last_ends.tcl
lassign [mend_last_ends $kit_setup_margin {SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL} BUFx2_ASAP7_75t_SL \
  $eco_hold_margin 10.0] resized delayed
puts "Kit parasitics: $resized flip-flops resized and $delayed register clocks delayed at the last ends"
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold
# The scan enable stays free, as in the other routed repairs, so that the shift paths keep their hold. Hold is
# repaired here only where it misses. The request inputs can hold less than eco_hold_margin where their setup cannot
# spare more, and a repair to a margin then runs away: on run rtl-44 they stood at 3.7 to 5.0 ps here, and a repair
# to 5 ps inserted 3,683 buffers without lifting them. Sign-off reads these same parasitics, and it read hold 0.1 ps
# better than this stage on rtl-42.
set kit_hold_margin 0
# Hold buffers that the repairs add come in SLVT alone, which costs the least setup for the hold that they give at FF
# (flow/hold_spare.tcl says why). On run rtl-54 the hold repairs of the second round, free to take RVT buffers,
# put them on request inputs after the SLVT padding, and a one-corner timing of the final layout read req_data[148]
# at -5.55 ps behind a BUFx2 and a BUFx4 in RVT; the same rounds with SLVT alone read +3.94 ps setup and +4.22 ps
# hold at worst (run rtl-55).
proc repair_hold_slvt {margin} {
  set slower [get_lib_cells -quiet {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $slower
  repair_timing -hold -hold_margin $margin
  unset_dont_use $slower
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -setup -setup_margin $kit_setup_margin
use_reference fast
repair_hold_slvt $kit_hold_margin
set edits [finish_routed_edits $extract_args]
puts "Kit parasitics: edits placed and routed, overflow [dict get $edits overflow] on [dict get $edits edges] edges,\
  [dict get $edits violations] violations"

# Repair hold on the router's own extraction too
# The routed check reads this extraction as well, and the two can part at the request inputs: on run rtl-47 the
# kit's parasitics read +4.53 ps of hold after the repairs, and this extraction -5.65 ps at req_data[126].
source flow/extracted_constraints.tcl
begin_routed_edits
repair_hold_slvt $kit_hold_margin
use_reference slow
set edits [finish_routed_edits $extract_args]
puts "Kit parasitics: hold on the router's extraction repaired, overflow [dict get $edits overflow] on\
  [dict get $edits edges] edges, [dict get $edits violations] violations"

# Give back the SLVT cells that timing does not need
# The specification allows 32% of the cells SLVT. The repairs at the clock trees and global routing aim at +75 ps,
# and on run rtl-48 they left 36.7% of 149,880 cells SLVT. A cell whose pins all keep more than the round's setup
# slack takes the LVT cell of the same footprint, which needs no new wiring, in rounds from the largest slack down,
# timed between rounds. Clock tree cells and fixed cells keep their flavour, since a clock cell's delay moves its
# registers' arrival. On rtl-49 the rounds, timed on the router's extraction, took the share to 27.0% with every
# slack reading of rtl-48 unchanged.
source flow/slvt_share.tcl
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
lassign [slvt_count] slvt cells
puts [format "SLVT: %d of %d cells (%.1f%%) before the swap" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set_case_analysis 0 [get_ports scan_en]
foreach keep {250 180 120} {
  set swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base] || [$inst isDoNotTouch] || [on_clock_net $inst]} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst > $keep && $worst < 1e8} {
      lappend swaps [list [$inst getName] ${base}_ASAP7_75t_L]
    }
  }
  foreach swap $swaps {
    replace_cell {*}$swap
  }
  puts "SLVT: [llength $swaps] cells with more than $keep ps of setup slack take the LVT flavour"
}
unset_case_analysis [get_ports scan_en]
lassign [slvt_count] slvt cells
puts [format "SLVT: %d of %d cells (%.1f%%) after the swap" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Time the edited design on the kit's parasitics again
read_kit_parasitics
report_kit_timing "after repair"

# The stage report on the router's extraction reads hold from the fast corner's references
use_reference fast

# Fill, check, save and report
# The stage runs twice, the second time on the parasitics that the kit's rules give the first one's layout.
set stage_name $::env(KIT_STAGE)
set design_name $::env(KIT_DESIGN)
source flow/routed_finish.tcl
