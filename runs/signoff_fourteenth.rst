Sign-off runs on rtl-53
=======================

This record gives two sign-off runs on rtl-53, the layout that commit
726a9f7 builds (runs/kit_rounds.rst). Both read the synthesized netlist and
rtl-53's final DEF and GDS (MD5 3d4de9a26bd89f3e08aa6aa8073e8943), which a
clean clone of commit 726a9f7 rebuilt byte for byte. The runs went side by
side with that clean-clone check and with layout queries.

slack-53: the slack check alone
-------------------------------

``signoff run signoff/llc_subbank.toml --only slack -j 4`` ran for 5,807 s:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 5807 s
           fail setup/func/SS: -0.00132 ns (at least 0), req_data[254] to
             u_request_stage.entry_store[1].data[254]$_DFF_P_/D; 4 of 49858
             endpoints miss, by 0.003101 ns in all
   figures: period_ns=0.709 setup_slack_ns=-0.00132 hold_slack_ns=0.003939

The four ends that miss at SS in the functional mode, from the run's setup
report:

.. code-block:: text

   -1.3 ps   req_data[254] -> u_request_stage.entry_store[1].data[254]
   -0.8 ps   rsp_ready -> pull_eco_split_2_u_response_stage_u_output_gate_u_icg
   -0.8 ps   rsp_ready -> eco_split_2_u_response_stage_u_output_gate_u_icg
   -0.3 ps   req_data[50] -> u_request_stage.entry_store[1].data[50]

Against signoff-48 on rtl-48 (-11.4 ps, 51 ends, 85.6 ps in all) the central
gate copy's enable meets, and the misses left are the two copies by the pins
and two request inputs. The port budgets count from
u_row_aligner.out_segments[509], whose clock stands 2.1 ps later than that
of the register the flow's sessions chose with both corners loaded, so
OpenROAD read the same ends at +0.76 and +1.33 ps on the same kit's
parasitics; the slow session of ``make views`` loads one corner and chose
sign-off's register and figure (-1.32 ps). The setup report puts
req_data[254] behind six hold buffers, three of them RVT: one from before
the kit stage, one of the stage's own SLVT pads that a later repair changed
to RVT, and one that a hold repair added after the padding. Hold is met by 3.9 ps
at FF.

signoff-53: the whole run
-------------------------

``signoff run signoff/llc_subbank.toml -j 6`` started at the same time as
slack-53's second half. It was stopped before it ended, with the time left for
this record; the checks that had ended (in the order they ended) read:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 186 s
   PASS  coverage     4 of 4 items passed, 187 s
   PASS  size         2 of 2 items passed, 205 s
   PASS  bench        16 of 16 items passed, 261 s
   PASS  structure    7 of 7 items passed, 284 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  grid         7 of 7 items passed, 2092 s
   PASS  rtl          7 of 7 items passed, 2160 s
   PASS  crossings    5 of 5 items passed, 2280 s
   PASS  lvs          7 of 7 items passed, 2536 s
   PASS  placement    4 of 4 items passed, 2825 s
   PASS  drc          3 of 3 items passed, 5545 s
   PASS  macros       11 of 11 items passed, 5760 s
   PASS  power        4 of 4 items passed, 5765 s
   FAIL  electrical   11 of 13 items passed, 8696 s
           fail slew/func/SS: 9 pins over; worst _148257_/A3 0.4244 ns (at
             most 0.32), _148257_/A1 0.4244 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst _148257_/A3 0.4244 ns (at
             most 0.32), _148257_/A1 0.4244 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 8709 s
   FAIL  slack        35 of 36 items passed, 8714 s
           fail setup/func/SS: -0.00132 ns (at least 0), req_data[254] to
             u_request_stage.entry_store[1].data[254]$_DFF_P_/D; 4 of 49858
             endpoints miss, by 0.003101 ns in all
   PASS  corners      11 of 11 items passed, 8715 s

Mutants: 26 of 30 caught over all modules and 20 of 20 in control logic,
with the same four survivors as signoff-48. The deck ran on 313 of the die's
1,564 windows, and its 305,625 markers lie in 16 rules that stock blocks
break too. The slack check repeats slack-53's figures.

The electrical check fails on slew, a miss that rtl-48 did not have. The 9
pins lie on two nets in the central region, ``_011546_`` from
``u_data_store.check_column[0].write_inverted[2]`` and ``_027943_`` after
it, which route 104.7 and 128.2 um on rtl-53 against 34.4 and 40.9 um on
rtl-49, with every cell where it was. The kit stage's first round routed its
edits over 1,136 tracks of global routing overflow, and neither round
repairs slew; OpenROAD's reading of rtl-49 on the kit's parasitics has no
pin over the limit, and that of rtl-53 the same 9 pins.

The checks exceptions, clocks, constrained, sdc, ir, routing, goals and
record had not ended, so the clock slew, port skew, static drop and power of
rtl-53 are not read here.

Own checks
----------

The project's checks on rtl-53's final netlist and layout (``make
reset-check``, ``make scan-check`` and ``make layout-figures`` on the final
stage's files) pass: the four-state reset check in six runs, the scan shift
through all 16 chains, and the layout figures with every bar met (SLVT 28.4%
of 151,114 logic cells, utilization 52.5%; port registers at SS request -1.1
to +26.6 ps, response -21.2 to +21.8 ps, victim -9.6 to +17.6 ps from the
mean arrival).
