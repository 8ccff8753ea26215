# Flow settings

# Design
set design_top llc_subbank
set site_name asap7sc7p5t
# Threads of the layout steps; results repeat at a fixed count
# The layout that sign-off passes was made at seven.
set thread_count 7
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# Floorplan
# The core was sized for 48% of cells and macros. At 56%, the starting figure, global routing after the clock trees
# overflowed by 76,839 tracks with 27% of the die over capacity; at 48% it overflowed by 1,444 (runs route-2, route-3).
# The outline stays at the one that 48% gave the netlist of d169eb7 (673.434 x 224.370 um). Sized from each
# netlist, one site more moved macros, pins and straps against the tracks: with the request entries' gate change
# alone, global routing overflowed by 3,793 tracks against 148 (runs rtl-2 and grid-1).
set utilization 0.48
set aspect_ratio 3.0
set core_rows 831
set core_sites 12471
set core_margin 1.08
set central_width 100.0
set macro_halo 1.0
set stack_gap 1.0
# Each tier's columns run from the west edge, each listing the side that its pins face, then the macro next to
# the spine and the one at the edge. Two 256x64 macros stack in one 84 um slot, apart by a gap that keeps their grids apart.
set west_columns {
  {east data0} {west data1} {east data2} {west data3} {east data4} {west data5} {east data6} {west data7}
  {east check0} {west tag0 tag1}
}
set east_columns {
  {west tag4} {east tag2 tag3} {west check1}
  {east data8} {west data9} {east data10} {west data11} {east data12} {west data13} {east data14} {west data15}
}
# Pins lie on the macro's west edge as drawn, so facing east takes a mirror about the y axis, and the north tier
# turns over as well to bring the control pins next to the spine.
array set tier_orientation {
  south,west R0
  south,east MY
  north,west MX
  north,east R180
}

# Regions
# Flip-flops go by the first part of their instance names. Regions for each column's row and write registers in
# the spine under it, and for the registers next to the south and north channel pins, are left off: on the same
# 111k-cell netlist, placement reached -35 ps without them, -67 ps with the port regions and -148 ps with both,
# since the allocator's splice and the ports' budgets then carry the long wires. Placement by timing still puts
# the row registers under their columns, and the write registers gather beside the central region.
set column_regions 0
set port_regions 0
set axi_units {u_axi_register_file u_event_counters u_axi_reset}
set axi_width 60.0
set axi_height 14.0
set port_depth 24.0
# Port registers farther than this from their pins are pulled to the edge beside them before legalization.
set port_reach 60.0

# Pins
set pin_horizontal_layers {M4 M6}
set pin_vertical_layers {M5 M7}
set pin_distance 0.128
set pin_span(south) 100.0
set pin_span(north) 100.0
set pin_groups(south_west) {req_valid req_ready req_opcode* req_addr* req_id* req_data* rst_n}
set pin_groups(south_east) {rsp_valid rsp_ready rsp_data* rsp_hit rsp_id*}
set pin_groups(north) {vic_valid vic_ready vic_data* vic_addr*}
set pin_groups(west) {axi_clk axi_rst_n s_axi_*}
set pin_groups(east) {scan_en scan_in* scan_out*}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 8.0

# Power grid
# Sign-off counts every macro at its active power, 0.32 W of the block's 0.40 W, or 2.7 W/mm2 over the core. With
# M7 straps every 40 um and 1.6 um M8 and M9 straps every 40 um, the drop reached 14.0% of VDD and 14.7% of VSS
# (run signoff-8), most of it spreading through the mesh from the feed points and along M7 to the M6 straps.
# M8 and M9 carry power alone, so their straps take the widest metal that the rules allow, every 10 um, and M7's
# stand every 10.8 um, one over each M6 pitch. M5 straps every 5.4 um halve the run along the rails to the nearest
# strap; in trials on the eco-3 database they took the worst drop from 20.6 to 13.5 mV, at the ends of the macro
# channels by the die's edges.
set rail_width 0.018
set rail_pitch 0.54
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 10.8
set macro_strap5_pitch 4.32
set strap7_width 0.544
set strap7_pitch 10.8
set mesh_width 2.0
set mesh_pitch 10.0
set cut_pitch_67 {0.34 0.08}
set cut_pitch_89 0.114

# Scan
set scan_chains 16
set scan_axi_chain 15
set scan_exclude {*sync_first* *sync_second* *sync_third*}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# Cell area counts for little in a core that is mostly SRAM, so repair may spend more of it for speed.
set place_density 0.60
set area_per_period 20
set repair_slew_margin 10
set repair_cap_margin 10
# Each signal port keeps a buffer of its own; the clock ports get the trees' roots.
# A buffer put back after a stage's repair keeps the size it is given, so it takes the size that repair gave most
# port buffers. On run rtl-4 a BUFx2 put back at global routing drove a request input 63 um to its register in
# 112 ps, and the request inputs that missed most were those put back.
set port_buffer_cell BUFx6f_ASAP7_75t_SL
# The ECO gives the buffer of a pin that reaches a clock gate's scan enable alone this size (route_eco.tcl).
set gate_pin_buffer_cell BUFx12f_ASAP7_75t_SL
# The ECO puts this buffer in the place of a gate that it splits over the first level of the gate's tree.
set split_buffer_cell BUFx12f_ASAP7_75t_SL
set clock_ports {clk axi_clk}
# Repair works to a margin, since the clock trees' derates and skew take about 100 ps from placed slack.
# On the pass-3 placement a 100 ps margin ended +47.5 ps placed and -57.7 ps after the trees (TNS -0.11 ns), against
# +13.3 and -83.0 ps (TNS -10.2 ns) with none, and 160 ps ended worse. On the placement of pass 4 a 100 ps margin
# left 33.5% of the cells SLVT, over the 32% bar, and 75 ps placed at +55.4 ps with 27.3%.
set setup_margin 75

# Clock trees
set clock_layer M5
# Fast buffers take a third off the insertion delay of regular ones.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sink_slew 50
# The skew limit leaves the tree room for skew on purpose, which it spends where a data path gains by it.
set clock_max_skew 100
set clock_useful_skew 70
set signoff_aim 1
set clock_gate_cell ICGx1_ASAP7_75t_R
set axi_delay_buffer BUFx4_ASAP7_75t_R
set axi_delay_step 20
# The hold repairs up to the first routed repair work to zero slack, which already carries the constraints' 8 ps of
# hold uncertainty. The repairs after the timing ECO, on extracted wires and on the kit's parasitics, keep eco_hold_margin.
set hold_margin 0

# Routing
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
# Share of each layer's tracks that global routing keeps free for detailed routing. M5 to M7 hold no cell pins and
# run over the macros, so they keep less: on the allocator's smaller netlist that took the overflow from 60,820 to
# 19,222 tracks.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set route_allow_congestion 1
set route_time_limit 2700
set routed_repair_rounds 2
# Repair after the timing ECO
# Sign-off read hold at FF 0.27 ps short at a request entry's scan input on run route-6, where the flow had repaired
# hold to a margin of 0, and 0.78 ps short at four scan inputs of the response output registers on run eco-3, where
# it had kept 3 ps in hand; the repairs after the ECO keep 5 ps.
set eco_hold_margin 5
set eco_repair_rounds 4
# Setup slack that the repair on the kit's parasitics aims at: sign-off reads the same parasitics, and the stage
# keeps a little for the wires of the cells that it adds, which it times on the layout tool's extraction.
set kit_setup_margin 2
# Each threshold flavour fills its own rows.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Final views
set netlist_removed_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*}
set gds_empty_cells {fakeram.*}
