Sign-off runs on rtl-54 to rtl-57
=================================

This record gives the sign-off runs on the layouts of the victim guess's
claims and credit (rtl-54 and rtl-55, runs/guess_claims.rst) and of its
credit of lines that grow (rtl-56 and rtl-57, runs/guess_growth.rst). The
whole runs ran ``make signoff`` (``signoff run signoff/llc_subbank.toml
-j 4``) on the synthesized netlist and the final DEF and GDS of their
layout.

signoff-54
----------

Started on rtl-54 and stopped after 54 minutes, when rtl-55 read better in
the one-corner timing of ``make views``. The checks that had ended by then
passed: lock, size, coverage, design, structure, bench, equiv, gatesim,
crossings, grid, mutants, rtl and power.

signoff-55
----------

Started on rtl-55 (GDS MD5 ea91ef78cf2cf25338d1b2edccf93613, built by the
flow of commit 818e45a on the RTL of commit 816cdc4) and ended without a
verdict after 8,438 s, when the build machine's session stopped; its log
and reports did not survive. The checks that had ended by then, read from
its log while it ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Ended at
   * - lock, size, design, structure, coverage, bench, equiv, gatesim,
       mutants, rtl
     - passed
     - before 4,488 s
   * - power
     - passed
     - 4,488 s
   * - lvs
     - passed
     - 6,019 s
   * - grid
     - passed
     - 6,383 s
   * - placement
     - passed
     - 6,440 s
   * - parasitics
     - passed
     - 8,433 s
   * - slack
     - passed, 36 of 36 items
     - 8,437 s
   * - corners
     - passed
     - 8,438 s
   * - frozen, rebuilt, antenna
     - not applicable to this design
     -
   * - crossings, drc, macros, electrical, exceptions, clocks, constrained,
       sdc, ir, routing, levels, goals, faults, record
     - had not ended
     -

The slack figures of that run were not kept, so rtl-55's setup and hold
readings stand only as the flow's own (runs/guess_claims.rst). The RTL of
rtl-55 no longer is the current one.

slack-56 and signoff-56
-----------------------

On rtl-56 (GDS MD5 1b0034c7b1cc473d01d442ab240aa6a0, commit 97a4972, which a
clean clone rebuilt byte for byte), ``signoff run signoff/llc_subbank.toml
--only slack,electrical -j 4`` ran for 3,497 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3494 s
   PASS  slack        36 of 36 items passed, 3497 s
   figures: period_ns=0.709 setup_slack_ns=0.000538 hold_slack_ns=0.003647

These are the readings of the final threshold swaps' one-corner session on
the kit's parasitics (+0.53 and +3.65 ps); ``make views`` read -2.28 ps.
No pin went over the slew limit, where rtl-53 had nine. The whole run
signoff-56 on rtl-56 was stopped after 3,672 s, once the response port
registers' clock offsets (up to +37.1 ps at SS in ``make layout-figures``,
against the 35.45 ps of the clocks check) called for rtl-57; lock, size,
structure, coverage, design, bench, equiv, gatesim, rtl, mutants, crossings,
grid, placement and macros had passed. Its mutant draw on the RTL of commit
f24f9d8 left four survivors, one of them new: bit 1 of the claims' line
numbers inverted in the logic of the last claim (rtl/pipeline_control.sv);
signoff-57 drew it again (below). A run of the clocks check alone on rtl-56 was stopped after
about 90 minutes, unfinished, to leave the machine to signoff-57.

signoff-57
----------

``make signoff`` on rtl-57 (GDS MD5 1ef77ca6a312687d5d8875ceb1cdb9f4, the
flow of commit 2480e1f on the RTL of commit f24f9d8, with the bench of
commit 97a4972):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000321 ns (at least 0), rsp_ready to
             pull_eco_split_1_u_response_stage_u_output_gate_u_icg/SE; 1 of
             49949 endpoints miss, by 0.000321 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=-0.000321 hold_slack_ns=0.004401 ...
   SIGNOFF FAIL llc_subbank (not signed off): 28 passed; failed: slack;
     not applicable: frozen, antenna, rebuilt, levels, faults

The final threshold swaps' session read the same end at -0.18 ps. Drop is
2.59% (18.1 mV) against 3%, clock slew at TT 41.2 ps against 60 ps, and no
port register stands beyond 35.45 ps from the mean clock arrival. The
mutant check caught 26 of 30 mutants over all modules and 20 of 20 in
control logic; its four survivors are the data and tag macro enables stuck
at 1, the core reset synchronizer's last stage stuck at 1 in the
uncorrectable event register's reset, and bit 1 of the last claim's line
number inverted, which the bench stream of commit 9523b90, added after this
run, kills in a run by hand. The project's own checks after it (reset check
and scan shift of the final netlist, layout figures) passed.
