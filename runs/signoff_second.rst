Second and third sign-off runs
==============================

Run signoff-2 took the whole sign-off to the routed GDS of run route-5 (commit
59e85c7, the RTL with three-stage reset synchronizers and the mended supply
grid). Run signoff-3 took every check but drc to run route-6 (commit d169eb7,
repeated on 9ece5df), the layout of the shorter A1 and tag lookup paths. Each
ran from a snapshot of its commit with the final DEF, GDS and netlists copied
beside it, five checks at a time.

signoff-2 on route-5
--------------------

``signoff run signoff/llc_subbank.toml -j 5`` started at the end of pass 3.
While it ran, a second sign-off run, a flow pass and scratch experiments
shared the machine, and after drc the machine's out-of-memory killer stopped
it (15 GB resident) in its timing sessions. Its last lines were:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 4119 s
   PASS  power        4 of 4 items passed, 5101 s
   FAIL  crossings    5 of 6 items passed, 5280 s
           fail pending/*: nothing fails under the pending row llc_subbank:crossings: remove the row
   FAIL  drc          3 of 4 items passed, 7695 s
           fail pending/*: nothing fails under the pending row llc_subbank:drc: remove the row
           note: the deck ran on 313 of the die's 1564 windows; --seed draws others
           note: 189241 markers lie in 15 rules that stock blocks break too, and are not judged

Before those it had passed lock, size, design, coverage, structure, bench,
equiv, gatesim, mutants and rtl, and found the kit without antenna rules. The
crossing check and the design rule check passed every item they judge: the
third synchronizer stage cleared the first stage's fanout, and the supply
grid without the SRAM grid's own M6 to M7 vias cleared V6 spacing. Each failed
only on its pending row, which the run had made stale; the rows are gone now.

The timing sessions had written their reports when the run was stopped. Read
from their tables:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, SS
     - -139.1 ps, 1,502 endpoints
     - +13.0 ps
   * - func, TT
     - +0.9 ps
     - +6.7 ps
   * - func, FF
     - +39.7 ps
     - -0.4 ps, one endpoint
   * - shift, SS
     - +291.0 ps
     - +13.0 ps

The setup misses of route-5 were the read row into the aligner (-139.1 ps,
371 endpoints), the request entries' inputs (-109.3 ps, 543 endpoints), the
ECC decoder's corrected count, the compressor's C1 and C2 and the allocator's
A1. The hold miss is a scan input of the second request entry, fed from the
first. Routing, macros, ir, lvs, the slack verdict, clocks, electrical and
goals were not reported.

signoff-3 on route-6
--------------------

``signoff run signoff/llc_subbank.toml -j 5 --only
project,function,logic,layout,timing,lvs`` started at 23:26 on route-6 and was
still in its timing sessions when this record was written, 95 minutes in.
It had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 181 s
   PASS  coverage     4 of 4 items passed, 183 s
   PASS  size         2 of 2 items passed, 183 s
   PASS  structure    7 of 7 items passed, 269 s
   PASS  bench        16 of 16 items passed, 316 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  placement    4 of 4 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  rtl          7 of 7 items passed, 2073 s

Crossings then passed every judged item on route-6 as well (6,250 s), failing
only on the same stale pending row, which is now removed.

The mutant check lists four survivors: the tag macro enable stuck at 1 (two
draws, which only add reads), the reset of the uncorrectable event register,
and the inverted loop term of the allocator's a2_valid_next, which needs a
sharper bench test. Two timing sessions had written their tables:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
   * - func, FF
     - +51.4 ps
     - -0.27 ps, one endpoint
   * - shift, SS
     - +188.5 ps
     - +12.2 ps

The hold miss is again a scan input of a request entry fed from the other
entry (u_request_stage.entry_store[1].data[301] SI), 0.27 ps short; the
flow's repairs aim at a hold margin of 0 and read it as met. The slow corner
of func mode, where the port gates miss, had not been timed.

What went unchecked
-------------------

No run has judged drc on route-6 or route-7, and no sign-off run has read
route-7, the layout that the flow of commit de9566e builds. Only the router's
extraction and the project's own checks have read it.
