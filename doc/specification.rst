Compressed LLC data sub-bank
============================

The sub-bank ``llc_subbank`` stores compressed 64-byte lines for one
last-level-cache slice. It is built flat in ASAP7 and placed 512 times on the
chip with one outline and one pin order. It returns one read hit per clock at
1.41 GHz (709 ps) and takes one fill that evicts nothing every two clocks. What
you see at the ports and registers is specified in the interface
specification; this document is the implementation plan behind it.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Level and top module
     - ``llc_subbank``
   * - Clocks
     - ``clk`` (core, 709 ps), ``axi_clk`` (1418 ps, divided from ``clk``
       outside the block, rising with every second rising edge of ``clk``)
   * - Resets
     - ``rst_n`` (core), ``axi_rst_n`` (AXI), both active low
   * - Modes
     - ``func`` and ``shift`` (``scan_en`` high, both clocks at 10 ns)
   * - Sizing parameter
     - ``WORDS_PER_CYCLE`` (w), words coded per cycle; built for 16
   * - Macros
     - 36 ``fakeram_256x128`` and 10 ``fakeram_256x64``
   * - Scan chains
     - 16 (``scan_in[15:0]``, ``scan_out[15:0]``), chains 0 to 14 in the core
       domain and chain 15 in the AXI domain

The two clocks are synchronous and timed together. Every transfer between them
is a single-cycle path of ``clk``, so there is no synchronizer between them.

Data organization
-----------------

Address fields
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Byte in line
     - ``addr[5:0]``
     - ignored
   * - Line in super-block
     - ``addr[7:6]``
     - line slot of the super-tag
   * - Bank
     - ``addr[8]``
     - bank 0 holds even rows, bank 1 odd rows
   * - Macro address
     - ``addr[16:9]``
     - 256 rows a bank
   * - Tag
     - ``addr[45:17]``
     - 29 bits

The row index ``addr[16:8]`` selects one of 512 rows. A super-block is the four
lines that differ only in ``addr[7:6]``; they always share a row and a super-tag.

Data row
~~~~~~~~

A row holds 32 segments of 64 data bits. Each segment has its own check byte,
so a row is 2,304 bits. In each bank, data macro k (k = 0 to 15) holds segment
2k in bits 63:0 and segment 2k+1 in bits 127:64. Check macro 0 holds the check
bytes of segments 0 to 15 and check macro 1 those of segments 16 to 31; the
check byte of segment s sits in bits 8(s mod 16)+7 to 8(s mod 16).

Tag row
~~~~~~~

A tag row is 320 bits over five 256x64 macros; tag macro k holds bits
64k+63 to 64k.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 69i+68 to 69i (i = 0 to 3)
     - super-tag i
   * - 281 to 276
     - LRU order
   * - 319 to 282
     - reserved, written as zero

A super-tag holds, from its lowest bit: the 29-bit tag, then for line l = 0 to 3
a 10-bit field at bit 29+10l: valid (bit 0), dirty (bit 1), start segment (bits
6:2) and size minus one (bits 9:7). A super-tag is free when none of its four
lines is valid. Fields of an invalid line are written as zero.

The LRU order is a 6-bit matrix over the four super-tags. Bit p of the pairs
(0,1), (0,2), (0,3), (1,2), (1,3), (2,3), in that order, is 1 when the first of
the pair was used more recently than the second. Using super-tag i sets i newer
than each other. The least recently used super-tag among a set is the one that
is older than every other member of the set.

Line packing
~~~~~~~~~~~~

The 16 line slots of a row are numbered 4i + l for super-tag i and line l.
Valid lines are kept packed in slot order from segment 0 upwards, so a line's
start is the sum of the sizes of the valid lines in lower slots, and the free
segments are at the top. The start is stored anyway, so that the read path
needs no sum. Every row write keeps this invariant. The content of the free
segments is undefined. A splice rotates the row, so they hold segments that
wrapped around from the top of the row, not zeros, and no read judges them.

Compressed line format
----------------------

A line is sixteen 32-bit words; word i is bits 32i+31 to 32i of the line. The
compressor gives each word one code. The dictionary holds the first four words,
in word order, that no fixed pattern covers; these four words are coded raw. A
later word that no fixed pattern covers is coded as a full match with the
lowest dictionary entry equal to it, else as a high-half match with the lowest
entry whose bits 31:16 equal its own, else raw. The fixed patterns are tried
in the order of the table, and the first that covers the word is taken.

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Covers word x when
     - Payload (bits, from its lowest)
   * - 0
     - zero
     - x = 0
     - none
   * - 1
     - sign-extended 4 bits
     - x equals x[3:0] sign-extended
     - x[3:0] (4)
   * - 2
     - sign-extended 8 bits
     - x equals x[7:0] sign-extended
     - x[7:0] (8)
   * - 6
     - repeated byte
     - all four bytes equal
     - x[7:0] (8)
   * - 3
     - sign-extended 16 bits
     - x equals x[15:0] sign-extended
     - x[15:0] (16)
   * - 4
     - zero-padded halfword
     - x[15:0] = 0
     - x[31:16] (16)
   * - 5
     - two sign-extended halfwords
     - x[15:0] is x[7:0] sign-extended and x[31:16] is x[23:16]
       sign-extended
     - x[7:0], then x[23:16] (16)
   * - 7
     - full dictionary match
     - (dictionary rule)
     - index in bits 1:0, bits 3:2 zero (4)
   * - 8
     - high-half match
     - (dictionary rule)
     - index nibble as for code 7, then x[15:0] (20)
   * - 9
     - raw
     - (dictionary rule)
     - x (32)

Codes 10 to 15 are never written; the decompressor returns zero for them.

The coded line is a bit string whose segment j is bits 64j+63 to 64j. Segment
0 holds the codes, word i's code in bits 4i+3 to 4i. The payloads follow from
bit 64 in word order, each starting where the previous one ended. The size is
the number of segments that the codes and payloads reach, at least one. A
line whose coded size would exceed seven segments is stored raw in eight
segments, exactly as it arrived, without codes. A stored size of eight always
means raw. When compression is turned off in the control register, every line
stored while it is off, present or not, is stored raw. Unused bits of a line's
last segment are zero.

Error correction
----------------

Each 64-bit segment d has a check byte c, a (72,64) extended Hamming code.
Number the code positions 1 to 71 and place data bits d[0] to d[63] in
increasing order on the positions that are not powers of two (3, 5, 6, 7, 9,
...). For j = 0 to 6, c[j] is the XOR of the data bits whose position has bit j
set. c[7] is the XOR of all 64 data bits and c[6:0]. An all-zero segment has an
all-zero check byte.

On a read, the syndrome s[6:0] is the recomputed c[6:0] XOR the stored one,
and p is the XOR of all 72 stored bits.

.. list-table::
   :header-rows: 1

   * - p
     - s
     - Outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - single error in c[7], data unchanged
   * - 1
     - a power of two
     - single error in a check bit, data unchanged
   * - 1
     - another position up to 71
     - single error, the data bit at position s is inverted
   * - 1
     - above 71
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable

Only the segments whose index in the line is below its size are judged. The
rest of the eight segments that the aligner keeps belong to other lines, are
free segments with wrapped-around data or were never written, and their flags
are dropped.

Pipeline
--------

Read hit
~~~~~~~~

A request accepted at rising edge E of ``clk`` moves through these stages at
w = 16.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - E
     - RQ
     - request held in the two-entry input buffer at the south edge
   * - E+1
     - TA
     - row address captured by the five tag and 18 data macros of the bank
   * - E+2
     - RD
     - tag compare gives hit, start and size; bank select into the row
       register in the spine
   * - E+3
     - AL
     - row carried to the central region and rotated; eight segments kept
   * - E+4
     - EC
     - eight segments checked and corrected
   * - E+5
     - D1
     - code segment dropped, payload lengths looked up from the codes, pair
       offsets summed by a parallel prefix
   * - E+6
     - D2
     - payloads extracted, dictionary positions found
   * - E+7
     - D3
     - words expanded and dictionary words substituted, raw bypass; line
       register
   * - E+8
     - ST
     - station towards the south edge
   * - E+9
     - RS
     - response register drives ``rsp_*``

The slice samples the response at edge E+10, so a read that waits at RQ for
none of the reasons that the interface specification lists answers in
exactly ten cycles while ``rsp_ready`` is high. A read miss answers at the
same latency with ``rsp_hit`` low. The aligner rotates the row down by the line's start, so
segment i of its output is row segment (start + i) mod 32. D1 sums the payload
lengths of word pairs with the same parallel prefix as the compressor's C2. A
raw line takes its fixed offsets after the sums, so the size stays off the
adders.

Read-modify-write
~~~~~~~~~~~~~~~~~

Fills, writes and invalidates change a row. The row and tag row are read at TA
like a read and reach the central region at AL, while the compressor and the
ECC encoder work on the new line beside them (C1 to C3). The allocator then
computes the new layout (A1) and splices the row, and at the A2 edge the
finished row and tag row go into the column write registers in the spine. The
bank writes them from there at the next edge, TA plus five.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C1
     - words classified by the fixed patterns, uncovered words ranked, the
       four dictionary words picked
   * - C2
     - later words compared with the four dictionary words, codes chosen,
       payload lengths taken from the match flags, pair offsets summed by a
       parallel prefix
   * - C3
     - size and raw decided, payloads placed into the coded line

The data registers of C1 load at every advance, because the issue decision
comes too late for their gate's enable. The valid bit of C1 alone tells
whether the stage holds a line.

A1 matches the super-tags, finds the line's state and decides what the request
does to the row. Then one splice is applied. A splice removes a run of
segments at a start point, inserts up to eight new ones there and rotates the
segments above it by the removed minus the inserted count, so that they move
down or up. The starts of the later lines move with them. Segments that wrap
around the top of the row land in the free space above the new end of the
row. A fill or write of a line replaces the line's old segments by the new
ones, an invalidate removes them, and the eviction of a super-tag removes the
run of its four lines.

Bank port
~~~~~~~~~

Each bank has one port. Reads take their bank's port in any cycle. When a
row write issues, it books its bank's write cycle (its TA plus five) in a
per-bank booking register, and a read whose TA would land on a booked cycle
waits one cycle at RQ. The booking follows the row write, so while the
row-write side holds, its booked cycle moves with it. A row write issues at
most every second cycle, whatever its bank. Posted LRU writes take cycles that
nothing uses.

A bank's data and tag macros are enabled, and their clock gates opened, by a
registered guess that the bank's port may be used at the next edge. The guess
is on for a request or internal invalidate of the bank waiting at RQ, a
stalled TA that reads again, a booked row write and the tag clear walk. The
issue decision therefore reaches neither the enables nor the gates, and a
macro may read a row that no stage takes. The tag macro that holds the LRU
order is also enabled for a posted LRU word, which is written only in a cycle
outside the guess.

Same-row order
~~~~~~~~~~~~~~

The column write registers of the data and tag stores are the only row copy.
They take the spliced row and tag row of every pass at its A2 edge and keep
them until the next pass reaches A2. Beside them the allocator keeps the
copy's row number, whether it has been written, and the row-write count at its
write. Each request takes the count at its TA, so a written copy is newer than
the row that the request read when its write came at or after that TA. A copy
not yet written is always newer.

A request takes the copy in place of the row that it read at two points. At
its AL edge it loads the copy when the copy is of its row and newer than its
read. At A1 it takes the copy under the same condition, and a further pass
always takes it, since the pass before left it there. A1 then redoes the
super-tag match, line state, free super-tag and eviction choice on that row.
Both selects are registers, decided one edge ahead.

One copy is enough because copies are made at least two cycles apart and a
final pass writes at the next advancing edge. A copy that a request's read
missed and that another row's copy replaces before the request reaches A1 is
then still the newest copy at the request's AL edge, where the request takes
it. The pipeline model in the document Model checking of the sub-bank checks
this scheme for up to four requests sent at any cycles.

Reads and every other access that reads the macros for data of a row with a
write pending wait at RQ until the row is written. A request of any kind also
waits at RQ while a dirty line of the same row has left the tag row for the
victim channel and has not yet been accepted there. The invalidate that
follows an uncorrectable error is an internal request, issued ahead of new
requests, that takes the row write path.

Until A1 knows whether a row write sends victims, no request issues in the
row write's RD and AL cycles when its victim guess says that it may. An
invalidate may send its line when the tag row read at TA has it dirty. A fill
or write of super-block S may send a victim only if it evicts another
super-tag that holds a dirty line, and it evicts only if S needs a super-tag
and none is free, or if its line does not fit in the row's segments.

The tag row read at TA lacks the row writes of its row that were in flight at
issue. Issue therefore records, for each of them, whether it is a fill or
write, whether it is of another super-block and its line size, whether one
of the others is a write and whether one is a write of the request's own
line, and the tags of the first and last stages from RD to A2 that hold a
fill or write. The size of a row write that was in RD at issue comes from C3
during the request's TA. An invalidate in flight adds no segments
and takes no super-tag. A fill or write in flight adds at most its line size
to the row, and takes a free super-tag only if its super-block is not in the
tag row read at TA; two of one super-block take one. Lines are packed from
the row start, so a fill or write of a line that the tag row read at TA holds
adds no more than its new size less its present size, and none if the row
holds it at its new size or larger. The guess credits the first and last
stages that hold a fill or write with the smaller of the line's present and
new sizes, and counts any other at its line size. Only a write makes a line dirty, in its own super-block.

An invalidate also guesses a victim behind a write of its own line. A fill or
write guesses one where another super-block may hold a dirty line (in the
tag row, or from a write in flight) and the row may run out of room. It may
run out of segments when a line's last segment is at or beyond segment 24
less the sizes of the fills and writes in flight after their credits, or
when those sizes add up to more than 24. It may run out of super-tags when fewer are free than S, if not
present, and the fills and writes in flight of other super-blocks that are
not present need, one for each such super-block. A fill or write in flight of
another super-block in any other stage counts as no free super-tag. TA
registers these terms and RD makes the guess, because the tag row arrives late
in TA: TA forms the sum of the sizes in flight from registers, the credits of
the first and last stages from the tag row, and compares the line ends of the
tag row with each segment up to 24; RD takes the credits off the sum and picks
the segment that applies.

Posted LRU updates
~~~~~~~~~~~~~~~~~~

A read hit makes super-tag i the most recently used one of its row, and so
does the final pass of a fill or write whose line super-tag i takes, in the
tag row that it writes. Invalidates and eviction passes leave the order alone.

For read hits, each bank has a one-entry posted buffer that holds the row
number and the new word of tag macro 4, which holds the LRU bits. A later hit
to the same row merges into it; a hit to another row while the buffer is full
is dropped. The buffer is written on a cycle in which its bank's port is
free, and it is discarded when a row write to its row issues. A hit posts no
update when a row write to its row has issued at or before the hit's RD edge
and is not yet written, and a discard takes priority over a post in the same
cycle. The LRU order may therefore lag under load; it only chooses victims,
and never changes data or hit results of lines that are present.

Evictions
~~~~~~~~~

A fill or write of a line that is absent needs a line slot. If its super-block
is present, the slot is in that super-tag (the target). If not, the target is
the lowest free super-tag. When no super-tag is free, or when the row lacks
space for the new size, A1 evicts the least recently used super-tag other than
the target, one super-tag a pass. After each pass the request goes through A1
again on the row that A2 left, until the line fits. When the super-block is
present this takes at most three passes; when it is new, at most four, and
the last pass leaves the row empty for the new super-tag.

Each valid dirty line of an evicted super-tag, and the line of an invalidate
when it is dirty, is read out of the row that A1 holds through the aligner,
the ECC decoder and the decompressor, and sent on the victim channel with its
address. Clean lines are dropped. While a row write carries victims, the row
write side (C1 to A2) holds, new requests wait at RQ, and requests that
already issued finish. The response of every request leaves at its fixed slot,
so responses stay in request order. The responses of fills, writes and
invalidates carry ``rsp_hit`` high, which only acknowledges them.

ECC errors
~~~~~~~~~~

A single-bit error in a line's own segments is corrected and counted. An
uncorrectable error in a read returns a miss, is counted and invalidates the
line through an internal invalidate; for a dirty line it also sets a sticky
status bit, and the line is not sent to the victim channel. An uncorrectable
error in a victim line drops it, is counted and sets the same bit. Corrected
data is never written back.

The internal invalidates wait in a four-entry queue ahead of new requests, and
each uncorrectable read issues exactly one. An entry is marked issued when its
invalidate issues and leaves the queue when that invalidate writes its row.
The head of the queue is a register, worked out at every edge both for an edge
that issues the current head and for one that does not, so that the late
issue decision only selects between the two.

Backpressure
~~~~~~~~~~~~

The pipeline never stalls on a ready pin. The response and victim outputs
each have a two-entry buffer whose output register holds through its clock
gate, enabled from the ready pin (load when empty or accepted). The request
buffer's entries are clocked from registers alone: the entry that the write
pointer names loads the pins at every edge with ``req_ready`` high, and
``req_valid`` only marks it full. The pipeline
stalls one cycle after a buffer's registered occupancy reaches the level that
leaves room only for what is already in flight. A blocked victim channel stops
new requests only while a row write still has victims to read out of its A1
row. Once the last victim of a row write is in the victim buffer, requests go
on, and only a request to the row of a victim that is still waiting is held.
The victim readout shares stages AL to D3 with reads, which stall while the
response buffer is full, so a victim can also wait for the response channel.

Resets
------

Each reset is synchronized in its own domain by three flip-flops, for
assertion as well as release. The logic of the domain takes a synchronous reset
from the third flip-flop. ``req_ready`` and the AXI ready outputs are cleared
from the second flip-flop, one cycle before the logic behind them, so no port
accepts a transfer while the logic behind it is in reset. The first flip-flop
feeds only the second, so a metastable first stage has a whole cycle to
settle. The synchronized reset is also
ORed into the enable of every stage clock gate, the output buffers' gates
included, so a stalled response or victim is cleared even with its ready pin
low. The response hit flag ``rsp_hit`` is cleared by reset and stays low while
the response output register is empty, so it is never unknown.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - pipeline, buffers, counters, tag store (by a walk after release)
     - AXI registers
   * - ``axi_rst_n`` alone
     - AXI slave state, control register, sticky bit
     - core pipeline, tag and data stores, counters
   * - both
     - everything above
     - data macros' content (unreachable once the tags are cleared)

After ``rst_n`` is released, the tag store is cleared by a walk of the 256
macro addresses in both banks, and ``req_ready`` stays low until the walk has
ended. A core reset empties the cache: dirty lines are lost and the slice must
write them back before it resets the sub-bank. Requests and responses in flight
are dropped. An AXI reset returns the control bits to their reset values, and
the core uses them from the next request that issues. The core's second
synchronizer flip-flop is registered into the AXI domain, and the AXI ready
outputs stay low while either domain is in reset, because AXI reads of the
counters reach core logic.

Each reset must be asserted for at least ten cycles of its own clock. That
covers the three synchronizer stages, the output buffers and every handshake
that the reset clears.

Clocks, scan and gating
-----------------------

Every register of the core pipeline stands behind a stage clock gate, the
``clock_gate`` wrapper over the kit's integrated clock gate with its test
enable tied to ``scan_en``. Registers take a synchronous reset, because the
kit's scan flip-flops have none asynchronous. Every flip-flop but those of the
reset synchronizers is scanned; the AXI domain has its own chain. The AXI clock
tree is balanced to the mean insertion delay of the core tree at the registers
that exchange data with it. SRAM clock pins are hung on the register tree.

The kit's flip-flops have only an inverted output, so the wide row and line
registers hold the complement of their value and drive their loads straight
from the flip-flop. The selects in front of them produce the complement at no
cost. A scan dump or a netlist probe shows the complement in these registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers held as the complement
   * - Data store
     - row and write registers of every data and check column
   * - Allocator
     - AL and A1 data rows
   * - Decompressor
     - output line of D3
   * - Response and victim buffers
     - output data registers

Power
-----

Two choices trade power for timing. The macros of a bank read whenever the
registered port guess is on, also in cycles in which no stage takes the row,
and the compressor's C1 data registers are clocked at every advance. Both keep
the late issue decision away from early gate and enable pins, at the cost of
more SRAM read power and clock power than exact enables would take.

Floorplan
---------

The block is a 3:1 rectangle, long side east-west, sized for 56% utilization
at the first synthesis. A central region about 100 um wide holds the request
and response registers (south), the victim registers (north), the compressor,
tag lookup, pipeline control, aligner, ECC and decompressor. Bank 0 forms a
tier of macros along the north edge and bank 1 one along the south edge, each
split into a west half (segments 0 to 15) and an east half (segments 16 to
31). Column k of bank 0 stands above column k of bank 1, and the spine
between the tiers holds each column's bank select and row read and write
registers. Check and tag macros stand next to the central region. Macros are
mirrored in pairs so that their pin edges face a shared channel. The AXI
register file and counters sit at the west end of the spine, beside their
pins.

Signals are routed on M1 to M7, and M8 and M9 carry power. The row buses run
on M6 over the tiers and on M4 in the spine; the bus plan lists each bus.

Power grid
----------

Each rail has M1 and M2 rails along the rows, M5 straps every 5.4 um and M6
straps every 10.8 um, M7 straps 0.544 um wide every 10.8 um, and a mesh of
2 um straps every 10 um on M8 (east-west) and M9 (north-south). Over each
macro, M5 straps every 4.32 um tie the macro's M4 supply pins to the M6
straps. The block's supply pins are its M9 straps, on which the chip drops its
bumps: for the drop analysis each rail is fed on a 50 um lattice centred on
the block, the ground lattice offset by half a pitch in both directions, each
bump at the crossing of its rail's M9 and M8 straps nearest to it. The
analysis counts every macro at its active power (4.5 mW for a 256x128 macro,
2.5 mW for a 256x64), since a sustained fill stream reads one bank while it
writes the other; with the cells' own power that is about 0.40 W, 2.7 W/mm2
over the core. Static drop is at most 3% of the supply on each rail.
