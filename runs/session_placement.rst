Placement of the session's last RTL
===================================

Run place-6 is ``make synth synth-units floorplan place early check-floorplan
equiv picture`` on commit 7ef8b2e, which holds the RTL of the fourth round of
core timing changes and the flow as committed there.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 116,577 cells, 26,952 registers, 73,400 um2 of cells and macros
   * - floorplan
     - core 632.3 x 210.6 um (3.002:1), 26,948 flip-flops swapped for scan
       flip-flops, 4 synchronizer flip-flops left out
   * - global placement and stitching
     - overflow 0.099; 16 chains, 15 of 1,792 flip-flops on ``clk`` and one
       of 68 on ``axi_clk``
   * - timing-driven placement and repair
     - WNS -522.6 ps before repair; after detailed placement WNS -44.2 ps,
       TNS -2.0 ns, cell area 79,419 um2 (60%)
   * - early sign-off
     - SIGNOFF PARTIAL: lock, taps, sdc (21 of 21, 677 s), constrained and
       exceptions pass
   * - floorplan and scan check
     - PASS; SLVT 24.5% of 145,185 placed cells
   * - equivalence
     - EQUIVALENT (exit 0), 46 macros compared at their pins, scan_en held
       low, 17,205 tap and filler instances dropped from the placed netlist

The failing endpoints after placement, worst first:

::

  u_compressor.c2_offset[7][6]             -44.22  from u_pipeline_control.error_valid[2]
  u_data_store.u_bank0_data15.u_macro      -41.43  from u_pipeline_control.error_valid[2]
  u_data_store.u_bank0_data14.u_macro      -38.54  from u_compressor.c1_fixed_code[1][1]
  u_compressor.c2_offset[7][5]             -34.41
  u_decompressor.d1_offset[7][5]           -34.25  from u_ecc_decoder.out_data[7]
  u_segment_allocator.a1_new_dirty         -32.94
  u_segment_allocator.a1_shift[4][5]       -28.93  from u_request_stage.data_pointer[1]

Twenty endpoints fail. The internal-invalidate flags of the pipeline control
reach the compressor's stage clock gate enables and the data macros' write
enables in one cycle, and the ECC decoder's corrected data feeds the
decompressor's offset sums directly. The next RTL round registers the issue
decision for the compressor and the macro write enables, and moves the code
decode of D1 ahead of the offset sums. Clock tree, hold, global route and
overflow were not run.

Run place-7 is the CI check of commit 415f011 from a clean checkout, whose
only RTL change against place-6 is the allocator's constant-select tag write
(commit b497ddc). The whole test command passed in 1,296 s. Synthesis gave
116,331 cells; placement ended at WNS -88.2 ps, TNS -13.3 ns, cell area
79,479 um2 (60%) and 25.2% SLVT. Its worst endpoints are the same groups as in
place-6, the compressor's C2 offsets first:

::

  u_compressor.c2_offset[6][6]             -88.21
  u_compressor.c2_offset[6][5]             -87.80
  u_data_store.u_bank0_data15.u_macro      -86.99
  u_compressor.c2_offset[7][4]             -85.78
  u_segment_allocator.a1_splice_point[5]   -72.70
  u_decompressor.d1_offset[7][6]           -70.51

The change did not touch these paths, so the 44 ps between the two runs is
the spread of placement on nearly equal netlists. The paths need RTL work
(a parallel prefix for the compressor's pair offsets, the issue decision
registered ahead of the compressor's clock gates and the macro write enables)
rather than settings.

Run place-8 is the CI check of commit 59778fd from a clean checkout, whose
only RTL change against place-7 moves the shared code-length and ECC position
functions into the package, with no change of function. The test command
passed in 1,189 s, the mutant check included. Synthesis gave 116,653 cells;
placement ended at WNS -43.4 ps, TNS -4.4 ns, cell area 79,290 um2 (60%) and
23.7% SLVT, with 20 failing endpoints:

::

  u_compressor.c1_full_hit[15][0]          -43.36
  u_data_store.u_bank0_data15.u_macro      -41.53
  u_compressor.c1_full_hit[15][1]          -39.65
  u_data_store.u_bank0_data14.u_macro      -38.66
  u_compressor.c1_high_hit[14][1]          -37.66
  u_compressor.out_coded[216]              -36.54

Runs place-6 to place-8 span 45 ps on netlists of equal function, which is
the spread to allow for when a setting or an RTL change is judged by one run.
