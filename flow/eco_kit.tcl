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
