Sign-off run 42
===============

This record gives the whole sign-off run on rtl-42, the layout in which the
response port registers that the repair after the timing ECO moves to their
pins take their clock from a gate copy of their own. The run used
``signoff run signoff/llc_subbank.toml -j 4 --record`` in a snapshot of
commit 571dab9, with rtl-42's build from the scratch copy beside it. The flow
of 571dab9 rebuilds the same GDS in the clean-clone check of that commit,
which ran beside the sign-off run for part of its time, as did the hand-off
views and a rerun of the repair after the timing ECO.

Commit 64c42ca changes only a comment in the repair after the timing ECO. The
test command on a clean clone of it passed 12 of 12 steps in 1,850 s, and its
GDS has the same MD5 as rtl-42's (728e14460814f65306801d8d76b61864), so this
record stands for it. The routed databases were not compared, since rtl-42's
build was no longer on the machine.

signoff-42: whole run on rtl-42
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  coverage     4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  bench        16 of 16 items passed, 125 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 779 s
   PASS  rtl          7 of 7 items passed, 991 s
   PASS  grid         7 of 7 items passed, 1136 s
   PASS  crossings    5 of 5 items passed, 2520 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  macros       11 of 11 items passed, 2542 s
   PASS  placement    4 of 4 items passed, 3847 s
   PASS  drc          3 of 3 items passed, 4870 s
   PASS  power        4 of 4 items passed, 5119 s
   PASS  electrical   13 of 13 items passed, 6751 s
   PASS  parasitics   3 of 3 items passed, 6761 s
   PASS  slack        36 of 36 items passed, 6766 s
   PASS  corners      11 of 11 items passed, 6767 s
   PASS  exceptions   3 of 3 items passed, 10438 s
   PASS  clocks       16 of 16 items passed, 10439 s
   PASS  constrained  19 of 19 items passed, 10439 s
   PASS  sdc          21 of 21 items passed, 10440 s
   PASS  ir           2 of 2 items passed, 10797 s
   PASS  routing      6 of 6 items passed, 11791 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_subbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passes, and the verdict is SIGNOFF PASS. The clock
slew at TT reaches 40.2 ps at worst, at
``u_row_aligner.out_segments[171]``, with 0 of the 21,879 clock pins over
60 ps, in both modes. The port skew items read 17.5 ps at SS for ``clk``, at
``u_data_store.data_column[10].row_inverted[41]`` (17.5 ps before the mean),
and 3.7 ps for ``axi_clk``, against 35.45 ps and 70.9 ps.

In the functional reports, the worst setup path at SS runs from req_data[62]
to u_request_stage.entry_store[1].data[62] (+2.5 ps), and the worst hold path
at FF from req_data[192] to u_request_stage.entry_store[1].data[192]
(+5.7 ps). The response outputs read +45.1 ps of setup at SS, at
rsp_data[242]. The slack of paths that touch the SRAMs is an estimate on
their typical-only view.

The run's notes: the rtl check rests 560 of 72,526 compare points on 20,000
random cycles; the deck ran on 313 of the die's 1,564 windows, and its
308,986 markers lie in 16 rules that stock blocks break too; the macros are
black boxes taken as their LEF pins in DRC and LVS, and their timing, power
and drop are estimates from typical views. Static IR drop reads VDD 2.16%
(15.1 mV) and VSS 2.35% (16.4 mV), and power 405.6 mW. The run wrote its 21
figures to ``runs/signoff.csv``.

Against signoff-38 on rtl-38:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-38, rtl-38
     - signoff-42, rtl-42
   * - Verdict
     - SIGNOFF FAIL (clocks: slew at TT)
     - SIGNOFF PASS
   * - Setup at SS
     - +2.6 ps, request inputs
     - +2.5 ps, request inputs
   * - Hold at FF
     - +5.6 ps, request inputs
     - +5.7 ps, request inputs
   * - Port register skew at SS
     - 31.5 ps
     - 17.5 ps
   * - Clock slew at TT
     - 72.4 ps on the worst of 15 pins over 60 ps
     - 40.2 ps, no pin over
   * - Static IR drop
     - VDD 2.23%, VSS 2.35%
     - VDD 2.16%, VSS 2.35%
   * - Power
     - 405.6 mW
     - 405.6 mW
   * - Mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20, the same four survivors
   * - DRC windows
     - 313 of 1,564, 309,132 markers not judged
     - 313 of 1,564, 308,986 markers not judged
