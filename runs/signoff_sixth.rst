Sign-off runs 17 to 20
======================

This record gives one whole sign-off run and three runs of chosen checks,
all with ``signoff run signoff/llc_subbank.toml`` in snapshots of the
commits named, with the synthesized netlist and the final DEF, GDS and
netlist of the layout named copied beside each. Layout flow runs and the
other sign-off runs ran beside them, so their lengths say little about a
run alone. Items that a pending row names print as OPEN.

signoff-17: whole run on rtl-11
-------------------------------

``-j 6 --record`` at commit 892d2e1 with rtl-11's layout (commit 51aa5a8's
flow; 892d2e1 rebuilds it). It ran 4 h 47 min, and its verdict is SIGNOFF
OPEN: 27 checks pass, none fails, and slack is open, the one check that a
pending row names. ``runs/signoff.csv`` holds the 21 figures that
``--record`` wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 129 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  coverage     4 of 4 items passed, 176 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  bench        16 of 16 items passed, 184 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  crossings    5 of 5 items passed, 784 s
   PASS  gatesim      24 of 24 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 1232 s
   PASS  grid         7 of 7 items passed, 1438 s
   PASS  rtl          7 of 7 items passed, 1645 s
   PASS  placement    4 of 4 items passed, 1740 s
   PASS  lvs          7 of 7 items passed, 2261 s
   PASS  drc          3 of 3 items passed, 4417 s
   PASS  power        4 of 4 items passed, 7799 s
   PASS  electrical   13 of 13 items passed, 8659 s
   PASS  parasitics   3 of 3 items passed, 8672 s
   OPEN  slack        35 of 36 items passed, 8678 s
           fail setup/func/SS: -0.044253 ns (at least 0), rsp_ready to
           u_response_stage.u_output_gate.u_icg/ENA; 8 of 49673 endpoints
           miss, by 0.1167 ns in all [open]
   PASS  corners      11 of 11 items passed, 8680 s
   PASS  exceptions   3 of 3 items passed, 14800 s
   PASS  constrained  19 of 19 items passed, 14801 s
   PASS  clocks       16 of 16 items passed, 14801 s
   PASS  sdc          21 of 21 items passed, 14803 s
   PASS  macros       11 of 11 items passed, 14919 s
   PASS  ir           2 of 2 items passed, 15748 s
   PASS  routing      6 of 6 items passed, 17228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN llc_subbank (not signed off): 27 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Slack: the functional SS corner misses at 8 of 49,673 ends by 0.117 ns in
all, the worst the response output gate's enable (-44.3 ps, against the
router's -54.8 ps); the report's paths also show four from one read row
register to the aligner (-10.0 to -14.7 ps). Every other corner, shift mode
and hold meet. Clocks
now pass: rtl-11's response port registers stand within the 35.45 ps that
the check allows (29.0 ps at SS at the worst, ``rsp_data_inverted[448]``),
where eco-4's stood up to 45.3 ps (signoff-16). Routing, the rule deck on
313 windows, LVS, the IR drop (VDD 2.15%, VSS 2.63%), the electrical
limits and the stale pending row of signoff-16 all pass; the least hold
slack is 2.1 ps (figure ``hold_slack_ns``).

signoff-18: slack on rtl-15
---------------------------

``--only slack,clocks -j 2`` at commit 892d2e1 with rtl-15's layout (the
ECO reading the port budgets on extracted wires and taking ``rsp_ready`` to
the gate's SE). It was stopped once slack had its verdict, to leave the
machine's memory to the others.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 5415 s
           fail setup/func/SS: -0.033323 ns (at least 0), rsp_ready to
           u_response_stage.u_output_gate.u_icg/SE; 16 of 49674 endpoints
           miss, by 0.127 ns in all [open]

The router had read rtl-15 at -34.2 ps at the gate; with the reference
register chosen on extracted wires in both, the two readings now lie 0.9 ps
apart there, where rtl-11's lay 10.5 ps apart.

signoff-19: equivalence and gate-level simulation on rtl-17
-----------------------------------------------------------

``--only equiv,gatesim -j 2`` at commit 95e2c05 with rtl-17's layout, whose
final netlist carries the ECO's edits at the response gate: ``rsp_ready`` at
the gates' SE inputs, ``scan_en`` at the OR2, and three copies of the gate
behind a buffer.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 360 s
           note: compared only with scan_en = 0
   PASS  gatesim      24 of 24 items passed, 863 s

signoff-20: slack and clocks on rtl-17
--------------------------------------

``--only slack,clocks -j 2`` at commit 95e2c05 with rtl-17's layout.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 5545 s
           fail setup/func/SS: -0.019429 ns (at least 0),
           u_data_store.data_column[14].row_inverted[39]$_DFF_P_/QN to
           u_row_aligner.out_segments[111]$_DFF_P_/D; 9 of 49678 endpoints
           miss, by 0.1082 ns in all [open]

Its clocks check had not given a verdict when this record was written; it
waits for the constraint audit of both modes.

The functional SS report's paths show three from the read row register at
-10.6 to -19.4 ps and the two copies of the response gate towards the
central region at -13.1 and -13.0 ps. The least hold slack is 4.0 ps in the func and shift FF
reports. The read row paths are the ones that the router reads met (+0.95
ps at the worst): sign-off's extraction gives the nets of two INVx1
repeaters on them 11% more capacitance, and their 140 and 168 ps edges turn
that into 23 ps of arrival (``timing_eco.rst``).

Diagnosis and next fix
----------------------

Every miss left is on functional SS setup, in two groups. The response
gate's copies towards the central region need about 13 ps: they serve the
54 stall copies, ``rsp_valid``, the read phase and the line registers
that the port register walk missed, so they stand 136 um from the pin's
buffer. Keeping those stall copies out of the gate that ``rsp_ready`` opens
(RTL), and a port register walk that sees through inverter pairs, would
leave the gate with registers at the pins alone. The read row paths need
repeaters sized for sign-off's extraction; the ECO's trial at sizing every
weak driver on paths within 30 ps (run rtl-18) was not read by sign-off and
not kept.
