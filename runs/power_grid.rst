Power grid for the macros' active power
=======================================

Sign-off read a static drop of 13.98% on VDD (97.8 mV at
``u_tag_store.u_bank0_tag4.u_macro``) and 14.67% on VSS (103 mV near the
north edge) on eco-3 (run signoff-8), against 3%. This record gives the cause,
the grid trials and the grid that the flow now builds (commit 09bd011).

Cause
-----

The analysis counts every macro at its active power (4.5 mW for a 256x128,
2.5 mW for a 256x64, on top of what Liberty gives), so the 46 macros draw
0.317 W of the block's 0.402 W: 2.7 W/mm2 over the 673 x 224 um core, and
more over the tiers. signoff-8's voltage map (``ir/VDD.voltage.csv``, read in
bins of 50 x 25 um) showed an average drop of 48.7 mV and 45 to 98 mV in
every bin, the worst along the north edge and over the central tiers: the
drop was spread over the whole mesh, not one weak spot. The grid of eco-3 had
1.6 um M8 and M9 straps every 40 um and 0.544 um M7 straps every 40 um, so
the current from each feed point spread through thin metal over 20 um or
more on four layers before it reached the M6 straps every 10.8 um.

A second cause lay in the feed points. The drop analysis feeds a net only at
the grid's nodes inside a feed point's box, and the nodes on M9 stand where
vias meet it, at the crossings with M8. eco-3's points stood every 50 um
along each M9 strap, between crossings, and the trials below show how much
that costs.

Trials
------

Each trial rebuilt the grid on the eco-3 database with the flow's
``power.tcl`` and the settings shown, and solved one net with OpenROAD's
drop analysis, with signoff-8's instance powers and layer resistances and
feed points of its own. The trials ran in a scratch folder, outside the
repository, and are not part of ``make``; the figure of record is
sign-off's on the layout that the flow builds. Widths and pitches are per
net; the lattice is 50 um for each rail.

.. list-table::
   :header-rows: 1

   * - Trial
     - M5
     - M7
     - M8 and M9
     - Feed points
     - Average (mV)
     - Worst (mV)
   * - 1
     - 0.12 um every 10.8
     - 0.544 every 10.8
     - 2.0 every 10
     - lattice from (25, 26): 56, each box reaching an M8 crossing
     - 4.75
     - 21.9
   * - 2
     - 0.12 every 10.8
     - 0.544 every 10.8
     - 1.8 every 10
     - as trial 1, boxes clear of the crossings
     - 13.6
     - 33.0
   * - 3
     - 0.12 every 10.8
     - 0.544 every 10.8
     - 2.0 every 10
     - centred lattice: 70, between crossings
     - 16.2
     - 32.4
   * - 4
     - 0.12 every 10.8
     - 0.544 every 10.8
     - 1.8 every 10
     - centred lattice, between crossings
     - 13.4
     - 30.0
   * - 5
     - 0.12 every 5.4
     - 0.544 every 10.8
     - 1.8 every 10
     - centred lattice, between crossings
     - 12.6
     - 23.3
   * - 6
     - 0.216 every 10.8, M6 0.544
     - 0.544 every 10.8
     - 1.8 every 10
     - centred lattice, between crossings
     - 12.4
     - 25.2
   * - 7
     - 0.12 every 10.8
     - 0.544 every 10.8
     - 2.0 every 10
     - centred lattice, each point at its rail's nearest crossing
     - 5.86
     - 20.6
   * - 8
     - 0.12 every 5.4
     - 0.544 every 10.8
     - 2.0 every 10
     - as trial 7
     - 5.06
     - 13.5
   * - 8, VSS
     - 0.12 every 5.4
     - 0.544 every 10.8
     - 2.0 every 10
     - ground lattice offset by (25, 25) um, at crossings: 52
     - 6.52
     - 17.6

Trials 1 to 4 differ only in where the feed boxes fall: with every box
clear of a crossing the average drop nearly triples, the sign that most
points fed nothing. Trials 7 and 8 place each point on a crossing. The worst
spots of trials 1 and 7 lay in the rows at the ends of the macro channels,
by the die's north and south edges, where the rails ran 10 um to the
nearest M5 strap; M5 straps every 5.4 um (trial 8) took the worst from
20.6 to 13.5 mV. A trial of the old grid with the old feed points was
stopped before it solved.

Grid of the flow
----------------

Commit 09bd011 builds trial 8's grid: M1 and M2 rails, M5 straps 0.12 um
every 5.4 um, M6 straps 0.288 um every 10.8 um, M7 straps 0.544 um every
10.8 um, and 2 um M8 and M9 straps every 10 um, the widest that the rules
allow on those layers. The M5 straps over the macros stay every 4.32 um.
``scripts/power_sources.py`` places the feed points: a 50 um lattice for
each rail centred on the block, the ground lattice offset by half a pitch in
both directions, each bump at the nearest crossing of its rail's M9 and M8
straps (70 points on VDD, 52 on VSS).

The denser straps cost routing tracks: global routing of run grid-1 left 148
tracks of overflow on 145 gcell edges before detailed routing (route-7: 72 on
70), and detailed routing left no violation.

Sign-off's drop analysis read the VDD rail of run eco-4, which carries this
grid, at 2.29%: 16.0 mV at worst and 5.15 mV on average (run signoff-15),
against 13.98% on eco-3, and VSS at 2.52%: 17.6 mV at worst and 6.61 mV on
average. The ir check passes on both rails; the run failed only because the
pending list of its commit still held the ir row.
