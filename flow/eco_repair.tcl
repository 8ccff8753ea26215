# Repair after the timing ECO

source flow/load_clocked.tcl
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
source flow/extracted_constraints.tcl
source flow/gate_copies.tcl

# Mend the gate copies that input pins miss
# The copies of the response output gate towards the central region lead their registers by their tree, so rsp_ready
# reaches their scan enable late: on rtl-22 sign-off read them at -12.8 ps (run signoff-22), and no edit of their
# tree alone gained time without taking it from their registers. Each such copy now takes its clock later by a
# buffer, by what its enable misses and gate_margin more. Its line registers that cannot launch that much later
# move to their pins with the inverters after them, onto the tree of the copy by the pins; the ones that stay may
# launch up to gate_launch_margin short, since the rounds below mend such paths. On run rtl-23 a BUFx6f gave the
# copies 22.9 and 22.0 ps, 13 of one copy's 59 line registers moved, the stall copy read_copy[3] was left 3.8 ps
# short, and the rounds ended at -4.9 ps on the router's extraction, at tag macro reads, with both copies met.
# Trials on the same database that moved all 59 registers overflowed global routing at the response pins: by
# 2,105 tracks (-245 ps before repair) with the registers at the pins and their inverters left behind, and by 893 tracks with
# the registers 40 um from the pins and their inverters beside them.
set gate_pull_depth 40.0
# The pulled registers take their clock from a gate copy of their own beside a home copy, on the same clock and
# enables, through a branch buffer and leaf buffers of at most gate_leaf_share registers each. The home copy keeps its
# loads, and so its timing, and its leaves keep their slew; sign-off allows 60 ps of clock slew at TT. The run records of rtl-38 to rtl-42 give the readings behind this.
set gate_branch_cell BUFx12f_ASAP7_75t_SL
set gate_leaf_share 12
set gate_leaf_cell BUFx8_ASAP7_75t_SL
# A copy whose enable meets or misses by less than gate_margin is a home for moved registers, since the repair rounds
# mend such enables (on rtl-49 the copy by the pins read -0.67 ps before the edits and met after them), and a copy
# that meets within gate_margin takes its margin only where its registers can launch that much later. On rtl-35 the copy by the pins stood at +2.9 ps and its registers could
# launch 9.1 ps later, where the shortest delay adds 22.2 ps, and the far copy's port registers could launch only
# 5.9 ps later where it needed 25.9 ps.
set gate_margin 5.0
set gate_launch_margin -15.0
# The plan keeps the port registers' clocks within about 30 ps of the registers' mean arrival, and sign-off within
# 5% of the period (35.45 ps). On rtl-37 the far copy's delay set its staying port registers up to 36.7 ps after
# it, in OpenROAD's reading at SS.
set gate_port_window 30.0
set gate_delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# A copy whose registers cannot take the shortest delay moves instead, to the best of the places that cut the way to
# its enable's driver into gate_move_steps. On rtl-44 the copy in the central region, 120 um from rsp_ready, missed by
# 10.5 ps, and the shortest delay (19.9 ps) would have set 54 of its port registers beyond gate_port_window. On
# estimated wires each 15 um towards the pin gained its enable about 6 ps and cost its registers 2 to 8 ps, but on
# rtl-45 the 24 um that the search chose gained the enable only 0.35 ps on the router's extraction, since the copy's
# clock pin came 3 ps earlier as well.
set gate_move_steps 10
begin_routed_edits
if {[mend_gate_copies $gate_pull_depth $gate_branch_cell $gate_leaf_share $gate_leaf_cell \
      $gate_margin $gate_launch_margin $gate_port_window \
      $gate_delay_cells $gate_move_steps]} {
  set edits [finish_routed_edits $extract_args]
  puts "Gate copies: edits placed and routed, overflow [dict get $edits overflow] on [dict get $edits edges] edges,\
    [dict get $edits violations] violations"
  source flow/extracted_constraints.tcl
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  unset_case_analysis [get_ports scan_en]
}

# Repair on extracted wires
# Shift paths are free for hold repair.
repair_extracted_timing $eco_repair_rounds $eco_hold_margin $extract_args [list -droute_time_limit $route_time_limit] 1

# Fill, check, save and report
set stage_name eco_repair
set design_name 8_2_eco
source flow/routed_finish.tcl
