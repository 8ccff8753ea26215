Fourth to seventh sign-off runs
===============================

Run signoff-4 took the whole sign-off to the routed GDS of run route-7 (commit
fa6cd50, whose flow is that of de9566e). It was stopped after 1 h 40 min, when
the timing ECO had closed route-7's misses in the router's reading, so that
run signoff-5 could take the whole sign-off to the ECO's layout, eco-1. Runs
signoff-6 and signoff-7 took a part of the checks to the later ECO layouts
eco-2 and eco-3. Each ran from a snapshot of its commit with the final DEF,
GDS and netlist copied beside it; signoff-5 to signoff-7 ran with the slack
row taken off the pending list, so that the slack check judges every end.

signoff-4 on route-7
--------------------

``signoff run signoff/llc_subbank.toml -j 4 --record`` had reported:

.. code-block:: text

   PASS  size         2 of 2 items passed, 133 s
   PASS  design       14 of 14 items passed, 177 s
   PASS  structure    7 of 7 items passed, 185 s
   PASS  coverage     4 of 4 items passed, 189 s
   PASS  bench        16 of 16 items passed, 219 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  placement    4 of 4 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  lvs          7 of 7 items passed, 1548 s
   PASS  rtl          7 of 7 items passed, 1931 s
   PASS  grid         7 of 7 items passed, 2078 s
   PASS  crossings    5 of 5 items passed, 2547 s
   PASS  macros       11 of 11 items passed, 2984 s
   PASS  mutants      2 of 2 items passed, 3584 s

The crossing check passed with the pending list brought up to date, and the
mutant check listed the same four survivors as before. The drc check had run
176 of its 313 windows. Three of the timing sessions had written their tables:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, FF
     - +60.5 ps
     - -0.41 ps at ``u_request_stage.entry_store[0].line_address[6]``
   * - func, TT
     - +24.6 ps at the response output gate's enable
     - +7.0 ps
   * - shift, SS
     - +239.7 ps
     - +13.0 ps

Functional mode at SS was not timed before the stop. The hold miss at FF is a
request address input; the router had read route-7's worst hold at +1.0 ps.

signoff-5 on eco-1
------------------

``signoff run signoff/llc_subbank.toml -j 4 --record`` on eco-1 (commit
c0f50d1) reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 170 s
   PASS  design       14 of 14 items passed, 207 s
   PASS  coverage     4 of 4 items passed, 208 s
   PASS  structure    7 of 7 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  placement    4 of 4 items passed, 648 s
   PASS  crossings    5 of 5 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  grid         7 of 7 items passed, 1904 s
   PASS  rtl          7 of 7 items passed, 2041 s

It was stopped after 1 h 57 min, when eco-3 replaced eco-1, with 72 of
drc's 313 windows done, the power check running, and the fast and typical
corners not yet timed.

The mutant check caught 26 of 30 mutants over all modules and 20 of 20 in
control logic, with the same four survivors.

Its timing tables read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, SS
     - -22.5 ps at ``u_request_stage.entry_store[1].line_address[37]``, 349
       endpoints, TNS -1.95 ns
     - +12.2 ps
   * - shift, SS
     - +239.7 ps
     - +12.2 ps

At SS the misses were the request entries' inputs (up to -22.5 ps), the
response output gate's enable (-11.2 ps), the gate of request entry 0
(-8.7 ps), the tag lookup's read of tag SRAM 1 of bank 1 (-19.7 ps), the read
row into the aligner (-10.5 ps) and the ECC decoder's inputs from the aligner
(-6.6 ps). The router had read the same layout at +0.18 ps. It timed data at
0.94 of the Liberty tables' delays, the layout tool's aim for sign-off below
1.2 V, which is the main part of the gap; the response outputs, which the
router read at +0.2 ps, had +35.4 ps here.

signoff-6 on eco-2
------------------

``signoff run ... -j 2 --only
equiv,rtl,structure,crossings,placement,routing,macros,grid,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
on eco-2 (commit 6835107) passed structure, equiv, placement, crossings, rtl
and grid, and was stopped in its timing sessions when eco-3 replaced eco-2.

signoff-7 on eco-3
------------------

``signoff run ... -j 3 --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on
eco-3 (commit 61630ac) reported:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, SS
     - -16.9 ps at the response output gate's enable; 180 endpoints, TNS
       -0.91 ns
     - +12.2 ps
   * - func, TT
     - +42.8 ps at the same enable
     - +6.6 ps
   * - func, FF
     - +76.9 ps
     - -0.78 ps at the scan input of
       ``u_response_stage.rsp_data_inverted[205]``, four endpoints, total
       -1.6 ps
   * - shift, SS
     - +240.3 ps
     - +12.2 ps
   * - shift, TT
     - +273.5 ps
     - +6.6 ps
   * - shift, FF
     - not read from its table
     - -0.78 ps at the same scan input

Its verdicts, before it was stopped at landing with clocks, sdc, constrained
and exceptions not yet reported:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 7190 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: req_valid
   PASS  parasitics   3 of 3 items passed, 7206 s
   FAIL  slack        33 of 36 items passed, 7212 s
   PASS  corners      11 of 11 items passed, 7213 s

At SS, 179 of the 180 failing ends are request entry inputs (-0.2 to
-15.0 ps, with the gate of entry 0 at -8.9 ps) and the other is the response
output gate. Every path inside the block meets, among them the aligner, ECC
decoder and tag lookup paths that missed on eco-1. The response outputs meet
by 52.4 ps. The four hold misses are scan inputs of response output registers,
whose clock the ECO set later.

signoff-8 on eco-3
------------------

``signoff run ... -j 3 --only routing,macros,lvs,power,ir,drc`` on eco-3
reported, before it was stopped at landing with 127 of drc's 313 windows run
and routing not yet reported:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1657 s
   PASS  power        4 of 4 items passed, 3938 s
   PASS  macros       11 of 11 items passed, 4339 s
   FAIL  ir           0 of 2 items passed, 6239 s
           fail drop/VDD: 13.976 % (at most 3), 97.8 mV at u_tag_store.u_bank0_tag4.u_macro (396.188, 204.264)
           fail drop/VSS: 14.669 % (at most 3), 103 mV at _139032_ (133.515, 222.48)

This is the first drop that sign-off has reported for the block; the grid's
cause has not been analysed yet.
