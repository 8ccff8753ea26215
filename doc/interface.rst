Interface of the LLC data sub-bank
==================================

The sub-bank takes line requests from the slice pipeline on its south edge,
answers each on the response channel in request order, sends dirty lines that
leave it on the victim channel at the north edge, and has an AXI4-Lite slave
on the west edge for control and counters. Every output comes straight from a
register. This page gives what you need to drive and check the block at its
pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - request offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - request taken when both are high at a rising edge
   * - ``req_opcode``
     - in
     - 2
     - ``clk``
     - 0 read, 1 fill, 2 write, 3 invalidate
   * - ``req_addr``
     - in
     - 46
     - ``clk``
     - byte address of the line; bits 5:0 are ignored
   * - ``req_id``
     - in
     - 12
     - ``clk``
     - returned with the response
   * - ``req_data``
     - in
     - 512
     - ``clk``
     - line for fill and write; word i in bits 32i+31:32i
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - response offered
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - response taken when both are high at a rising edge
   * - ``rsp_data``
     - out
     - 512
     - ``clk``
     - the line for a read hit, else zero
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - read: the line was present; other opcodes: always 1
   * - ``rsp_id``
     - out
     - 12
     - ``clk``
     - ``req_id`` of the request
   * - ``vic_valid``
     - out
     - 1
     - ``clk``
     - dirty line offered
   * - ``vic_ready``
     - in
     - 1
     - ``clk``
     - line taken when both are high at a rising edge
   * - ``vic_data``
     - out
     - 512
     - ``clk``
     - the line
   * - ``vic_addr``
     - out
     - 46
     - ``clk``
     - its byte address, bits 5:0 zero
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 1418 ps, rising with every second rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; tie low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs; low until scan is inserted

Handshakes
----------

A transfer happens at a rising edge at which valid and ready are both high. A
valid, once raised, stays high with its payload stable until the transfer.
The block never waits for ``rsp_ready`` or ``vic_ready`` before it raises
valid, and the slice may hold either ready low until it sees valid. The slice
must accept victims and responses independently: it must be able to take a
victim while responses wait, and a response while victims wait. A slice that
makes either acceptance wait for the other channel can deadlock the
sub-bank.

Requests
--------

.. list-table::
   :header-rows: 1

   * - Opcode
     - Effect
     - Response
   * - 0 read
     - none on the data; a hit makes the super-block the most recently used
       one of its row
     - ``rsp_hit`` and the line if present, else ``rsp_hit`` low and zero data
   * - 1 fill
     - stores the line; a new line is clean, a present line keeps its dirty
       state; the super-block becomes the most recently used one of its row
     - ``rsp_hit`` high
   * - 2 write
     - stores the line as dirty; the super-block becomes the most recently
       used one of its row
     - ``rsp_hit`` high
   * - 3 invalidate
     - removes the line; a dirty line is sent on the victim channel
     - ``rsp_hit`` high

A fill or write may evict other super-blocks of its row, chosen least
recently used first; each of their dirty lines is sent on the victim channel,
and clean lines leave silently. Each response carries the ``req_id`` of its
request, and responses come in request order, one for each request. A read
answers in ten cycles when it waits at RQ for none of the reasons listed
under Where requests meet and ``rsp_ready`` stays high: a request taken at
edge E is then answered by a response that the slice takes at edge E+10.
The sub-bank takes one read per cycle and one fill or write every two cycles,
also when the fills and writes follow one another into one row, while none of
them waits for a reason listed under Where requests meet.

A line that is present but has an uncorrectable ECC error reads as a miss and
is removed. If it was dirty its data is lost, the sticky bit
``STATUS.DIRTY_LOST`` is set and nothing is sent on the victim channel.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to the same line
     - taken in request order: a read after a fill or write returns the new
       data, a read after an invalidate misses
   * - Requests to the same row, other lines
     - each sees the row as all earlier requests left it; a read waits until
       an earlier row write to its row is done
   * - Requests to the same bank, other rows
     - no effect on results; a request may wait one cycle for a booked write
   * - Fill or write meeting a read in flight
     - the read returns the data from before the fill if it was taken before
       it, and after it if taken after it
   * - Invalidate after a fill of the same line
     - the line is absent afterwards
   * - Fill after an invalidate of the same line
     - the line is present with the fill's data
   * - Eviction and a request behind it
     - the request sees the row after the eviction; a dirty victim reaches
       the victim channel before any later request to its row is answered
   * - Read of a line whose victim is waiting at a blocked victim channel
     - the read waits until the victim is taken, then misses
   * - Victim and response channels
     - their order between the two channels is free; a victim may wait for
       room in the response buffer while the read stages it shares are
       stalled
   * - Core reset during traffic
     - requests and responses in flight are dropped, the cache is empty
       afterwards, and no victim is sent for lines that were dirty
   * - AXI access during a core reset
     - the AXI ready outputs are low until the core's reset has ended
   * - AXI reset during traffic
     - requests, responses and stored lines are kept; control bits return
       to their reset values from the next request

A request waits at RQ, the head of the request buffer, while any of the
reasons below holds.

.. list-table::
   :header-rows: 1

   * - Requests that wait
     - Reason
     - Wait
   * - every request
     - the response buffer is full (``rsp_ready`` low) with a response
       about to enter it
     - until the buffer has room
   * - every new request
     - an internal invalidate after an uncorrectable read is queued
     - until the invalidate issues
   * - every request
     - a row write that carries victims or takes further eviction passes
     - until its last pass
   * - every request
     - a row write that may send a victim, judged from the tag row read at
       TA and the row writes of its row in flight when it issued: an
       invalidate of a dirty line or of a line that a write in flight
       writes, and a fill or write that may meet a dirty line of another
       super-block (in the tag row, or from a write in flight) and may
       evict, because its row may run out of super-tags (fewer are free
       than its own super-block, if new, and the fills and writes in flight
       of other super-blocks that are not in the row need, one for each such
       super-block, and one that is neither the first nor the last fill or
       write in flight counts as none free) or of segments (a line's last
       segment is at or beyond segment 24 less the line sizes of the fills
       and writes in flight, of which the first and the last add only
       their new size less the present size, or none, when the row holds
       their line)
     - the row write's RD and AL cycles
   * - every request to the bank
     - a booked row write of its bank
     - one cycle
   * - every request to the row
     - a dirty line of its row waits to be taken on the victim channel
     - until the cycle after the slice takes it
   * - read
     - a row write to its row is in flight
     - until the row is written
   * - fill, write or invalidate
     - a row write issued in the cycle before, or one still waiting to
       enter A1
     - one cycle, or until it enters A1
   * - fill, write or invalidate
     - a read of its row at TA, or a read hit of its row between RD and EC
     - until the read has passed EC

Resets
------

Both resets are active low and asynchronous at the pins. Hold each low for at
least ten cycles of its own clock, with the clock running. ``req_ready`` goes
low at the second ``clk`` edge after ``rst_n`` is sampled low and stays low
after release while the tag store is cleared. It rises at the 259th ``clk``
edge after the edge that samples ``rst_n`` high: three synchronizer stages,
then a walk of 256 cycles. A request in the first cycle that ``req_ready`` is
high is served normally. The AXI ready outputs go low by the second
``axi_clk`` edge after either reset is sampled low, and come back at the
third ``axi_clk`` edge after the one that samples ``axi_rst_n`` high, or the
second ``axi_clk`` edge after the ``clk`` edge that samples ``rst_n`` high,
whichever is later.
Every control output has a known value from the end of a reset of the minimum
length: ``rsp_valid``, ``rsp_hit`` and ``vic_valid`` are low (``rsp_hit`` is
low whenever ``rsp_valid`` is), and the AXI
valid outputs are low with their response codes at OKAY. Data, address and
identifier outputs are undefined while their valid is low.

Registers
---------

The AXI4-Lite slave has 32-bit registers at word addresses; ``awaddr`` and
``araddr`` bits 1:0 are ignored and ``wstrb`` selects the bytes written.
Addresses that are not listed read as zero and answer with SLVERR (2); all
others answer OKAY (0). A write to a read-only register is ignored and
answers OKAY. Counters count up, saturate at their top value, and are cleared
by a core reset. A write to a counter clears it, whatever its value and
``wstrb``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x53420110
     - bits 31:16 0x5342, bits 15:8 version 1, bits 7:0 ``WORDS_PER_CYCLE``
   * - 0x004
     - CTRL
     - RW
     - 0x00000003
     - bit 0 COMPRESS_EN: lines are compressed, and every line stored while
       it is off, present or not, is stored raw; bit 1 COUNT_EN: event
       counters count; bits 31:2 read as zero
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - bit 0 DIRTY_LOST (write 1 to clear); bit 1 INIT_BUSY, the tag store
       is being cleared (read only)
   * - 0x010
     - CORRECTED
     - RO, clear
     - 0
     - single-bit errors corrected in lines read or evicted
   * - 0x014
     - UNCORRECTABLE
     - RO, clear
     - 0
     - lines with an uncorrectable error
   * - 0x018
     - READ_HITS
     - RO, clear
     - 0
     - read hits
   * - 0x01C
     - READ_MISSES
     - RO, clear
     - 0
     - read misses, those from errors included
   * - 0x020
     - LINES_STORED
     - RO, clear
     - 0
     - fills and writes
   * - 0x024
     - EVICTIONS
     - RO, clear
     - 0
     - super-tags evicted
   * - 0x028
     - VICTIMS
     - RO, clear
     - 0
     - lines sent on the victim channel
   * - 0x02C
     - OCCUPANCY
     - RO
     - 0
     - bits 15:0 segments in use, bits 31:16 valid lines, over all rows

CORRECTED counts each segment corrected. The occupancy register follows
every row write and is cleared only by a core reset. COUNT_EN stops the
event counters but not OCCUPANCY.

The counters and OCCUPANCY lag the events by registered stages, so a read
during traffic may leave out events of requests in flight. A fill or write
that evicts is counted pass by pass as its row write goes on. Its row write
ends only once its victims have left the row, so its last pass reaches the
counters up to five cycles after its response has been taken, or, when it
sends victims, by the cycle in which its last victim is taken, whichever is
later. A victim reaches VICTIMS three cycles after it has been taken. A
register read whose address is taken six or more ``clk`` cycles after the
last response and the last victim have been taken returns exact counters and
OCCUPANCY.
