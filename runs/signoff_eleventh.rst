Sign-off run 38
===============

This record gives the whole sign-off run on rtl-38, the layout of the counted
victim guess. The run used ``signoff run signoff/llc_subbank.toml -j 4
--record`` in a snapshot of commit 9cb9ccb, with rtl-38's build from the
scratch copy beside it. The flow of 9cb9ccb rebuilds the same GDS in the
clean-clone check of commit adbe66b. The layout figures, the
continuous-integration check and the hand-off views ran beside it for part
of its time. signoff-37, a whole run on rtl-37 started before the port
register change, was stopped after its rtl check, once OpenROAD's layout
figures had read rtl-37's response port registers up to 36.7 ps from the mean
clock arrival.

signoff-38: whole run on rtl-38
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  coverage     4 of 4 items passed, 83 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 148 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 877 s
   PASS  rtl          7 of 7 items passed, 1166 s
   PASS  crossings    5 of 5 items passed, 1363 s
   PASS  placement    4 of 4 items passed, 1412 s
   PASS  mutants      2 of 2 items passed, 2074 s
   PASS  grid         7 of 7 items passed, 4100 s
   PASS  drc          3 of 3 items passed, 4707 s
   PASS  electrical   13 of 13 items passed, 5320 s
   PASS  parasitics   3 of 3 items passed, 5335 s
   PASS  slack        36 of 36 items passed, 5339 s
   PASS  corners      11 of 11 items passed, 5341 s
   PASS  exceptions   3 of 3 items passed, 9471 s
   PASS  constrained  19 of 19 items passed, 9472 s
   FAIL  clocks       14 of 16 items passed, 9472 s
           fail slew/func/TT: 72.449 ps (at most 60), u_response_stage.rsp_data_inverted[63]$_DFF_P_/CLK; 15 of 21879 pins over
           fail slew/shift/TT: 72.449 ps (at most 60), u_response_stage.rsp_data_inverted[63]$_DFF_P_/CLK; 15 of 21879 pins over
   PASS  sdc          21 of 21 items passed, 9474 s
   PASS  power        4 of 4 items passed, 9869 s
   PASS  ir           2 of 2 items passed, 10938 s
   PASS  macros       11 of 11 items passed, 11150 s
   PASS  routing      6 of 6 items passed, 11885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL llc_subbank (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run fails one check, clocks, and the verdict is SIGNOFF FAIL. At TT the
clock slew reaches 72.4 ps at ``u_response_stage.rsp_data_inverted[63]``,
against 60 ps, on 15 of the 21,879 clock pins, in both modes. That register
is one of the 67 response port registers that the repair after the timing
ECO moved to their pins and hung on the nearest leaves of the gate copy by
the pins. Each missing copy counted its own four registers a leaf, so a leaf
took up to eight, and the leaf nets were not buffered again after the move.
The run does not list the other 14 pins. The port skew items of the same
check pass: the response port registers stand up to 31.5 ps after the mean
arrival at SS, against 35.45 ps, with 0 of 2,249 port registers over. Every
other check that applies passes.

In the functional reports, the worst setup path at SS runs from req_data[5]
to u_request_stage.entry_store[1].data[5] (+2.6 ps), and the worst hold path
at FF from req_data[192] to u_request_stage.entry_store[1].data[192]
(+5.6 ps). The gate copies that rsp_ready opens read +53.3 ps at TT and
+77.0 ps at FF. The slack of paths that touch the SRAMs is an estimate on
their typical-only view.

The run's notes: the rtl check rests 560 of 72,526 compare points on 20,000
random cycles; the deck ran on 313 of the die's 1,564 windows, and its
309,132 markers lie in 16 rules that stock blocks break too; the macros are
black boxes taken as their LEF pins in DRC and LVS, and their timing, power
and drop are estimates from typical views. Static IR drop reads VDD 2.23%
(15.6 mV) and VSS 2.35% (16.4 mV), and power 405.6 mW. The run wrote its 21
figures to ``runs/signoff.csv``.

Against signoff-32 on rtl-32:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-32, rtl-32
     - signoff-38, rtl-38
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks: slew at TT)
   * - Setup at SS
     - +5.1 ps, request inputs
     - +2.6 ps, request inputs
   * - Hold at FF
     - +6.1 ps, request inputs
     - +5.6 ps, request inputs
   * - Port register skew at SS
     - 28.4 ps
     - 31.5 ps
   * - Clock slew at TT
     - passed
     - 72.4 ps on the worst of 15 pins over 60 ps
   * - Static IR drop
     - VDD 2.17%, VSS 2.55%
     - VDD 2.23%, VSS 2.35%
   * - Power
     - 404.0 mW
     - 405.6 mW
   * - Mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20, the same four survivors
   * - DRC windows
     - 313 of 1,564, 304,615 markers not judged
     - 313 of 1,564, 309,132 markers not judged
