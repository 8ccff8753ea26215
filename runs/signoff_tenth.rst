Sign-off run 32
===============

This record gives the whole sign-off run on rtl-32, the layout of the victim
order change. The run used ``signoff run signoff/llc_subbank.toml -j 4
--record`` in a snapshot of commit 3d1170d, with rtl-32's build from the
scratch copy beside it. The flow of 3d1170d rebuilds the same final DEF and
GDS in the project's own build, and the clean-clone check of commit 3782de8
does too. The layout figures, the continuous-integration check and the
hand-off views ran beside it, so its length says little about a run alone.
signoff-31, a whole run on rtl-31 started before the gate margin change, was
stopped after DRC, before its timing checks, once OpenROAD's timer had read
rtl-31's far gate copy at -6.36 ps.

signoff-32: whole run on rtl-32
-------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 69 s
   PASS  coverage     4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 120 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  placement    4 of 4 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 599 s
   PASS  rtl          7 of 7 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  lvs          7 of 7 items passed, 3038 s
   PASS  grid         7 of 7 items passed, 3194 s
   PASS  crossings    5 of 5 items passed, 3272 s
   PASS  drc          3 of 3 items passed, 3993 s
   PASS  power        4 of 4 items passed, 4463 s
   PASS  electrical   13 of 13 items passed, 5159 s
   PASS  parasitics   3 of 3 items passed, 5173 s
   PASS  slack        36 of 36 items passed, 5175 s
   PASS  corners      11 of 11 items passed, 5177 s
   PASS  macros       11 of 11 items passed, 7145 s
   PASS  exceptions   3 of 3 items passed, 8950 s
   PASS  clocks       16 of 16 items passed, 8951 s
   PASS  constrained  19 of 19 items passed, 8951 s
   PASS  sdc          21 of 21 items passed, 8953 s
   PASS  ir           2 of 2 items passed, 9357 s
   PASS  routing      6 of 6 items passed, 10517 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS llc_subbank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passes, and the verdict is SIGNOFF PASS, with the
slack of the SRAM paths an estimate on the macros' typical-only view, which
the constraints derate by 10%. A second run with ``--only
ir,routing,macros,goals`` was started beside it to hasten those checks and
was stopped after it had reported macros (pass).

In the functional reports, the worst setup path at SS runs from
req_data[437] to u_request_stage.entry_store[1].data[437] (+5.1 ps), and the
far copy of the response output gate reads +60.0 ps at TT and +87.3 ps at FF
against its clock. The worst hold path at FF runs from req_data[335] to
u_request_stage.entry_store[1].data[335] (+6.1 ps), and at SS from req_id[8]
to u_request_stage.entry_store[0].id[8] (+22.3 ps). The slack of paths that
touch the SRAMs is an estimate on their typical-only view.

The run's notes: the rtl check rests 562 of 72,517 compare points on 20,000
random cycles; the deck ran on 313 of the die's 1,564 windows, and its
304,615 markers lie in 16 rules that stock blocks break too; the macros are
black boxes taken as their LEF pins in DRC and LVS, and their timing, power
and drop are estimates from typical views. Static IR drop reads VDD 2.17%
(15.2 mV) and VSS 2.55% (17.9 mV), against 2.20% and 2.63% on rtl-26, and
power 404.0 mW. The run wrote its 21 figures to ``runs/signoff.csv``.

Against signoff-30 on rtl-26:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-30, rtl-26
     - signoff-32, rtl-32
   * - Setup at SS
     - +1.4 ps, request inputs
     - +5.1 ps, request inputs
   * - Hold at FF
     - +4.6 ps, request entries
     - +6.1 ps, request inputs
   * - Static IR drop
     - VDD 2.20%, VSS 2.63%
     - VDD 2.17%, VSS 2.55%
   * - Mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - DRC windows
     - 313 of 1,564, 314,303 markers not judged
     - 313 of 1,564, 304,615 markers not judged
