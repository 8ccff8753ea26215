Sixteenth sign-off run
======================

signoff-16 ran ``signoff run signoff/llc_subbank.toml -j 6 --record`` in a
snapshot of commit 5741bc7, with the synthesized netlist and the final DEF,
GDS and netlist of layout eco-4 (made at d6b38aa) copied beside it, and with
that commit's pending list. It is the first run to give a verdict on every
check. It ran 5 h 12 min and its process held up to 16.3 GB; layout flow
runs ran beside it for most of that time, so its length says little about a
run alone. Its verdict is SIGNOFF FAIL: 25 checks passed, clocks and
electrical failed, slack is open. ``runs/signoff.csv`` holds the 21 figures
that ``--record`` wrote.

Lines
-----

Items that a pending row names print as OPEN; the row's text is cut to
``[open]``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 131 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  coverage     4 of 4 items passed, 177 s
   PASS  structure    7 of 7 items passed, 192 s
   PASS  bench        16 of 16 items passed, 203 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  crossings    5 of 5 items passed, 504 s
   PASS  placement    4 of 4 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1466 s
   PASS  drc          3 of 3 items passed, 5142 s
   PASS  power        4 of 4 items passed, 6491 s
   PASS  grid         7 of 7 items passed, 8102 s
   PASS  lvs          7 of 7 items passed, 8340 s
   FAIL  electrical   13 of 14 items passed, 9906 s
           fail pending/*: nothing fails under the pending row llc_subbank:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 9926 s
   OPEN  slack        35 of 36 items passed, 9930 s
           fail setup/func/SS: -0.035745 ns (at least 0), rsp_ready to u_response_stage.u_output_gate.u_icg/ENA; 356 of 49664 endpoints miss, by 1.526 ns in all [open]
   PASS  corners      11 of 11 items passed, 9933 s
   PASS  ir           2 of 2 items passed, 10458 s
   PASS  macros       11 of 11 items passed, 10459 s
   PASS  exceptions   3 of 3 items passed, 16964 s
   FAIL  clocks       14 of 16 items passed, 16966 s
           fail port_skew/func/SS/clk: 0.045273 ns (at most 0.03545), u_response_stage.rsp_id[5]$_DFF_P_/CLK at 0.3921, mean 0.3468; 72 of 2248 port registers over
           fail port_skew/func/TT/clk: 0.03758 ns (at most 0.03545), u_response_stage.rsp_valid$_DFF_P_/CLK at 0.308, mean 0.2704; 6 of 2248 port registers over
   PASS  constrained  19 of 19 items passed, 16966 s
   PASS  sdc          21 of 21 items passed, 16969 s
   PASS  routing      6 of 6 items passed, 18709 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL llc_subbank (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Reading
-------

* drc passed on 313 of the die's 1,564 windows with the power grid of
  commit 09bd011, whose M7 to M9 straps and vias it had not read before;
  290,123 markers lie in the 16 rules that stock blocks break too and are
  not judged. ir passed: VDD 2.29% (16.0 mV) at the 70 feed points.
  routing passed every item, the first time it has reported on a layout of
  this design; goals passed, with the hit latency at 10 cycles and the fill
  interval at 1.996.
* electrical passed every item of its own. Its one failure is the pending
  row written for eco-3's missing port buffer at req_valid, which eco-4 no
  longer has; the row is gone.
* slack: setup misses only in functional mode at SS, at the input pins'
  ends as signoff-13 read them: -35.7 ps at the response output gate, -23.4
  and -20.4 ps at the request entry gates, to -16.8 ps at 353 request
  inputs, 356 ends, TNS -1.53 ns. Shift mode meets setup. Hold meets in both
  modes at FF, the least by 1.4 ps at a response output register's data
  input.
* clocks: 72 port registers stand more than 35.45 ps (5% of the period)
  from the mean clock arrival at SS, the worst the response register of
  ``rsp_id[5]`` at +45.3 ps, and six at TT. These are the response
  registers that the timing ECO of eco-4 set later by moving their gate
  towards ``rsp_ready``. signoff-9 had passed this check on eco-3, where the
  move was smaller.

What it leads to
----------------

The request entry gates now open from registers (commit a99e68f), and the
flow no longer moves the response gate; on run rtl-11 (commit 51aa5a8) the
project's layout figures put every port register within +29.0 ps of the mean
at SS, and the router reads the response gate alone beyond 4.3 ps
(-54.8 ps). Sign-off has not read rtl-11. ``rtl_change.rst`` has the runs.
