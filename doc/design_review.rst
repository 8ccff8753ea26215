Design review findings
======================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and mode changes, and budgets. Each finding
below is a fault that was shown with a failing case. The table gives the fix
that the specification now carries and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) unless they name a
model or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With reads restricted to odd cycles of a bank, four reads of one
       super-block return one every two cycles, and a lone read on an even
       cycle answers in 11 cycles.
     - high
     - Reads take the bank port in any cycle. A row write books its write
       cycle at issue, and only a read landing on it waits one cycle.
     - ``same_row`` (back-to-back reads of one super-block, a lone read at
       each phase), ``workload`` (latency and interval figures)
   * - DR-2
     - Fills to rows A, B and A at the two-cycle rate: the third reads row A
       before the first writes it and, with only the last row write kept,
       writes back the row as it was before the first.
     - high
     - Every row write not yet in the macros is kept with its row number,
       and the newest match is forwarded at A1.
     - pipeline model, ``same_row``
   * - DR-3
     - Two new super-blocks filled into one empty row two cycles apart both
       find super-tag 0 free at RD.
     - high
     - A1 redoes the super-tag match, line state, free super-tag and
       eviction choice on the forwarded tag row.
     - pipeline model, ``same_row``
   * - DR-4
     - A one-segment line in a row with unwritten segments reads as an
       uncorrectable error from the seven segments that are not its own.
     - high
     - Error flags and counts are taken only for segments below the line's
       size, on the read and victim paths.
     - ``ecc`` (errors inside and beyond a line's size), gate-level runs from
       random SRAM content
   * - DR-5
     - A fill that needs an eviction, found at A1, meets the next fill at A1
       while the allocator still serves the first, and a whole-pipeline stall
       would freeze the read side that carries the victims.
     - high
     - The row-write side holds on its own while the read side carries the
       victims, new requests wait at RQ, and every response leaves at its
       fixed slot.
     - message and pipeline models, ``evictions``
   * - DR-6
     - A slice that raises ``rsp_ready`` only after it sees ``rsp_valid``
       never gets a response if the stages stall on a registered ready.
     - high
     - Output registers hold through a clock gate enabled from the ready
       pin. The pipeline stalls on the output buffer's registered occupancy.
     - ``backpressure``
   * - DR-7
     - An invalidate accepted one cycle after a fill of the same line reads
       the stale row and the line survives.
     - high
     - Invalidates are row writes through the allocator, and every other
       access to a row with a write pending waits.
     - pipeline model, ``same_row``
   * - DR-8
     - A request offered at the first edge of a core reset is taken and lost.
       An AXI read of a counter is accepted while the core is in reset.
     - high
     - Ready outputs are cleared from the second synchronizer stage, one cycle
       before the logic behind them. The AXI readies stay low while either
       reset is asserted.
     - ``resets``
   * - DR-9
     - If the output budget counted from the clock pin, the response
       register's clock latency would use most of the 230 ps left inside.
     - medium
     - Port budgets count from the mean clock arrival, and the port registers
       sit on the balanced tree.
     - layout figures of run rtl-11: port registers -6.6 to +29.0 ps from
       the mean arrival at SS and -4.3 to +16.0 ps at FF, once the flow
       pulled them to their pins and the ECO stopped moving the response
       gate (on eco-4 that move had put the response registers up to
       +45.3 ps). Sign-off's clocks check passed on eco-3 (signoff-9) and
       failed on eco-4 for that move, 72 port registers beyond 35.45 ps
       (signoff-16); it has not read rtl-11
   * - DR-10
     - A compaction shifter spread along the spine needs about 3,650 wires at
       the centre against about 1,170 tracks.
     - high
     - Compaction runs in the central region on the full row that stage AL
       brings. The finished row goes back out on M6 over the tiers and M4 in
       the spine.
     - global routes of runs route-2 (overflow at 56%), route-7 (72 tracks
       of overflow at 48%, clean in detail), grid-1 (148 tracks with the
       denser power grid) and rtl-11 (438 tracks, clean in detail), and the
       bus plan's stage timing on eco-4 at the Liberty tables' delays, where
       every bus stage meets its cycle; open until global routing ends
       without overflow
   * - DR-11
     - The cell ceiling of the limits is above what this machine can sign off
       in one level.
     - medium
     - The sizing parameter is chosen only among values whose netlist stays
       within about 110,000 cells.
     - first synthesis counts in the runs record

Second review
-------------

A second reading of the plan found six more cases. Each was checked against
the specification and the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Fills at edges 0 (row R), 2 (row S) and 4 (row R) in one bank: the
       third reads row R before the first writes it, and a copy dropped at
       its write edge is gone by the third fill's A1.
     - high
     - Each copy is kept until every row write that read its row before the
       copy's write has passed A1.
     - pipeline model (failing variant with the short lifetime),
       ``same_row``
   * - DR-13
     - A read of a dirty line whose victim waits at a blocked victim channel
       misses, and the slice fetches stale data from memory.
     - high
     - A request waits at RQ while a dirty victim of its row has not been
       accepted. Victim acceptance must not depend on later responses.
     - message model, ``evictions``
   * - DR-14
     - A posted LRU write of the tag word that also holds super-tag 3 bits,
       made after a fill of the same row, restores the old super-tag bits.
     - high
     - A posted update is discarded when a row write to its row issues, and
       none is made from a tag row read while a row write was pending.
     - pipeline model (failing variant without the discard), ``same_row``
   * - DR-15
     - A full row with a super-tag of 8, 8, 8 and 5 segments and three of one
       segment each needs four evictions for a raw line of a new super-block.
     - high
     - Evictions repeat until the line fits, up to four when the super-block
       is new.
     - ``evictions``
   * - DR-16
     - An asynchronous reset assertion reaches synchronous-reset registers and
       cross-domain copies in the middle of their setup window.
     - high
     - Assertion and release both pass three flip-flops. The ready outputs
       are cleared from the second stage, one cycle before the logic, and the
       first stage feeds only the second.
     - ``resets``, the four-state reset check of the RTL and of the final
       netlists of runs route-5 to eco-3, and the crossing check, which
       passed every item on route-5 (signoff-2), route-7 (signoff-4), eco-1
       (signoff-5) and eco-2 (signoff-6)
   * - DR-17
     - A response stalled with ``rsp_ready`` low through a core reset keeps
       its register, because the output clock gate stays closed.
     - high
     - The synchronized reset is ORed into the enable of every stage clock
       gate, the output gates included.
     - ``resets`` (reset with both ready pins held low)
   * - DR-18
     - A clock gate enabled from an input pin sets up against its own clock
       pin, which leads its registers by the gate and the tree below it.
       Sign-off's func SS report of eco-4 had the request entry gates,
       enabled from ``req_valid``, 23.4 and 20.4 ps short and the response
       output gate, enabled from ``rsp_ready``, 35.7 ps short (signoff-13).
     - high
     - The request entry gates open from ``req_ready`` and the write
       pointer, and ``req_valid`` reaches only the entry's phase flip-flop.
       The response output gate keeps ``rsp_ready`` at its enable (DR-6):
       a load select at each of the 560 bits instead missed by more in
       three layouts (runs rtl-1, rtl-3, rtl-10), and so did slices of the
       gate in the RTL (runs rtl-13, rtl-14). The timing ECO takes the pin
       to the gate's scan enable input past the OR2 and splits the gate over
       the first level of its tree.
     - ``backpressure``, ``random`` and run rtl-11, where the request pins
       meet their registers; sign-off's equivalence and gate-level
       simulation of rtl-17 (signoff-19). Open for the response gate: the
       two copies towards the central region read -8.1 ps in the router's
       extraction and -13.1 ps in sign-off's (rtl-17, signoff-20), and
       -12.8 ps in sign-off's after the last repair on the kit's
       parasitics (rtl-22, signoff-22). Taking the stall copies off the
       gate in the RTL (runs rtl-19 to rtl-21) overflowed global routing,
       so the RTL keeps them there. The repair after the timing ECO now
       delays the clock of each copy that the pin misses and moves the
       line registers that cannot take the delay to their pins: on rtl-26
       every setup end meets in sign-off's reading (signoff-27), and the
       whole run signoff-30 passes it

Cases found after the freeze
----------------------------

More cases were found in the frozen RTL after the freeze. The change that
mends them was worked through the same cases in the pipeline model and the
testbench before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - A write of line X, an invalidate of X and a fill of another line of
       X's super-block, taken on three edges in a row: the invalidate reads
       the tag row before the write reaches it, guesses that it sends no
       victim, and the fill is answered before X reaches the victim channel
       (with the channel blocked, over 100 cycles before). The same happens
       when a fill right behind the write evicts X's super-block.
     - high
     - Issue records the row writes of the candidate's row in flight: how
       many, how many of other super-blocks, whether one of those is a
       write, and whether one is a write of the candidate's own line. The
       invalidate then guesses a victim behind the write of its line, and
       the fill guesses one behind a write of another super-block whose
       row may run out of room after the row writes in flight.
     - ``evictions`` (victim order steps), pipeline model (victim order
       property, failing variant ``pipeline_guess_ignores_flight``)
   * - DR-20
     - Fills of new super-blocks into rows that have free super-tags and a
       dirty line in another super-tag are taken one every 3.97 cycles, and
       a read of the other bank two cycles after such a fill answers in 12.
     - medium
     - A fill or write counts as one that may send a victim only where it
       may evict: its super-block is new and no super-tag is free, or the
       row's lines end beyond segment 24.
     - ``same_row`` (fill rate and read latency steps)
   * - DR-21
     - A row that takes only fills evicts the super-block that it brought
       in last, because a new super-block takes the LRU place of the
       super-tag that it fills.
     - medium
     - The final pass of a fill or write makes its super-tag the most
       recently used one.
     - ``evictions`` (LRU steps), the reference model's LRU sets
   * - DR-22
     - Behind a row write of their row in flight, fills and writes wait for
       the victim guess where no victim can come: four fills a row of a new
       super-block into rows with a dirty line, and four writes a row into
       empty rows, are taken one every 3.49 cycles, and a read of the other
       bank three cycles after two writes into an empty row answers in 12.
     - medium
     - The guess counts the row writes in flight instead of taking any of
       them as a possible eviction (DR-19): each adds at most eight
       segments and takes at most one free super-tag, and only a write of
       another super-block can make the line that a fill or write evicts
       dirty.
     - ``same_row`` (four fills or writes a row, the read behind two
       writes), ``evictions`` (victim order steps)
   * - DR-23
     - Fills and writes that follow one another into one row still wait
       for the victim guess where no victim can come. Counted as whole
       lines, two row writes in flight make a row whose lines end at
       segment 8 or later look full, and counted as new super-tags, row
       writes of super-blocks that are already in the row make a full tag
       row look short of one. Four fills a row of a new super-block behind
       two dirty lines of four segments are taken one every 2.48 cycles,
       fills of two clean super-blocks of a full tag row in turn one every
       3.64, and a read of the other bank three cycles after such fills
       answers in 12.
     - medium
     - Each fill or write in flight counts at its line size, and takes a
       super-tag only if its super-block is not in the tag row read at TA.
       An invalidate in flight counts for neither. TA registers the terms
       and RD makes the guess.
     - ``same_row`` (streams of fills and writes into one row, the read
       behind two fills), ``evictions`` (victim order steps), pipeline
       model (victim order property)
