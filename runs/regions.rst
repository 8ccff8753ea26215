Placement regions and the synthesis goal
========================================

Runs place-2 to place-5 decided how the floorplan holds registers and how
synthesis builds paths. Each compares the same netlist with one setting
changed, except where the table says otherwise.

Synthesis goal
--------------

The balanced synthesis relaxed the whole clock for a few far misses and left
ripple chains, such as 32-bit counter carries built from 28 OR gates in a row.
Building every path for speed took the same netlist and placement from -376 ps
to -273 ps, with the same cell area.

Register regions
----------------

The floorplan first held each column's row and write registers in the spine
under their column, and the port registers next to their pins, by placement
regions. A fault in the scan swap had dropped every flip-flop from its region
in the earlier runs. Once it was fixed, the regions were measured on one
netlist of about 111,000 cells.

.. list-table::
   :header-rows: 1

   * - Regions
     - WNS (ps)
     - TNS (ns)
   * - columns and ports
     - -148
     - -48
   * - ports only
     - -67
     - -4.4
   * - none (AXI end of the spine only)
     - -35.0
     - -1.4

With the column regions, the allocator's splice result crosses about 250 um
in its own cycle to reach the write registers. Without them, timing-driven
placement still puts the row registers under their columns, and gathers the
write registers beside the central region, so that wire moves into the write
cycle to the macros, whose setup meets. The column and port regions are off
by a setting in the flow, and the AXI region stays. A central-region fence
was also tried: global placement took 1,507 s instead of 45 s and detailed
placement failed on clock gates in the AXI region, so it was dropped.

Higher placement effort gave -75 ps against -49 ps on the next netlist, so
the effort stays normal.

Run place-5 used the RTL after the third round of core timing changes: 116,353
cells and -48.9 ps, -3.4 ns. Its worst path ran from the ECC decoder output
into the decompressor's D1 offsets.
