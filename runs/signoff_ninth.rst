Sign-off run 30
===============

This record gives the whole sign-off run on rtl-26, the layout that the flow
of commit 07a8f46 builds. Later commits rebuild it: the stage logs of clean
builds at 304d3fd and 4b25e20 print the same stage slacks and repair counts,
and the rerun of the timing ECO stages at 8d81166 gave the same database, DEF
and netlist bit for bit. The run used ``signoff run signoff/llc_subbank.toml
-j 6 --record`` in a snapshot of commit 304d3fd, with rtl-26's synthesized
netlist and final DEF, GDS and netlist copied beside it. The
continuous-integration check and the outline trial outline-56 ran beside it,
so its length says little about a run alone. signoff-29, a slack run started
as the previous session ended, was stopped with it and gave no verdict.

signoff-30: whole run on rtl-26
-------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 155 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  coverage     4 of 4 items passed, 186 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  structure    7 of 7 items passed, 240 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  gatesim      24 of 24 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  rtl          7 of 7 items passed, 2108 s
   PASS  drc          3 of 3 items passed, 5698 s
   PASS  lvs          7 of 7 items passed, 7812 s
   PASS  grid         7 of 7 items passed, 8195 s
   PASS  electrical   13 of 13 items passed, 9056 s
   PASS  parasitics   3 of 3 items passed, 9075 s
   PASS  slack        36 of 36 items passed, 9081 s
   PASS  corners      11 of 11 items passed, 9084 s
   PASS  exceptions   3 of 3 items passed, 15432 s
   PASS  constrained  19 of 19 items passed, 15434 s
   PASS  clocks       16 of 16 items passed, 15434 s
   PASS  sdc          21 of 21 items passed, 15436 s
   PASS  crossings    5 of 5 items passed, 15693 s
   PASS  placement    4 of 4 items passed, 15698 s
   PASS  power        4 of 4 items passed, 16495 s
   PASS  macros       11 of 11 items passed, 17178 s
   PASS  ir           2 of 2 items passed, 17726 s
   PASS  routing      6 of 6 items passed, 19024 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_subbank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every check that applies passes, and the verdict is SIGNOFF PASS, with the
slack of the SRAM paths an estimate on the macros' typical-only view, which
the constraints derate by 10%. The slack check reads the same figures as
signoff-27 on the same layout: setup +1.4 ps at worst, at request inputs at
the functional SS corner, and hold +4.6 ps at FF, in both modes. In the functional reports, the worst setup path
at SS runs from req_data[397] to u_request_stage.entry_store[0].data[397]
(+1.4 ps), and the next four are request inputs within +1.9 ps; the worst
hold path at FF runs between the request entries, from
entry_store[0].data[451] to entry_store[1].data[479] (+4.6 ps). Of the
AXI port paths, the least setup is +100.8 ps and the least hold +7.8 ps.

The run's notes: the rtl check rests 639 of 72,502 compare points on 20,000 random cycles; the deck ran on
313 of the die's 1,564 windows, and its 314,303 markers lie in 16 rules that
stock blocks break too; the macros are black boxes taken as their LEF pins
in DRC and LVS, and their timing, power and drop are estimates from typical
views. Static IR drop reads VDD 2.20% (15.4 mV) and VSS 2.63% (18.4 mV),
clock skew 64.2 ps and port skew 26.0 ps, power 405.4 mW. The record check
is not applicable in a run with ``--record``, which wrote the run's 21
figures to ``runs/signoff.csv`` in place of comparing them.

Against signoff-24 on rtl-22, the whole run before it:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-24 (rtl-22)
     - signoff-30 (rtl-26)
   * - Verdict
     - SIGNOFF OPEN, slack open
     - SIGNOFF PASS
   * - Setup at SS
     - -12.8 ps, 4 ends
     - +1.4 ps
   * - Hold at FF
     - +5.1 ps
     - +4.6 ps
   * - Static IR drop
     - VDD 2.19%, VSS 2.63%
     - VDD 2.20%, VSS 2.63%
   * - Wire length
     - 3.5335e+06 um
     - 3.5395e+06 um
   * - Power
     - 405.35 mW
     - 405.43 mW
