Sign-off runs 24 to 28
======================

This record gives one whole sign-off run and four runs of chosen checks, all
with ``signoff run signoff/llc_subbank.toml`` in snapshots of the commits
named, with the synthesized netlist and the final DEF, GDS and netlist of
the layout named copied beside each. Layout flow runs and the other sign-off
runs ran beside them, so their lengths say little about a run alone. Items
that a pending row names print as OPEN.

signoff-24: whole run on rtl-22
-------------------------------

``-j 6`` at commit f9db742 with rtl-22's layout (the flow of commit
4ef56a3). It ran 4 h 53 min, and its verdict
is SIGNOFF OPEN: 28 checks pass (the record check among them, against
``runs/signoff.csv``), none fails, and slack is open, the one check that a
pending row names.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 132 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  coverage     4 of 4 items passed, 173 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  bench        16 of 16 items passed, 197 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  placement    4 of 4 items passed, 887 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  crossings    5 of 5 items passed, 1363 s
   PASS  rtl          7 of 7 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 4622 s
   PASS  grid         7 of 7 items passed, 5901 s
   PASS  electrical   13 of 13 items passed, 7653 s
   PASS  parasitics   3 of 3 items passed, 7673 s
   OPEN  slack        35 of 36 items passed, 7676 s
           fail setup/func/SS: -0.012799 ns (at least 0), rsp_ready to
           eco_split_2_u_response_stage_u_output_gate_u_icg/SE; 4 of 49678
           endpoints miss, by 0.02734 ns in all [open]
   PASS  corners      11 of 11 items passed, 7678 s
   PASS  macros       11 of 11 items passed, 8411 s
   PASS  power        4 of 4 items passed, 8434 s
   PASS  lvs          7 of 7 items passed, 8674 s
   PASS  ir           2 of 2 items passed, 12652 s
   PASS  exceptions   3 of 3 items passed, 15703 s
   PASS  clocks       16 of 16 items passed, 15705 s
   PASS  constrained  19 of 19 items passed, 15705 s
   PASS  sdc          21 of 21 items passed, 15708 s
   PASS  routing      6 of 6 items passed, 17584 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN llc_subbank (not signed off): 28 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults

Its equivalence item notes that 639 of 72,502 compare points rest on 20,000
random cycles, as in the whole run signoff-21; the equivalence runs
signoff-23, signoff-26 and signoff-28 gave no such note. The slack item is
the one that signoff-22 read on the same layout: -12.8 ps
at the two response gate copies towards the central region, 1.2 and 0.5 ps
short on two read row paths to the aligner, 4 of 49,678 ends, TNS
-0.027 ns. The IR drop reads as on rtl-17 (VDD 2.19%, 15.3 mV; VSS 2.63%,
18.4 mV), and the kit's deck ran on 313 of the die's 1,564 windows, as in
signoff-21.

signoff-25 and signoff-26: slack, electrical, equivalence and gate-level simulation on rtl-23
----------------------------------------------------------------------------------------------

``--only slack,electrical -j 4`` and ``--only equiv,gatesim -j 2`` with
rtl-23's layout (the flow of commit a24b523), from a snapshot of f9db742,
whose sign-off configuration and constraints are the same.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 5709 s
   OPEN  slack        35 of 36 items passed, 5713 s
           fail setup/func/SS: -0.00207 ns (at least 0), req_data[315] to
           u_request_stage.entry_store[0].data[315]$_DFF_P_/D; 25 of 49678
           endpoints miss, by 0.0243 ns in all [open]
   figures: period_ns=0.709 setup_slack_ns=-0.00207 hold_slack_ns=0.004706

   PASS  equiv        6 of 6 items passed, 310 s
   PASS  gatesim      24 of 24 items passed, 754 s

The report names the five worst ends, request inputs 1.4 to 2.07 ps short,
and not the other 20; the diagnosis is in "Timing ECO on the routed design" (run rtl-23). The
equivalence check gave no note of compare points left to random cycles.

signoff-27 and signoff-28: slack, electrical, equivalence and gate-level simulation on rtl-26
----------------------------------------------------------------------------------------------

``--only slack,electrical -j 6`` and ``--only equiv,gatesim -j 2`` with
rtl-26's layout at commit 07a8f46.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 6179 s
   FAIL  slack        36 of 37 items passed, 6182 s
           fail pending/*: nothing fails under the pending row
           llc_subbank:slack: remove the row
   figures: period_ns=0.709 setup_slack_ns=0.001417 hold_slack_ns=0.004631

   PASS  equiv        6 of 6 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 893 s

Every timing item of the slack check passes on rtl-26, in both modes and at
every corner: setup +1.4 ps at worst (the five worst ends in the functional
SS report are request inputs at +1.4 to +1.9 ps, and the AXI inputs follow
at +100 ps) and hold +4.6 ps. The one item that fails is the pending list's:
its row for slack had nothing left to cover. The row was removed after this
run, and the slack check has not been run again since.
