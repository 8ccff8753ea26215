Model checking of the sub-bank
==============================

Two small Murphi models check the protocols of the sub-bank that no unit
test reaches. One covers the message channels between the slice and the
sub-bank, the other the read-modify-write pipeline cycle by cycle. The explicit-state checker
Rumur explores every state of each model. This page tells you how to run
the checks, what each model covers, and what the runs found.

Running the checks
------------------

Install the checker from its Debian package and run the make target from
the top of the repository::

    apt-get install -y rumur
    make model

The target is not part of CI. It generates C from each model, compiles it
with ``cc -O2 -mcx16``, runs both models on 4 threads and then five failing
variants on one thread, so that their counterexamples are the shortest. It
fails if a property fails in either model, if a model gives no verdict, if a
scenario that the model covers is no longer reached, or if a failing variant
passes or fails with another error. Everything goes to ``build/model``,
with the log of each run and, for each failing variant, a ``.trace`` file
with its counterexample. For the pipeline variants that file is a table of clock
edges, made by ``model/trace_table.py``.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Use
   * - ``MODEL_THREADS``
     - 4
     - threads of the two real runs
   * - ``MODEL_VARIANT_BUDGET``
     - 2
     - requests that a failing variant may send, unless the variant sets its
       own (``pipeline_guess_ignores_flight`` sends three)
   * - ``MODEL_SET_BYTES``
     - 2000000000
     - initial size of the seen-state set

Each failing variant is the real model with one constant changed, so you
can also check it by hand. Set ``VICTIM_WAIT``, ``SLICE_WAITS_FOR_RESPONSE``,
``COPY_LIFETIME``, ``LRU_DISCARD`` or ``GUESS_IN_FLIGHT`` at the top of the
model file. A further pipeline variant, ``COPY_AT_AL`` set to false, is not
part of the target. Run it by hand with ``REQUEST_BUDGET`` set to 3.

Results
-------

The figures come from ``make model MODEL_THREADS=4`` on the working tree
of the change that credits a present line in flight with the smaller of its
present and new sizes in the early victim guess, on the 15-core build
machine with Rumur v2025.02.02, while a layout ran. The last row is a run
by hand of an earlier model file, that of the change that counts two claims
of one super-block once (commit 254eaab), derived as the section above says
and checked on one thread; it was not run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Rules fired
     - Time
   * - ``llc_messages``
     - no error
     - 11,206,871
     - 39,739,892
     - 64 s
   * - ``llc_pipeline``
     - no error
     - 3,083,584
     - 8,998,439
     - 50 s
   * - ``messages_victim_passes``
     - fails as expected
     - 13,399
     - 34,349
     - 0 s
   * - ``messages_slice_waits``
     - fails as expected
     - 9,212
     - 20,436
     - 0 s
   * - ``pipeline_copy_write_edge``
     - fails as expected
     - 5,061
     - 9,242
     - 0 s
   * - ``pipeline_no_lru_discard``
     - fails as expected
     - 5,692
     - 10,572
     - 0 s
   * - ``pipeline_guess_ignores_flight``
     - fails as expected
     - 152,793
     - 383,143
     - 7 s
   * - ``COPY_AT_AL`` false, by hand
     - fails as expected
     - 106,955
     - 247,322
     - 8 s

The whole target took 6 minutes 14 seconds, most of it compiling the
generated C. Every cover statement of both models was reached, so the
scenarios below really occur in the explored states.

Message model
-------------

``model/llc_messages.m`` models the request, response and victim channels
at the level of messages. Each step of the slice or of the sub-bank is a
rule, and the checker tries every order of them, so every relative timing
of ready pins, responses and victims is covered.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Rows
     - one, holding at most two lines
   * - Lines
     - three, which are lines 0 and 1 of super-block 0 and line 0 of
       super-block 1
   * - Data values
     - two
   * - Input buffer (RQ)
     - two entries, with ``req_ready`` low while it is full
   * - Requests in the pipeline
     - three
   * - Response buffer, victim buffer
     - two entries each, with ``rsp_ready`` and ``vic_ready`` free to stay
       low
   * - Requests sent
     - four in all, from an empty row or from a row full of dirty lines

The slice sends reads, writes and invalidates of any line. It sends a fill
only for a line whose read missed and that it has not written since, with
the data that it fetched from memory after the miss. A victim that the
slice takes is written to its memory.

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Unexpected messages
     - a response without a request, a victim of a line that owes no
       write-back, and a row write answered without ``rsp_hit`` are errors
   * - Ownership
     - the cache holds the last executed write of every valid line, and the
       youngest victim in flight or the memory holds it for every line
       that is not valid and dirty. Each dirty episode is owed exactly one
       victim.
   * - Data
     - a read hit returns the last value that the slice wrote, a read after
       an invalidate misses, and the memory holds that value when the slice
       fetches after a miss
   * - Order
     - responses arrive in request order
   * - Deadlock freedom
     - every state without an enabled rule has drained all traffic

Pipeline model
--------------

``model/llc_pipeline.m`` models the read-modify-write pipeline cycle by
cycle. One rule is one rising edge of ``clk``. At each edge the slice may
send one request from a menu, may raise ``vic_ready``, and the model may
write a posted LRU word if its bank's port is free.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Rows
     - rows 0 and 1 in bank 0, row 2 in bank 1
   * - Row 0
     - two super-tags, three super-blocks of two lines each and room for
       four units, where a line of value 0 takes one unit and a line of
       value 1 two
   * - Tag macro 4
     - the LRU bit and the state of line 1 of super-tag 1, standing for
       lines 2 and 3 of super-tag 3
   * - Start state
     - row 0 full, with a dirty one-unit line in super-block 0 (least
       recent) and two lines of super-block 1 in super-tag 1. Rows 1 and 2
       hold one clean line.
   * - Request menu
     - read, fill 0, write 1 and invalidate of five lines of row 0, reads
       of rows 1 and 2, a write of row 1
   * - Requests sent
     - four in all, at any cycles
   * - Stages
     - RQ (two entries), TA, RD, AL, A1, A2, write at the edge after A2,
       the compressor's C1 to C3, the posted LRU buffer of each bank, the
       victim readout and a two-entry victim buffer
   * - Row copy
     - the column write registers, with the copy's row, whether it was
       written and the row-write count at its write, and the count that
       each row write took at its TA
   * - Issue
     - the RTL's interlocks: the hold of A1 and A2, the early hold for a
       row write that may send a victim, the booked write edge, the
       same-row waits, one row write in TA, and no row write while C3 holds
       a line that does not move to A1
   * - Early victim guess
     - the tag lookup's guess, taken at issue from the row read at TA and
       from the fills and writes of the same row between TA and A2, as the
       next table gives

The row read at TA lacks the row writes of its row that are in flight at
issue. Issue therefore adds up the sizes of the fills and writes in flight
and picks, as the RTL does, the first and last stages from RD to A2 that
hold a fill or write of any row. The fills and writes of the request's row
in these two stages are the claims. The row read at TA is then checked for
the super-block and the line of each claim. Issue also notes whether a
write of another super-block and whether a write of the request's own line
is in flight. A fill or write in flight adds its line at its own size,
unless it is a claim whose line the row read at TA holds at that size or
larger. Lines are packed from the row start, so such a store adds nothing.
A fill or write takes a free super-tag only if its super-block is not in the
row read at TA. An invalidate in flight can only free room, so it is not
counted. Only a write makes a line dirty.

.. list-table::
   :header-rows: 1

   * - Request
     - Guesses a victim when
   * - Invalidate
     - its line is dirty in the row read at TA, or a write of that line is
       in flight
   * - Fill or write of super-block S
     - another super-block may be dirty and the row may run out of segments
       or of super-tags. Another super-block may be dirty when a super-tag
       that does not hold S has a dirty line in the row read at TA, or when
       a write of another super-block is in flight. The row may run out of
       segments when the units in use, plus two for the request and the size
       of each fill and write in flight that is not a claim of a line the
       row holds at its size or larger, exceed four. It may run out of
       super-tags when fewer are free than needed. One is needed for each
       claim of another super-block that is not in the row, but two claims
       of one super-block need one between them, and one is needed for S if
       it is not in the row. A fill or write of another super-block in a
       stage between the two claim stages leaves none free.
   * - Read
     - never

The units stand for the RTL's segments. The RTL packs lines without gaps,
and a line fits while the end of the last line plus its size stays within
the row's 32 segments. The largest line takes eight, so the RTL counts the
row as tight when a line ends at or beyond segment 24 less the sizes of the
fills and writes in flight, less a credit for each claim whose line the row
holds: the smaller of the line's present and new sizes. The RTL adds up the
sizes in flight from registers, takes the credits from the tag row at TA,
and RD takes them off the sum. The model has no segments
and its lines take one or two of four units, so it adds two units for the
request and the counted sizes of the fills and writes in flight to the
units in use.

The model takes the claims from the same stages as the RTL, so it checks
the same fills and writes against the row read at TA. The RTL picks the two
stages among the fills and writes of every row, so a fill or write of
another row can take a claim stage. Three fills or writes in flight are
never reached at issue with four requests, of any rows, or with five, of
the request's row, so the model never exercises the rule for a fill or
write between the two claim stages (see the findings below).

Cover statements show that each term for the row writes in flight turns
the guess on alone in some state. These terms are a write of the request's
own line, a write of another super-block, the sizes and the super-tags of
the fills and writes. Other covers show that the narrower counts matter. A
wider count takes each fill or write in flight as a largest line, each one
of another super-block as a new super-tag, and an invalidate as a largest
line. A fill or write then guesses a victim where the model's rule does not
in three cases: behind a fill or write of another super-block that the row
holds, behind lines smaller than the largest with no claim credited, and
behind an invalidate of its row. A further cover shows that the credit for
a claim whose line the row holds turns the guess off where the full sizes
would turn it on, and another that the credit of a line that grows turns it
off where a credit only for lines held at their new size or larger would
not. Two claims of one super-block are reached
with four requests, but they cannot decide the guess in the model's rows,
so that term has no cover (see the findings below).

A further eviction pass goes from A2 back to A1 and works on the copy that
its pass before left, as in the RTL. A fill of super-block 2 into the full
row needs two eviction passes, which is how the model reaches repeated
evictions.

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - No lost row write
     - at every A1 pass the row that A1 works on, whether it was read at
       TA, loaded from the copy at AL or taken from the copy at A1, equals
       the reference, which applies every earlier request in order. A row
       with no row write in flight holds the reference in its macros.
   * - Read data
     - a read hits exactly the lines that the reference holds, with their
       last written value
   * - Write-back
     - a victim is made only from a line that the reference holds dirty,
       which it then marks clean
   * - Order
     - requests reach TA in request order, one an edge. Every response
       leaves a fixed number of edges after its TA, so this fixes the
       response order.
   * - Victim order
     - no request issues while a dirty victim of its row waits in the
       readout or the victim buffer, and no pass at A1 sends a dirty
       victim while a later request of its row is in TA, RD or AL or
       issues at that edge. The later request's response slot is fixed at
       its TA, so this checks that a dirty victim is accepted on the victim
       channel before any later request to its row is answered. Reads of
       the row wait for its row writes, so only row writes can be later.
   * - No deadlock
     - an edge without a new request and with ``vic_ready`` high always
       moves some work, unless everything has drained
   * - Bank port
     - no edge both reads and writes one bank
   * - Copies
     - row writes stay two stages apart in TA and RD and in A1 and A2, so
       copies are made at least two edges apart. A2 finds its own row in
       the copy, a row write at RD never overwrites one that waits at AL,
       no row write issues into a held compressor, and C3 holds the line of
       the row write that leaves AL.

Decisions the specification left open
-------------------------------------

The models had to decide the following. The specification should state
each of them.

* A stage name in the pipeline table is the edge at which that stage's
  result is registered. A row write with its TA at edge t runs A1 in the
  cycle after edge t+2, has its A2 result at edge t+4, and writes the macros
  at edge t+5. A read with its TA at edge t+6 or later sees the write.
* A read waits at RQ while any row write to its row is between TA and the
  write. A request of any kind waits while a dirty victim of its row is
  between A1 and its transfer on the victim channel.
* The booking applies to every request, since a row write reads the row at
  its TA too. As in the RTL, the booked edge is the one after a final pass
  in A2, so it moves with the row write while the side holds.
* A row write issues only when the TA stage holds no row write, so row
  writes stay two stages apart after a hold.
* Every further eviction pass goes from A2 back to A1 on the copy. No
  request issues while a pass that is not the last one, or a pass with
  victims, is in A1 or A2. A row write that reaches AL meanwhile waits
  there.
* Victims leave the A1 row one a cycle when the victim buffer has room.
  The readout latency through AL to D3 is not modelled.
* A hit posts its LRU word at its RD edge. It posts nothing when a row
  write to its row issues at that edge or before, and a discard wins over a
  post in the same cycle. The word is written on any free port cycle, which
  covers every RTL policy.
* Fills and writes make their super-tag the most recently used one, and
  invalidates leave the LRU order alone.
* In the message model a full response buffer also stops the victim
  readout, because the readout shares the read path with requests that
  wait for the response buffer.
* The pipeline model keeps ``rsp_ready`` high, since the message model
  covers response backpressure.

Counterexamples
---------------

The real configuration of both models passes. The six failing variants
below show why the specification's rules are needed. Repeat each sequence
in the top-level testbench. In the pipeline tables E is the edge at which the
slice's first request is taken.

Victim passing a read
~~~~~~~~~~~~~~~~~~~~~

``messages_victim_passes`` lets requests pass an unaccepted victim of their
row. Start with line 0 dirty in the sub-bank and an older value in the
slice's memory.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1
     - invalidate of line 0 taken, then a read of line 0 taken
   * - 2
     - the invalidate sends line 0 to the victim buffer, ``vic_ready`` low
   * - 3
     - the read issues, misses and is answered
   * - 4
     - the slice fetches line 0 from memory and gets the old value

The specification makes the read wait at RQ until the victim is taken. In
the testbench, hold ``vic_ready`` low, invalidate a dirty line and read it
at once. Check that the read is answered only after the victim transfer,
and that it misses.

Slice that waits for responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_slice_waits`` is a slice that takes a victim only when every
request it sent before seeing the victim has been answered. The same two
requests deadlock. The read waits at RQ for the victim and the slice waits
for the read's response. The interface rule that victim acceptance must not
depend on later responses is therefore necessary. The testbench must keep
``vic_ready`` independent of responses.

Copy dropped at its write edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_copy_write_edge`` drops the row copy when its row write writes
the macros, so that only a copy not yet written is ever taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - fill of row 0, super-block 1 line 0, with new data, taken
   * - E+1
     - the fill reaches TA, and a fill of row 0, super-block 0 line 0, is
       taken
   * - E+2 to E+4
     - the second fill waits at RQ, first behind the row write in TA, then
       for the early hold of a fill that may send a victim
   * - E+5
     - the first fill reaches A2, and the second fill reaches TA and reads
       the row without the first fill
   * - E+6
     - the first fill writes row 0 and its copy is dropped
   * - E+7
     - the second fill reaches AL and keeps the row it read, since no copy
       is left
   * - E+8
     - the second fill's A1 works on that row, and its write would restore
       the old line

In the real design the copy stays in the column write registers after its
write, and the second fill loads it at AL because the write came after the
second fill's TA. In the testbench, send two fills to the same row two, three
and four cycles apart, then read the first fill's line. The read must return
the first fill's data.

Copy taken only at A1
~~~~~~~~~~~~~~~~~~~~~

``COPY_AT_AL`` set to false, run by hand with three requests, lets only A1
take the copy.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - invalidate of row 0, super-block 1 line 1, taken
   * - E+1
     - the invalidate reaches TA, and a write of row 1 is taken
   * - E+2
     - fill of row 0, super-block 0 line 0, taken
   * - E+3
     - the write of row 1 reaches TA
   * - E+5
     - the invalidate reaches A2, and the fill reaches TA and reads row 0
       without the invalidate
   * - E+6
     - the invalidate writes row 0
   * - E+7
     - the write of row 1 reaches A2, and its copy replaces that of row 0.
       The fill reaches AL.
   * - E+8
     - the fill's A1 finds only the copy of row 1, works on the row it read,
       and its write would bring the invalidated line back

In the real design the fill loads the copy of row 0 at its AL edge, E+7, when
that copy is still the newest one. In the testbench, send a row write to a
row, a row write to another row two cycles later and a second row write to the
first row two cycles after that. Then read the first row's lines.

Posted LRU word not discarded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_no_lru_discard`` keeps a posted LRU word when a row write to its
row issues. The invalidated line is the one whose state sits in tag macro 4,
which in the real row is line 2 or 3 of super-tag 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - read of row 0, super-block 0 line 0, taken (a hit)
   * - E+1
     - the read reaches TA
   * - E+2
     - the hit posts its LRU word with the old macro 4 fields, and an
       invalidate of row 0, super-block 1 line 1, is taken
   * - E+3
     - the invalidate reaches TA, where the discard should drop the word
   * - E+8
     - the invalidate writes row 0
   * - E+9
     - the stale word is written on a free port cycle and the line is
       valid again

An RTL that writes the word at the first free cycle needs bank 0's port to
be busy until the row write. In the testbench, fill the row so that the
invalidated line is in super-tag 3, line 2 or 3, and send reads of another
row of bank 0 from E+3 to E+6. Then read the invalidated line at
E+10 or later. It must miss. Repeat with the invalidate taken at E+1, so
that it issues at the hit's RD edge.

Victim guess without the row writes in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_guess_ignores_flight`` takes the early victim guess from the row
read at TA alone, as if no row write of its row were in flight. It needs
three requests.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - write of row 0, super-block 0 line 1, taken. The row is full, so the
       write evicts super-tag 1 with its dirty line in a first pass and
       stores the line in a second one.
   * - E+1
     - the write reaches TA, and an invalidate of the same line is taken
   * - E+2
     - fill of row 0, super-block 0 line 0, taken
   * - E+2 to E+7
     - the invalidate waits at RQ, behind the write in TA and then for the
       write's early hold, victim readout and second pass
   * - E+8
     - the write's victim is accepted, and the invalidate reaches TA and
       reads the row without the write. It finds the line clean and guesses
       no victim.
   * - E+9
     - the write writes row 0
   * - E+10
     - nothing holds the fill, which reaches TA
   * - E+11
     - the invalidate's A1 works on the write's copy, finds the line dirty
       and sends it as a victim after the fill's response slot was fixed

With the terms for row writes in flight, the invalidate issues behind a
write of its own line and counts as one that may send a victim, so the fill
waits at RQ until the victim is accepted. In the testbench, hold
``vic_ready`` low, write a line, invalidate it one cycle later and fill
another line of its row one cycle after that. The fill must be answered only
after the invalidate's victim is accepted.

Findings for the specification and the RTL
------------------------------------------

* The posted LRU rule "no update is made from a tag row that was read while
  a row write to it was pending" never applies, because a read never reads
  a row with a write pending. When the post and a discard fall on the same
  edge and the post wins, the pipeline model finds the stale word in nine
  cycles. The RTL must let the discard win, or post nothing when a row
  write to the row issues at or before the hit's RD edge.
* The specification says that new requests wait at RQ while a row write
  carries victims, and also that a blocked victim channel lets hits to
  other rows go on. A super-tag can carry four dirty lines and the victim
  buffer has two entries, so both cannot hold. The models follow the first
  rule.
* A victim waits for the response channel, because its readout shares the
  read path with requests that wait for response buffer room. The slice
  must then not make response acceptance wait for a victim either.
* The booking register must hold while the row write side holds, and a
  pass without dirty victims must hold the side too. Without this a read
  can take the port in the cycle that a held row write later uses.
* The single row copy of the RTL loses no row write in any state that the
  pipeline model reaches with four requests. It needs the AL load of the
  copy: without it, three requests lose a row write.
* A written copy is taken when its write count, minus the count that the
  request took at TA, is below eight modulo 16. In every state that the
  model reaches, a written copy that a request takes has a difference of
  zero, so a test for equality passes as well (run by hand). The model
  therefore does not tell the window of eight from a window of one.
* No row write may issue while C3 holds a line that does not move to A1 at
  that edge. Without this rule, four requests issue a row write into a held
  compressor (run by hand).
* The victim order check needs the early hold and every term of its guess
  that the model can decide. Each run by hand below changes one thing in
  the model file of commit 5f6cd6f, whose guess counted every fill and write
  in flight at its full size and each one of another super-block that the
  row did not hold as one super-tag. The runs that fail use one thread and
  the runs that pass use four. The last run adds a check that every pass
  that sends a victim had its guess on, and carries the guess through A1
  and A2 for it. Only that last run was repeated for the guess that counts
  two claims of one super-block once and credits present lines, as the
  next item gives.

  .. list-table::
     :header-rows: 1

     * - Run by hand
       - Requests
       - Outcome
       - States
       - Trace
     * - no early hold
       - 2
       - fails: a write that evicts super-tag 1, and a fill of the row
         that issues while the write is in AL
       - 2,004
       - 5 edges
     * - guess without the terms for row writes in flight
       - 3
       - fails with the variant's three requests
       - 152,793
       - 12 edges
     * - guess without the write of its own line in flight
       - 4
       - fails with the variant's three requests
       - 1,650,007
       - 12 edges
     * - guess without the writes of other super-blocks in flight
       - 4
       - fails: an invalidate of the dirty line of super-block 1 leaves two
         units in use, a write of that line follows, and a write that
         grows the line of super-block 0 issues behind it. The second write
         finds super-block 1 clean in the row it read and evicts it with
         the line that the first write made dirty.
       - 2,233,574
       - 14 edges
     * - guess without the sizes of the fills and writes in flight
       - 4
       - fails: the same invalidate, then a write that grows the line of
         super-block 0 and a write of the invalidated line. The second
         write finds two units in use in the row it read, guesses that its
         line fits, and evicts super-block 0 with its dirty line.
       - 2,228,617
       - 14 edges
     * - guess without the super-tags of the fills and writes in flight
       - 4
       - no property fails. The only error is the cover of that term, which
         is no longer reached.
       - 3,082,994
       - none
     * - full guess, every pass with a victim checked against it
       - 4
       - no error, so the guess misses no victim in any reached state
       - 3,182,175
       - none

* The guess of the model file of commit 254eaab, which counted two claims
  of one super-block once and credited only claims whose lines the row held
  at their new size or larger, kept the victim order in the runs by hand
  below, on four threads. They were not run again for the credit of lines
  that grow, which ``make model`` above checks. The first adds the
  pass check of the item above. The second sets ``REQUEST_BUDGET`` to 5 and
  adds covers for the claims.

  .. list-table::
     :header-rows: 1

     * - Run by hand
       - Requests
       - Outcome
       - States
       - Time
     * - full guess, every pass with a victim checked against it
       - 4
       - no error, so the guess misses no victim in any reached state
       - 3,181,999
       - 75 s
     * - real guess, with covers added for the claims
       - 5
       - no property fails. A claim credited for a line that the row holds
         is reached, and so are two claims of one super-block. Two claims of
         one super-block never decide the guess, and a fill or write of
         another super-block between the claim stages is not reached.
       - 31,658,027
       - 739 s

* Counting two claims of one super-block once cannot change the guess in
  any row that the model builds, whatever the number of requests. For that
  term to decide, the two claims must be of a super-block that the row
  does not hold, so neither is credited and they add at least two units.
  With the two units for the request, the row read at TA must then be
  empty, and another super-block may be dirty only through a write of
  another super-block in flight. A write takes two units, so the fills and
  writes in flight then add at least three and the row is tight on
  segments anyway. The model therefore proves the victim order with the
  credit for present lines, but not with the count of two claims as one,
  which is left to the benches, whose rows have four super-tags.

* With five requests the model shows that the guess needs the super-tags
  of the fills and writes in flight, which four requests cannot show. By
  the rule above, that term turns the guess on alone only when the row read
  at TA has at most one unit in use. Emptying the start row that far takes
  two requests, so with four requests the request that the term holds back
  is the last one.
  The runs by hand below set ``REQUEST_BUDGET`` to 5 in the model file of
  commit 5f6cd6f.

  .. list-table::
     :header-rows: 1

     * - Run by hand
       - Outcome
       - States
       - Time
       - Trace
     * - real guess, with covers added for fills and writes in flight
       - no property fails. Two of other super-blocks in flight are
         reached, three fills or writes of one row are not.
       - 31,643,539
       - 558 s on four threads
       - none
     * - guess without the super-tags of the fills and writes in flight
       - fails: two invalidates leave only the dirty line of super-block 0,
         and a fill brings super-block 1 back. A fill of super-block 2
         issues while that fill is in A2, finds a super-tag free in the row
         it read and guesses no victim. It evicts super-block 0 with its
         dirty line while a later fill of the row is in TA.
       - 21,379,315
       - 1,480 s on one thread
       - 16 edges

* Three fills or writes of one row are never in flight when a row write
  issues, with four requests or with five. With four requests no three row
  writes of any rows are in flight at issue either (a run by hand with
  covers added, on the working tree of the change above). The model
  follows the RTL's choice of the first and last stages, but never
  exercises the rule for a fill or write between them, and that case is
  left to the benches. The RTL's row also has four super-tags and room for
  four of the largest lines, so its terms can decide in rows that the model
  does not build.

What the models leave out
-------------------------

The message model with six requests had explored 44 million states after
four minutes, with millions more queued, so it runs with four. The pipeline model
with nine response slots took more than five minutes with four requests, so
it checks the response order at TA instead. Neither model covers ECC
errors and the internal invalidate, resets, the AXI side, segment packing
and compression sizes beyond one and two units, or more than two super-tags
a row. The message model has three pipeline entries instead of ten stages.
The pipeline model has no readout latency and keeps ``rsp_ready`` high.
It never stalls the pipeline on the response buffer. A stalled edge moves no
stage and changes neither the copy nor the write count, so a stall adds no
order of events for the row copy. The pipeline model has no internal
invalidates and no wait of a row write for read hits of its row in flight. It
has no segments, so the rotating splice, the content of free segments and the
registers held as the complement are left to the benches. It sends at most
four row writes, so the write count never wraps.

Each check of the models was seen to fail once on a broken copy of the
model, outside the make target. A victim that is never read out breaks the
ownership invariant, a missing write-back count breaks the exactly-once
invariant, a response taken from the wrong buffer entry breaks the order
check, reads without the same-row wait return a stale value, reads without
the booking take a port that a row write uses, row writes without the
two-stage rule break that invariant, and a read that never issues trips the
deadlock check. Without the wait at RQ for an unaccepted victim, a fill
issues behind the victim of an invalidate and breaks the victim order check
at issue (two requests, 3,234 states, a run by hand on commit 5f6cd6f).
Without the early hold it breaks at A1, as the findings above give. For the
pipeline model's copy checks, a row write that enters A1 while A1 moves on
breaks the two-stage invariant, a copy loaded with the wrong row breaks the
A2 invariant, row writes issued during a hold break the held-compressor
check, and with that check removed they overwrite a row write waiting at AL,
and with that check removed too they take the wrong line from C3. Apart from
the runs without the wait at RQ and without the early hold, these broken
copies were made from model files older than commit 5f6cd6f and were not
made again for it.
