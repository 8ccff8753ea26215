First global routes
===================

Run route-1 routed the clock trees of run cts-6 (placement of run place-6,
116,577 synthesized cells) with global routing on M2 to M7, clocks on M4 to
M7 and a quarter of every layer's tracks kept for detailed routing. It ended
with 294,528 tracks of overflow on 194,618 gcell edges, and 30% of the die
asked for more than detailed routing can fill, up to 204% near (253, 203) um.
The router named the cause: 8,865 nets cross the edges of the central region
and its check and tag macro columns (x from 230 to 417 um), against 6,999
tracks. Detailed routing started with 1,139,791 violations and stood at
516,742 after five passes, with no trend to close, and was stopped.

Demand against capacity
-----------------------

A rectangular wire-density estimate of the placed nets (each net's bounding
box, wire spread evenly over it) against the tracks of each 5 um square
(M2 at half for rails and pins, M4 and M6 across, M3, M5 and M7 along; M5 to
M7 only over the macros; a quarter kept in hand) shows two kinds of hot spot:

* the central region, where 113,000 of the 170,000 placed cells sit on
  40,000 um2; across-wire demand reaches 5.4 times the tracks and along-wire
  demand 3.4 times, worst in its north half between the victim pins and the
  spine;
* the pin channels between mirrored macro pairs, where the two macros' 540 or
  so data and address pins run along the channel to the spine, at 1.5 to 2
  times the tracks.

The cut through the die at the central region's west edge is crossed by
about 3,000 net boxes, and each cut across the full width by up to 9,800.

What was tried on the same netlist
----------------------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS (ps)
     - Overflow (tracks)
     - Die over capacity
   * - placement as in place-6 (density 0.60)
     - -44
     - 301,788
     - 28%
   * - routability-driven timing placement
     - -44
     - 301,788
     - 28%
   * - density 0.45
     - -129
     - 388,506
     - 36%
   * - density 0.40, routability-driven on global routes
     - -123
     - 476,268
     - 36%

The placements were global-routed after placement, without clock trees. The
routability mode left the placement exactly as it was, and a lower density spread the
central logic, lengthened its wires and crowded more of the die. The cause
is the amount of wire in the central logic, not its packing.

The allocator's smaller netlist
-------------------------------

The allocator that keeps one row copy and rotates its splice (105,472
synthesized cells in that run) took the overflow of the same floorplan and
settings from 301,788 to 60,820 tracks, and 10% of the die over capacity.
Keeping a tenth rather than a quarter of the tracks on M5 to M7, which carry
no cell pins and run over the macros, took it to 19,222.

The 56% outline on the final netlist
------------------------------------

Run outline-56 repeated floorplan, placement, clock trees and global routing
of the netlist that the RTL freeze figures count (101,034 synthesized cells)
with the core sized for 56% at 3:1, in a scratch copy of commit 8d81166 with
four threads. Only the outline changed: 770 rows of 11,538 sites, a core of
623.052 x 207.900 um, pin channels of 18.63 um in the west half and
15.28 um in the east half (23.65 and 20.30 um in the flow's core).

.. list-table::
   :header-rows: 1

   * - Step
     - 48%, the flow's core (same commit, eight threads)
     - 56% (outline-56)
   * - Detailed placement
     - +42.8 ps, 51% utilization
     - +57.7 ps, 59% utilization
   * - Clock trees
     - -80.0 ps, TNS -0.28 ns
     - -93.8 ps, TNS -4.99 ns
   * - Global routing overflow
     - 421 tracks, 13.8% of the die over capacity, up to 129%
     - 48,540 tracks, 24.0% of the die over capacity, up to 151% near
       (261.1, 93.5) um
   * - After repair on the global routes
     - -81.9 ps, TNS -12.5 ns, 414 tracks left
     - -236.9 ps, TNS -139.2 ns

The overflow sits where it sits at 48%, on the central region's west edge
beside the west tag column, and M6 carries most of it (18,033 tracks). The
run was stopped at global routing. The outline that 56% gives does not route
with the present flow, as route-2 found on an earlier netlist (76,839
tracks), so the flow keeps the core at 48%.
