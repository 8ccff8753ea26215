# Repair on the kit's parasitics

source flow/load_clocked.tcl
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Read the kit's parasitics, then the constraints
# These are the parasitics that OpenROAD extracts with the kit's rules (flow/kit_extract.tcl), as sign-off does. The
# port budgets count from the register whose clock stands nearest the mean arrival, chosen when the constraints
# are read, so they are read on the parasitics that the stage times (flow/extracted_constraints.tcl says why).
# Nets that the file lacks, those of cells that this stage adds, keep the layout tool's extraction.
proc read_kit_parasitics {} {
  read_spef $::env(KIT_SPEF)
  source flow/clocked_constraints.tcl
}

# Report the functional mode
proc report_kit_timing {title} {
  set_case_analysis 0 [get_ports scan_en]
  puts "Kit parasitics: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  unset_case_analysis [get_ports scan_en]
}

read_kit_parasitics
report_kit_timing "routed design"

# Repair setup, then hold
# The scan enable stays free, as in the other routed repairs, so that the shift paths keep their hold.
begin_routed_edits
repair_timing -setup -setup_margin $kit_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Take hold buffers off the input paths within reach of missing
# The port budgets count from the register nearest the mean clock arrival, which this tool and sign-off may choose
# differently: on run rtl-23 sign-off's reference register stood 2.2 ps later than this tool's, and five request
# inputs that read 0.05 to 0.72 ps here missed by up to 2.1 ps in sign-off, each behind three or four hold buffers
# with 17 to 22 ps of hold at FF; on this stage's reading they had gone from 12 to 25 ps of setup and 10 to 14 ps
# of hold before the repairs to 0.3 to 1.9 ps of setup and 17 to 22 ps of hold after them. Once hold is repaired,
# input paths within input_setup_margin give up the hold buffers that they can spare, as in the timing ECO, and
# then move the others to faster threshold flavours, keeping hold_keep ps at FF.
source flow/hold_spare.tcl
set input_setup_margin 4.0
set hold_keep 8.0
set_case_analysis 0 [get_ports scan_en]
set input_ends [input_path_ends $input_setup_margin]
set spared_buffers [spare_hold_buffers $input_ends $hold_keep]
puts "Kit parasitics: [llength $spared_buffers] hold buffers go from [llength $input_ends] input paths within $input_setup_margin ps"
if {[llength $spared_buffers]} {
  remove_buffers {*}$spared_buffers
}
set input_ends [input_path_ends $input_setup_margin]
set faster_buffers [speed_hold_buffers $input_ends $hold_keep]
unset_case_analysis [get_ports scan_en]
puts "Kit parasitics: [llength $faster_buffers] hold buffers on [llength $input_ends] input paths within $input_setup_margin ps take a\
  faster flavour"
set edits [finish_routed_edits $extract_args]
puts "Kit parasitics: edits placed and routed, overflow [dict get $edits overflow] on [dict get $edits edges] edges,\
  [dict get $edits violations] violations"

# Time the edited design on the kit's parasitics again
read_kit_parasitics
report_kit_timing "after repair"

# Fill, check, save and report
set stage_name eco
set design_name 8_eco
source flow/routed_finish.tcl
