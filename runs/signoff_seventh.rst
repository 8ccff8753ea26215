Sign-off runs 21 to 23
======================

This record gives one whole sign-off run and two runs of chosen checks, all
with ``signoff run signoff/llc_subbank.toml`` in snapshots of the commits
named, with the synthesized netlist and the final DEF, GDS and netlist of
the layout named copied beside each. Layout flow runs and the other sign-off
runs ran beside them, so their lengths say little about a run alone. Items
that a pending row names print as OPEN.

signoff-21: whole run on rtl-17
-------------------------------

``-j 6 --record`` at commit 14035a7 with rtl-17's layout. It ran 4 h 58 min,
and its verdict is SIGNOFF OPEN: 27 checks pass, none fails, and slack is
open, the one check that a pending row names. ``runs/signoff.csv`` holds the
21 figures that ``--record`` wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 121 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  coverage     4 of 4 items passed, 165 s
   PASS  structure    7 of 7 items passed, 171 s
   PASS  bench        16 of 16 items passed, 192 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 1009 s
   PASS  grid         7 of 7 items passed, 1235 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  placement    4 of 4 items passed, 2006 s
   PASS  crossings    5 of 5 items passed, 3491 s
   PASS  power        4 of 4 items passed, 4052 s
   PASS  lvs          7 of 7 items passed, 5937 s
   PASS  drc          3 of 3 items passed, 7091 s
   PASS  electrical   13 of 13 items passed, 8427 s
   PASS  parasitics   3 of 3 items passed, 8442 s
   OPEN  slack        35 of 36 items passed, 8450 s
           fail setup/func/SS: -0.019429 ns (at least 0),
           u_data_store.data_column[14].row_inverted[39]$_DFF_P_/QN to
           u_row_aligner.out_segments[111]$_DFF_P_/D; 9 of 49678 endpoints
           miss, by 0.1082 ns in all [open]
   PASS  corners      11 of 11 items passed, 8453 s
   PASS  ir           2 of 2 items passed, 9890 s
   PASS  exceptions   3 of 3 items passed, 15838 s
   PASS  clocks       16 of 16 items passed, 15840 s
   PASS  constrained  19 of 19 items passed, 15840 s
   PASS  sdc          21 of 21 items passed, 15843 s
   PASS  macros       11 of 11 items passed, 16179 s
   PASS  routing      6 of 6 items passed, 17862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_subbank (not signed off): 27 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Slack reads rtl-17 as signoff-20 did, and the least hold slack is 4.0 ps
(figure ``hold_slack_ns``). The ECO's edits at the response gate pass every
other check: clocks (the port registers within the bar), routing, the rule
deck on 313 of the die's 1,564 windows, LVS, the IR drop (VDD 2.19%, 15.3 mV,
and VSS 2.63%, 18.4 mV), the electrical limits and the constraint audits.

signoff-22: slack on rtl-22
---------------------------

``--only slack -j 2`` at commit 4ef56a3 with rtl-22's layout, the routed
database of rtl-17 after the last repair on the kit's parasitics.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 6267 s
           fail setup/func/SS: -0.012799 ns (at least 0), rsp_ready to
           eco_split_2_u_response_stage_u_output_gate_u_icg/SE; 4 of 49678
           endpoints miss, by 0.02734 ns in all [open]
   figures: period_ns=0.709 setup_slack_ns=-0.012799 hold_slack_ns=0.005141

The functional SS report's misses are the two copies of the response gate
towards the central region (-12.8 ps each) and two read row paths to the
aligner, from ``data_column[14].row_inverted[39]`` (-1.2 ps) and
``data_column[15].row_inverted[17]`` (-0.5 ps). Shift mode and every hold
check meet, the least hold by 5.1 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup
     - Ends missed
     - TNS
     - Least hold
   * - rtl-17 (signoff-20)
     - -19.4 ps, read row to the aligner
     - 9
     - -0.108 ns
     - +4.0 ps
   * - rtl-22 (signoff-22)
     - -12.8 ps, the gate copies
     - 4
     - -0.027 ns
     - +5.1 ps

The last repair read rtl-22 at -15.17 ps, on OpenROAD's extraction with the
layout tool's for its new nets; sign-off reads the copies 2.4 ps better.

signoff-23: equivalence and gate-level simulation on rtl-22
-----------------------------------------------------------

``--only equiv,gatesim -j 2`` at commit 4ef56a3 with rtl-22's layout, whose
final netlist carries the last repair's sized cells and buffers on top of
the ECO's edits at the response gate.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 387 s
           note: compared only with scan_en = 0
   PASS  gatesim      24 of 24 items passed, 857 s

Diagnosis and next fix
----------------------

Of the two groups that missed on rtl-17, the read row paths now miss by
1.2 ps at most, since the last repair times the parasitics that sign-off
reads. The gate copies miss by 12.8 ps. They stand by their registers in
the central region, 136 um from the pin's buffer, and lead those registers
by about 118 ps, and no edit of the routed tree tried so far
(``timing_eco.rst``) gave them the time without taking it from the
registers. Keeping the occupancy registers off the gate that ``rsp_ready``
opens is the fix, in the RTL; its three layouts (runs rtl-19 to rtl-21,
``rtl_change.rst``) overflowed global routing where the spine crosses the
west tag column, so it needs a placement with room there first.
