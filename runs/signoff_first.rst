First whole sign-off
====================

Run signoff-1 is ``signoff run signoff/llc_subbank.toml -j 4 --out
build/signoff/full`` on the final views of run route-4 (commit 8e4989f, with
the feed points of commit ba86c7e): the synthesized netlist of 99,378 cells,
the routed DEF and the 465 MB GDS. It started at 16:48 and had not ended when
this record was written; the lines below are those it had printed, and the
reports it had written, at that time.

Checks reported
---------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 181 s
  PASS  design       14 of 14 items passed, 200 s
  PASS  coverage     4 of 4 items passed, 208 s
  FAIL  structure    5 of 6 items passed, 240 s
          fail unread_input: 43 unread inputs not listed under [[allow]] what = "unread_input"
  PASS  bench        16 of 16 items passed, 286 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 633 s
  PASS  gatesim      24 of 24 items passed, 1459 s
  PASS  lvs          7 of 7 items passed, 2202 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  placement    4 of 4 items passed, 2348 s
  PASS  rtl          7 of 7 items passed, 2688 s
  PASS  mutants      2 of 2 items passed, 2755 s
  FAIL  crossings    3 of 5 items passed, 6804 s
          fail reset/rst_n: rst_n to u_core_reset.sync_first: stage 1 of 2 (u_core_reset.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds u_axi_register_file.s_axi_arready, u_axi_register_file.s_axi_awready, u_axi_register_file.s_axi_wready and 3 more
          fail reset/axi_rst_n: axi_rst_n to u_axi_reset.sync_first: stage 1 of 2 (u_axi_reset.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds u_axi_register_file.s_axi_arready, u_axi_register_file.s_axi_awready, u_axi_register_file.s_axi_wready and 1 more

The crossing misses come from the reset scheme of DR-16: the ready outputs
clear from the first synchronizer stage, one cycle before the logic, so that
stage feeds more than the second. A third stage, with the readies taken from
the second and the logic's reset from the third, keeps that order and the
structure; it moves every reset window of the testbench by one cycle.

The structure miss is mended in commit edbeb0a, which lists the 43 unread
inputs with their reasons; ``signoff run ... --only structure --out
build/signoff/structure`` then passed, 7 of 7 items.

Timing reports written
----------------------

The timing sessions of ``func`` at FF and TT and of ``shift`` at SS had
written their reports. The worst slacks in them, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst hold slack
     - Worst setup slack
   * - func, FF
     - +0.0048
     - +0.2143
   * - func, TT
     - +0.0104
     - +0.1837
   * - shift, SS
     - +0.0234
     - +0.1297

Hold is met at every corner read so far, with 4.8 ps to spare at FF. The
session of ``func`` at SS, which judges setup at the period, had not run; the
router's own extraction put it at -108 ps (run route-4).

Design rule check
-----------------

::

  FAIL  drc          3 of 4 items passed, 8859 s
          fail rule/V6.S.1-2-3: 73 of 'Min. spacing between V6 : 45nm' at (386.25, 29.68) in llc_subbank, (385.91, 29.68) in llc_subbank, (285.91, 89.08) in llc_subbank and 70 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
          note: 175848 markers lie in 16 rules that stock blocks break too, and are not judged

The one judged rule that fails is the V6 spacing in the supply grid's M6 to
M7 via arrays, which the router's check found too (run route-4). The
floorplan's grid needs a wider cut pitch for that connection.
