Ninth to fifteenth sign-off runs
================================

Each run ran ``signoff run signoff/llc_subbank.toml --record`` in a snapshot
of its commit, with the synthesized netlist and the final DEF, GDS and
netlist of its layout copied beside it, and with that commit's pending list.
Items that a pending row names print as OPEN with the row's text; the rows
are not repeated below.

signoff-9: whole run on eco-3
-----------------------------

Commit 9c7fe2a (layout eco-3, made at 61630ac), ``-j 4``. It ran 4 h 34 min
and reported every check but two: after power had passed, the kernel ended
it for want of memory (its own process held 16.4 GB) while a second
sign-off run had started beside it, so ir and routing gave no verdict on
this run. signoff-8 had read ir on the same layout (13.98% and 14.67%, see
``signoff_third.rst``); routing has not reported on eco-3. Its lines, with
the pending rows' text cut to ``[open]``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 144 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  coverage     4 of 4 items passed, 179 s
   PASS  structure    7 of 7 items passed, 197 s
   PASS  bench        16 of 16 items passed, 235 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 636 s
   PASS  gatesim      24 of 24 items passed, 1256 s
   PASS  rtl          7 of 7 items passed, 1918 s
   PASS  grid         7 of 7 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  lvs          7 of 7 items passed, 7046 s
   PASS  drc          3 of 3 items passed, 7201 s
   PASS  crossings    5 of 5 items passed, 7215 s
   PASS  placement    4 of 4 items passed, 7235 s
   OPEN  electrical   12 of 13 items passed, 8159 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: req_valid [open]
   PASS  parasitics   3 of 3 items passed, 8176 s
   OPEN  slack        33 of 36 items passed, 8182 s
           fail setup/func/SS: -0.01692 ns (at least 0), rsp_ready to u_response_stage.u_output_gate.u_icg/ENA; 180 of 49647 endpoints miss, by 0.9124 ns in all [open]
           fail hold/func/FF: -0.000784 ns (at least 0), u_response_stage.station_data[300]$_DFF_P_/QN to u_response_stage.rsp_data_inverted[205]$_DFF_P_/SI; 4 of 49645 endpoints miss, by 0.001568 ns in all [open]
           fail hold/shift/FF: -0.000784 ns (at least 0), u_response_stage.station_data[300]$_DFF_P_/QN to u_response_stage.rsp_data_inverted[205]$_DFF_P_/SI; 4 of 49645 endpoints miss, by 0.001568 ns in all [open]
   PASS  corners      11 of 11 items passed, 8183 s
   PASS  macros       11 of 11 items passed, 8301 s
   PASS  exceptions   3 of 3 items passed, 15609 s
   PASS  clocks       16 of 16 items passed, 15610 s
   PASS  constrained  19 of 19 items passed, 15611 s
   PASS  sdc          21 of 21 items passed, 15613 s
   PASS  power        4 of 4 items passed, 16444 s

Every check of the RTL, the netlists and the layout's construction passed,
drc among them on its 313 windows (161,621 markers in the 16 rules that stock
blocks break too, which are not judged). The clocks check passed too, so
the port registers of eco-3 stand within the window that sign-off allows
them around the mean arrival. What failed is what signoff-7 had shown on the
same layout: setup at SS at the input pins, hold at FF at four scan inputs,
and req_valid without a buffer.

The setup report explains part of the gap between the router and sign-off
on the input pins. For ``req_data[505]`` to
``u_request_stage.entry_store[0].data[505]`` sign-off counts the input delay
from the late arrival at its reference register (350.4 ps), the capture
register's early arrival is 297.5 ps, 53 ps earlier, and no reconvergence
credit is given for the clock path that the two share. The path then holds
three hold buffers (140 ps) that the fast corner asks for, and misses by
14.4 ps.

signoff-10 and signoff-11: grid-1
---------------------------------

Both ran on grid-1 (commit aaa4f7d) and were stopped after a few minutes,
when the timing ECO of run eco-4 replaced grid-1, so that the whole run
could go to eco-4.

signoff-12: whole run on eco-4, ended by the machine
----------------------------------------------------

Commit d6b38aa (layout eco-4), ``-j 3``. It passed lock, design, size,
structure, coverage, bench and equiv, and then the kernel ended it for want
of memory (its own process held 22.9 GB) 20 minutes in, while signoff-9 and
a rebuild of the flow ran beside it. It gave no other verdict.

signoff-13: eco-4 without the drc and function checks
-----------------------------------------------------

Commit d6b38aa (layout eco-4), ``-j 2``, ``--only`` the layout, timing,
power and equivalence checks. The function checks on this RTL (design,
bench, coverage, mutants) passed in ``make check`` on commit 4477d54, whose
RTL is the same; drc was left out for time and memory (see below).

.. code-block:: text

   PASS  size         2 of 2 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 2167 s
   PASS  grid         7 of 7 items passed, 2554 s
   PASS  placement    4 of 4 items passed, 3333 s
   PASS  power        4 of 4 items passed, 4028 s
   PASS  crossings    5 of 5 items passed, 4132 s
   PASS  lvs          7 of 7 items passed, 5417 s

The run was stopped at the end of the session, with slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, ir, routing
and macros still to print. Its timing sessions had written their reports:
func SS (``timing/func/SS/setup.rpt`` and ``sta.tsv``) has 356 ends short,
all from input pins, the worst -35.7 ps at the response output gate's
enable, -23.4 and -20.4 ps at the request entry gates, and 353 request
inputs down to -16.8 ps, TNS -1.53 ns; func FF has every setup end met by
69.9 ps or more and every hold end by 1.4 ps or more. The drc check was left
out: the grid's new M7, M8 and M9 straps and vias have not been through the
kit's deck.

signoff-14 and signoff-15: eco-4, timing and ir apart
-----------------------------------------------------

signoff-14 (``--only slack,electrical``) was stopped after 15 minutes, when
signoff-9 had been ended for want of memory, so that the drop analysis of
eco-4 could run alone beside signoff-13: signoff-15 (``--only ir``).

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 4035 s
           fail pending/*: nothing fails under the pending row llc_subbank:ir: remove the row

Both rails pass: VDD 2.29% (16.0 mV at worst), VSS 2.52% (17.6 mV). The
one failed item is the pending row that the commit still held for ir.
