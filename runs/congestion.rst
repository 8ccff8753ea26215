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
