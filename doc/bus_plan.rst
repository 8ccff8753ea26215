Bus plan
========

This plan lists every bus of ``llc_subbank`` that runs farther than a quarter
of the outline's width, with the layers it is planned on, the registers that
stand on it (its stations) and how often it is repeated. Use it when you change
the floorplan, set layer limits for the router, or read the timing of a stage
that crosses the block. The last section gives each bus stage's timing on the
routed, extracted layout.

Where the numbers come from
---------------------------

Positions and lengths come from ``make floorplan`` on the netlist that
synthesis made from the RTL with 111,271 cells and 72,830 um2 of cells and
macros. That run gave a core of 629.9 by 209.8 um, so a quarter of the width
is 157 um. The table below gives the places that the buses run between.

.. list-table::
   :header-rows: 1

   * - Place
     - x (um)
     - y (um)
   * - South tier, bank 1
     - 1.1 to 631.0
     - 1.1 to 85.1
   * - Spine
     - 1.1 to 631.0
     - 85.1 to 126.8
   * - North tier, bank 0
     - 1.1 to 631.0
     - 126.8 to 210.9
   * - Central region
     - 266.0 to 366.0
     - 1.1 to 210.9
   * - AXI end of the spine
     - 1.1 to 61.1
     - 86.1 to 100.1

Placement puts each data and check column's row register in the spine below
the column. The column write registers gather beside the central region, where
timing placement left them: holding them under their columns by placement
regions cost 80 to 110 ps on the allocator's splice, which then crossed the
block in its own cycle. The finished row therefore crosses to the macros
between the write registers and the macros' write data pins. The columns stand
at these places, in both tiers alike.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Pins face
     - Row bits
   * - data 0 to 7
     - 1.1 to 212.7, 16.7 um each
     - east, west, alternating
     - segments 0 to 15, 128 bits a column
   * - check 0
     - 212.8 to 229.5
     - east
     - check bytes of segments 0 to 15
   * - tags 0 and 1
     - 248.9 to 265.7
     - west
     - tag row bits 0 to 127
   * - tag 4
     - 366.1 to 382.8
     - west
     - tag row bits 256 to 319
   * - tags 2 and 3
     - 382.8 to 399.5
     - east
     - tag row bits 128 to 255
   * - check 1
     - 415.6 to 432.3
     - west
     - check bytes of segments 16 to 31
   * - data 8 to 15
     - 432.3 to 630.4, 16.7 um each
     - east, west, alternating
     - segments 16 to 31, 128 bits a column

Buses
-----

Lengths run from the farthest column or pin to the edge of the central region.
A station is a register that the bus passes through, and the clock cycle between
two stations has to cover the wire.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Length
     - Layers
     - Stations
     - Repeaters
   * - Set index to the macros of bank 0 and bank 1
     - 10 a bank (8 address bits, enable, write)
     - 265 um each way from the central region
     - M4 along the spine, M5 into each channel
     - issue register in the central region, then the 46 macros at TA
     - trunk every 70 um, a branch at each pin channel
   * - Bank select and load enables of the column registers
     - 3 (bank, row load, write load)
     - 265 um each way
     - M4 along the spine
     - pipeline control in the central region, then the row and write
       registers of 18 columns
     - trunk every 70 um, one buffer tree a column for the 128 selects
   * - Read row, west half
     - 1,152 (data columns 0 to 7 and check 0)
     - 257 um, from data column 0
     - M6 over the north tier, M7 up from the spine
     - column row registers in the spine, then the aligner's output register
     - every 100 um
   * - Read row, east half
     - 1,152 (check 1 and data columns 8 to 15)
     - 256 um, from data column 15
     - M6 over the north tier, M7 up from the spine
     - column row registers in the spine, then the aligner's output register
     - every 100 um
   * - Finished row, west half
     - 1,152
     - 257 um, to data column 0
     - M6 over the south tier, M5 down the pin channels
     - allocator's A2 register in the central region, the column write
       registers beside it, then the macros' write data pins
     - every 100 um
   * - Finished row, east half
     - 1,152
     - 256 um, to data column 15
     - M6 over the south tier, M5 down the pin channels
     - allocator's A2 register in the central region, the column write
       registers beside it, then the macros' write data pins
     - every 100 um
   * - Events to the counters and control bits back
     - about 20 each way
     - 205 um, from the central region to the AXI end
     - M4 along the spine
     - pipeline registers in the central region, then the counters at the
       AXI end
     - every 70 um
   * - Line to the response registers
     - 512 with the id and hit bits
     - 105 um, from the middle of the central region to the south edge
     - M5 and M7 down the central region
     - D3 line register, the ST station, then the response registers at the
       south pins
     - none planned
   * - Victim line
     - 512 and a 46-bit address
     - 105 um, to the north edge
     - M5 and M7 up the central region
     - D3 line register, then the victim registers at the north pins
     - none planned

The line to the response registers and the victim line stay under the quarter
width but are listed because they are the widest buses that leave the central
region's middle. The request line from the south pins to the compressor and the
tag rows, whose macros stand next to the central region, are shorter still.

Tracks
------

Each half of the block carries 2,304 row wires east and west at the edge of the
central region, 1,152 of the read row and 1,152 of the finished row. The count
falls by 128 at each column outwards. A tier is 84 um high, which gives M6 about
1,310 tracks at its 0.064 um pitch, and the supply grid's M6 straps, 10.8 um
apart over the SRAMs as elsewhere, take about 100 of them. The read row therefore runs over the north tier
and the finished row over the south tier, at about 90% of the M6 tracks next to
the central region. M4 in the spine, about 870 tracks over its 41.7 um, is kept
for the set index, the select and load enables, the counters' events and the
wiring inside each column. If global routing overflows next to the central
region, the check columns' rows move to M4 in the spine first.

Repeater spacing
----------------

The platform's wire values give M4 20 ohm and 0.19 fF a micron and M6 12 ohm
and 0.18 fF a micron. A span of 70 um on M4 or 100 um on M6 then costs about
10 ps of wire delay on top of its buffer, and an unrepeated 250 um would cost
about 120 ps on M4 and 65 ps on M6. The spacing in the table is that span.
Placement sizes and inserts the repeaters itself from these values, and the plan is
what the routed timing is held against.

Stage timing after routing
--------------------------

``make bus-timing`` loads the routed database after the timing ECO, extracts
its wires and times each bus stage at the slow corner with propagated clocks,
scan enable held low, at the Liberty tables' delays. It writes the worst
slack of each stage and its path to ``build/route/reports/bus_timing.txt``,
with the full path reports beside it, and stops if a group of registers or a
stage's paths cannot be found. The figures below are from run rtl-22, the
routed layout of commit 4ef56a3 after its timing ECO and last repair. The
SRAMs have a typical-corner view only, which the constraints derate by 10%,
so the slack of stages that start or end at an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - set index to the SRAMs
     - 368
     - +2.3
     - the tag store's clearing walk to tag SRAM 4 of bank 1
   * - column loads and selects
     - 88
     - +7.3
     - response stage write copy to data column 11's read gate
   * - read row, west half, to the aligner
     - 580
     - +0.7
     - data column 7 to the aligner's output register
   * - read row, east half, to the aligner
     - 593
     - +1.0
     - data column 10 to the aligner's output register
   * - read row, west half, to the allocator
     - 1,191
     - +103.9
     - data column 5 to the AL row register
   * - read row, east half, to the allocator
     - 1,189
     - +63.2
     - data column 9 to the AL row register
   * - finished row, west half
     - 1,396
     - +30.8
     - A1 row register to check column 0's write register
   * - finished row, east half
     - 1,413
     - +35.2
     - A1 row register to data column 9's write register
   * - write registers, west half, to the SRAMs
     - 2,304
     - +56.8
     - data column 2's write register to its SRAM in bank 0
   * - write registers, east half, to the SRAMs
     - 2,304
     - +18.5
     - data column 14's write register to its SRAM in bank 1
   * - events to the counters
     - 523
     - +49.6
     - line count event to the occupancy counter
   * - line to the response registers
     - 542
     - +142.8
     - D3 line register to the response station
   * - victim line
     - 652
     - +124.5
     - D3 line register to a victim output register's scan input

Every stage meets its cycle in the router's extraction. The read rows to the
aligner keep the least slack, 0.7 and 1.0 ps, then the set index, 2.3 ps.
Sign-off's extraction reads two read row paths to the aligner 1.2 and 0.5 ps
short on rtl-22 (run signoff-22), after the last repair has timed that
extraction; on rtl-17, before it, sign-off read them up to 19.4 ps short
(signoff-20). On rtl-26 every setup end meets in sign-off's reading
(signoff-27 and the whole run signoff-30), the SRAM paths as estimates on
the same view; the stage figures above were not taken again on that layout. On
run eco-4 the finished row's west half kept the least, 2.7 ps.
On run route-5, before setup repair worked to a margin, the read
row to the aligner missed by 86.1 ps, with 456 ps of its 311 um path in
repeaters and wire, and the west half's write registers reached their SRAMs
44.5 ps late. A station on the read row, which the plan allows, is the fix if
a later change takes its slack away.
