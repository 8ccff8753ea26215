First passes to GDS
===================

Two passes took the netlist of the smaller allocator through clock trees and
routing. The first kept the 56% starting outline and did not route; the
second sized the core for 48% and reached a routed GDS, on which the whole
sign-off ran.

Pass at 56%: place-9, cts-7, route-2
------------------------------------

``make synth synth-units floorplan place cts groute`` on commit 917c78b
(101,462 synthesized cells, 21,829 registers). Placement met timing
(+1.7 ps), and the clock trees left -43.1 ps with hold met. Global routing
started with 76,839 tracks of overflow, 27% of the die over capacity and up
to 259% near (250, 189) um, beside the central region. Repair on the global
routes ended at -596.6 ps, since the detoured wires are slow. Detailed
routing counted 350,257 violations after its first pass and 522,188 after its
fourth, and was stopped.

Run route-3 repeated floorplan, placement, clock trees and global routing in a
scratch copy of the flow with the core sized for 48% instead of 56%
(673.8 x 224.4 um, three threads). Global routing
overflowed by 1,444 tracks, with no gcell edge short of tracks. The flow has
used 48% since commit ab9e7dc.

Pass at 48%: place-10, cts-8, route-4
-------------------------------------

``make synth-units final`` on commit ab9e7dc, with the detailed routing of
commit ba86c7e, then the repair and final-view stages of commit 8e4989f run
by hand from the detailed routes (the first repair stage had stopped at the
fillers, which lacked the fast-threshold rows' own cells).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 99,378 cells, 21,829 registers, 71,217 um2 of cells and macros
   * - floorplan
     - core 672.9 x 224.1 um, pin channels 23.7 um (west) and 20.4 um (east)
   * - placement
     - WNS +18.4 ps, TNS 0, cell area 76,652 um2 (51%)
   * - clock trees
     - clk latency 304 to 346 ps, tree skew 42 ps, axi_clk 86 to 90 ps
       before 7 delay buffers bring it to 304 ps against clk's 308 ps mean;
       setup -83.7 ps, TNS -10.7 ns, hold -0.04 ps
   * - global routing
     - 1,731 tracks of overflow, no edge short of tracks, 13% of the die over
       capacity up to 143% near (270, 22) um; after repair -123.3 ps, hold
       +1.4 ps
   * - detailed routing
     - signal nets clean after 7 passes; 264 cut spacing markers on V6 and 18
       metal spacing markers on M4, all at the supply grid's M6 to M7 vias
   * - repair on routed wires
     - two rounds: setup -108.0 ps, TNS -9.9 ns, hold 0.00 ps, no slew or
       capacitance limit broken, no antenna rule (the kit has none)
   * - final views
     - DEF, netlist and GDS (465 MB, SRAM cells empty)

The supply markers sit in pairs every 10.8 um along the M7 straps, where two of
the grid's M6 to M7 via arrays come 8 nm apart against the
34 nm that V6 needs. The grid's cut pitch for that connection has to change
in the floorplan, which a third pass would rebuild.

Third pass with the mended grid: place-11, cts-9, route-5
---------------------------------------------------------

``make final`` on commit 59e85c7, the RTL with three-stage reset
synchronizers (commit e162b9b), eight threads. The SRAM supply grid now stops
at M5 and joins the core's M6 straps, and the paired SRAM columns stand one
site apart (commits c8d5de0, 881bae3 and 59e85c7). The router's rule check on
the floorplan, with the unplaced cells taken out, had given 264 V6 cut spacing
and 18 M4 spacing markers before these changes and gave none after. The whole
pass took 27 minutes, against about 80 for the second, since detailed routing
converged in 4.3 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 99,368 cells, 21,831 registers, 71,184 um2 of cells and macros
   * - floorplan
     - core 672.9 x 224.1 um, pin channels 23.60 um (west) and 20.20 um (east)
   * - placement
     - WNS +13.3 ps, TNS 0, cell area 76,609 um2 (51%)
   * - clock trees
     - clk latency 335 to 365 ps, tree skew 30 ps, 81 ps between registers by
       the timer with derates; axi_clk 209 to 216 ps before 4 delay buffers
       bring its mean to 332 ps against clk's 338 ps; setup -101.4 ps, TNS
       -10.2 ns, hold +0.31 ps
   * - global routing
     - 289 tracks of overflow on 271 gcell edges, none short of tracks; after
       repair -151.0 ps, TNS -35.3 ns, hold +0.61 ps
   * - detailed routing
     - no violation left after 7 passes, signal and supply nets alike
   * - repair on routed wires
     - setup -101.7 ps, TNS -22.8 ns, hold +0.23 ps, no antenna rule
   * - final views
     - DEF, netlist and GDS (475 MB, SRAM cells empty)

The router's report_failing_paths on the routed layout puts the clock at
-30 to -40 ps of skew against most failing paths, which is the 5% derate on
about 340 ps of latency past the trees' common part. The rest is logic: 540
to 630 ps of it on the compressor's C2 offsets, the ECC decoder's corrected
count, the decompressor's D1 offsets and the allocator's A1 results, 17 to 21
gates deep. The read row to the aligner is the one wire-bound path, 311 um
with 456 ps in repeaters and wire (the Bus plan, section Stage timing after
routing, gives every bus stage).

Fourth pass with shorter RTL paths and a repair margin: place-14, cts-17, route-6
-------------------------------------------------------------------------------

``make final`` on commit d169eb7, eight threads, with the allocator's A1
results decided for both row sources side by side, the tag lookup's field
select as an AND-OR of the match bits, the ECC decoder's flags counted after
its register, useful skew in the clock trees (commit 9fa6390) and setup repair
to a 100 ps margin (commit 8d0f0e2). The pass took 13 minutes. Repeated on
commit 9ece5df, which changes only records, it gave the same databases stage
by stage, so the make flow reused the routed design.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 100,911 cells, 21,871 registers, 71,360 um2 of cells and macros
   * - placement
     - WNS +45.0 ps, TNS 0, cell area 76,900 um2 (51%)
   * - clock trees
     - clk latency 332 to 366 ps, tree skew 34 ps; axi_clk 205 to 211 ps
       before 4 delay buffers bring its mean to 329 ps against clk's 333 ps;
       setup -58.8 ps, TNS -0.37 ns, hold -0.03 ps
   * - global routing
     - 31 tracks of overflow on 29 gcell edges, none short of tracks; after
       repair -141.2 ps, TNS -11.0 ns, hold +0.19 ps
   * - detailed routing
     - no violation left
   * - repair on routed wires
     - setup -52.8 ps, TNS -0.24 ns, hold +0.36 ps
   * - final views
     - DEF, netlist and GDS (467 MB)

Eleven endpoints miss after routing, all but three at the block's input
ports. The ready pin of the response channel and the valid pin of the request
channel, which arrive 460 ps into the cycle, open clock gates that see the
clock 137 to 165 ps ahead of the mean register arrival, since each gate
drives a subtree of 500 or more registers (-52.8 and -50.0 ps at the response
register's gate and its copy, -30.5 and -25.1 ps at the two request entries).
The request pins' data reach the entry registers through 108 to 128 ps of
hold buffers (-7.5 ps at worst), and three compressor endpoints miss by 2.2
ps or less. Every bus stage of the bus plan meets its cycle.

Attempts on the port gates
--------------------------

Three RTL changes for the gates opened by the port pins were laid out and not
kept, since each made the pass worse.

.. list-table::
   :header-rows: 1

   * - Runs
     - Change
     - Result
   * - place-15
     - response output and request entry registers clocked whenever a
       response or a free entry stands, with the pin selecting load or hold
       at each register
     - placement -42.8 ps, TNS -19.7 ns: the ready pin's buffer tree to 570
       register selects took 245 ps; stopped
   * - place-16, cts-18
     - eight gates for the response line and eight for each request entry's
       line, each for 64 registers
     - placement +20.8 ps, clock trees -192.8 ps with TNS -33.4 ns, 6,407 hold
       buffers; global routing -234.9 ps; stopped in detailed routing
   * - cts-19, cts-20
     - as cts-18 without useful skew (skew limit 30 ps), and with 35 ps of
       useful skew at a 60 ps limit
     - -198.7 and -192.8 ps
   * - place-17, cts-21
     - the response line's gates alone, four threads
     - placement +36.7 ps, clock trees -133.9 ps, TNS -3.9 ns; stopped

With the split gates the tree builder made a different tree (latency 294 to
325 ps) in which the compressor's C1 and C2 registers ended 56 ps apart
against the data, and setup repair judged the target out of reach and took
fewer steps. These runs were made from working trees ahead of commit
9ece5df and their RTL is not committed.

Fifth pass at a 75 ps repair margin: place-19, cts-22, route-7
--------------------------------------------------------------

CI's floorplan check refused the placement of pass 4, where 33.5% of the cells
were SLVT against the 32% bar; repair to a 100 ps margin had swapped them. From
the timing placement of pass 4, detailed placement with repair to 50 ps
(place-18) ended +37.3 ps with 24.4% SLVT, and to 75 ps (place-19) +55.4 ps with
27.3%. ``make final`` on commit de9566e, which sets 75 ps, repeated place-19
and went on to GDS in 17 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - placement
     - WNS +55.4 ps, TNS 0, cell area 76,864 um2 (51%), 27.3% SLVT
   * - clock trees
     - clk latency 327 to 364 ps, tree skew 37 ps; axi_clk 291 to 297 ps
       before one delay buffer brings its mean to 322 ps against clk's 330
       ps; setup -50.7 ps, TNS -0.45 ns, hold +0.84 ps
   * - global routing
     - 72 tracks of overflow on 70 gcell edges, none short of tracks; after
       repair -160.2 ps, TNS -1.7 ns, hold +3.73 ps
   * - detailed routing
     - no violation left
   * - repair on routed wires
     - setup -38.3 ps, TNS -0.93 ns, hold +1.00 ps
   * - final views
     - DEF, netlist and GDS (461 MB)

The router's report_failing_paths lists eight failing registers, all at the
input ports: the response output register's clock gate (-38.3 ps, its clock
165 ps ahead of the port's reference), the first request entry's gate (-19.1
ps) and the request entries' registers behind 99 to 166 ps of hold buffers
(-3.2 to -11.3 ps). ``make bus-timing`` puts every bus stage within its cycle,
the read row to the aligner at +22.2 ps at worst.

