# Synthesis of llc_subbank

# Read settings
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libraries $::env(SYNTH_LIBS)
set macro_libraries $::env(SYNTH_MACRO_LIBS)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read libraries
read_liberty {*}$libraries {*}$macro_libraries
read_lef $::env(SYNTH_TECH_LEF) {*}$::env(SYNTH_CELL_LEFS) {*}$::env(SYNTH_MACRO_LEFS)
# DFFHQx4 has no scan twin and the scan flip-flops have no asynchronous controls, so only DFFHQN cells stay for registers.
# Scan cells are swapped in after the floorplan, and the platform bars the smallest drive strengths for pin access.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
# A run for the cell counts of each unit keeps the module borders, and its netlist is not used further.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
  set_keep_hierarchy -all
}
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build netlist
# Where a few paths miss the clock by far, a balanced build relaxes the whole clock and leaves ripple chains
# elsewhere, such as the event counters' carries. The speed goal finds its own period and builds every path for it:
# on the 111k-cell RTL it placed at -273 ps against -376 ps, for the same area.
synthesize -goal speed -stages $out/stages

# Write netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
if {$keep_hierarchy} {
  report_cell_usage > $out/cells.txt
} else {
  report_cell_usage -flat > $out/cells.txt
}
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
