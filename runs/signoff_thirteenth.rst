Sign-off run 48
===============

This record gives the whole sign-off run on rtl-48, the first layout of the
line-size victim guess to reach GDS with hold met. The run used ``make
signoff`` (``signoff run signoff/llc_subbank.toml -j 4``, then the project's
own checks), started at commit d213d2b on the build that the flow of commit
c2bf399 makes; that flow rebuilt the same GDS (MD5
6c99d826d7d564fad3c2fcb07b7c5301) as the run that made rtl-48. The run
reads the synthesized netlist and the final DEF and GDS. A routed check
during the run rebuilt the build's kit stage as rtl-49, but the final DEF
and GDS stayed rtl-48's until make rebuilt the final stage after the run. It ran
for 11,957 s, beside the clean-clone checks of commits a762731, ef6948c
and 56d79d3 for part of its time. The run wrote no figures to
``runs/signoff.csv``, which still holds those of signoff-42.

Commit ef6948c adds the SLVT give-back to the kit stage, so the layout that
the flow builds now is rtl-49: rtl-48 with 14,495 cells moved from SLVT to
LVT, the same placement, wiring and clock trees, and every slack reading of
the flow's stages and of ``make views`` alike. This run was not repeated on
rtl-49.

signoff-48: whole run on rtl-48
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  coverage     4 of 4 items passed, 119 s
   PASS  bench        16 of 16 items passed, 119 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 743 s
   PASS  rtl          7 of 7 items passed, 1077 s
   PASS  crossings    5 of 5 items passed, 1635 s
   PASS  mutants      2 of 2 items passed, 2117 s
   PASS  grid         7 of 7 items passed, 2288 s
   PASS  lvs          7 of 7 items passed, 2453 s
   PASS  placement    4 of 4 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 4806 s
   PASS  power        4 of 4 items passed, 4864 s
   PASS  electrical   13 of 13 items passed, 6035 s
   PASS  parasitics   3 of 3 items passed, 6043 s
   FAIL  slack        35 of 36 items passed, 6046 s
           fail setup/func/SS: -0.011433 ns (at least 0), rsp_ready to
             eco_split_1_u_response_stage_u_output_gate_u_icg/SE; 51 of 49856
             endpoints miss, by 0.08559 ns in all
   PASS  macros       11 of 11 items passed, 6048 s
   PASS  corners      11 of 11 items passed, 6048 s
   PASS  exceptions   3 of 3 items passed, 9896 s
   PASS  clocks       16 of 16 items passed, 9898 s
   PASS  constrained  19 of 19 items passed, 9898 s
   PASS  sdc          21 of 21 items passed, 9900 s
   PASS  ir           2 of 2 items passed, 10680 s
   PASS  routing      6 of 6 items passed, 11957 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL llc_subbank (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but slack passes, and the verdict is SIGNOFF FAIL. The clock
slew at TT reaches 58.1 ps at worst, at
``u_request_stage.entry_store[1].line_address[15]``, with 0 of the 21,968
clock pins over 60 ps, in both modes. The port skew items read 24.7 ps at SS
for ``clk``, at ``u_data_store.data_column[15].row_inverted[104]`` (24.7 ps
before the mean), and 4.2 ps for ``axi_clk``, against 35.45 ps and 70.9 ps.
Static IR drop reads VDD 2.33% (16.3 mV) and VSS 2.66% (18.6 mV), and power
407.7 mW. The record check compared the run's figures with those of
signoff-42 in ``runs/signoff.csv`` and passed its 23 items.

``make signoff`` then ran the project's own checks. Since the flow of the
commit had moved on to rtl-49 by then, make rebuilt the final stage first,
so the four-state reset check, the scan shift through all 16 chains and the
layout figures (27.0% SLVT, every bar met) ran on rtl-49's final netlist and
layout, and all passed.

The slack check fails setup in the functional mode at SS only:

.. code-block:: text

   fail setup/func/SS: -0.011433 ns (at least 0), rsp_ready to
     eco_split_1_u_response_stage_u_output_gate_u_icg/SE; 51 of 49856
     endpoints miss, by 0.08559 ns in all

The worst end is the enable of the response output gate's copy in the
central region, which runs/guess_sizes.rst describes. The other 50 ends are
request inputs into the request entries, down to -3.7 ps (req_data[239] into
entry 0), after the kit stage's last hold repair on the router's extraction
padded their paths. Hold at FF is met by +4.7 ps at worst, at req_data[401]
into entry 1, and +8.5 ps on ``axi_clk``. The slack of paths that touch the
SRAMs is an estimate on their typical-only view.

Mutants: 26 of 30 caught over all modules and 20 of 20 in control logic,
with the four survivors of signoff-42. The deck ran on 313 of the die's
1,564 windows, and its 301,165 markers lie in 16 rules that stock blocks
break too.

Against signoff-42 on rtl-42:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-42, rtl-42
     - signoff-48, rtl-48
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack: setup at SS)
   * - Setup at SS
     - +2.5 ps, request inputs
     - -11.4 ps at the central gate copy's enable, 51 ends missing
   * - Hold at FF
     - +5.7 ps, request inputs
     - +4.7 ps, request inputs
   * - Port register skew at SS
     - 17.5 ps
     - 24.7 ps
   * - Clock slew at TT
     - 40.2 ps, no pin over
     - 58.1 ps, no pin over
   * - Static IR drop
     - VDD 2.16%, VSS 2.35%
     - VDD 2.33%, VSS 2.66%
   * - Power
     - 405.6 mW
     - 407.7 mW
   * - Mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20, the same four survivors
   * - DRC windows
     - 313 of 1,564, 308,986 markers not judged
     - 313 of 1,564, 301,165 markers not judged
