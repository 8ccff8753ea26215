Request entries clocked from registers
======================================

Sign-off's func SS report of eco-4 (signoff-13) had every miss at an input
pin: the response output gate, enabled from ``rsp_ready``, 35.7 ps short,
the two request entry gates, enabled from ``req_valid``, 23.4 and 20.4 ps
short, and 353 request inputs to -16.8 ps. A gate sets up against its own
clock pin, which leads its registers by the gate and the tree below it, so a
pin that opens a gate has less of its 249 ps than a pin that meets a
register. This record gives the RTL change that the runs called for, the
trial of the same change at the response output, and the flow changes that
the new netlist's layouts showed to be needed. Figures are the router's
extraction of functional mode at SS with ``scan_en`` held low, as in
runs.rst; overflow is the first global route's, before repair, in tracks.
Runs rtl-1 to rtl-10 were made from working trees ahead of commit
5741bc7, and the record gives what each held. rtl-11 is commit 51aa5a8,
which a clean checkout rebuilt to the same figures.

RTL change
----------

The request entry gates now open from ``req_ready`` and the write pointer.
The entry that the write pointer names loads the pins at every edge with
``req_ready`` high, and ``req_valid`` reaches only the entry's phase
flip-flop, which marks it full. ``req_ready`` high means that the write
target is empty, since ready is counted as if a request arrived whenever it
is high. Synthesis gives 101,034 cells and 71,365.6 um2 (100,911 and
71,359.8 before). The testbench's twelve runs pass, and sign-off's lock,
design, bench, mutants and coverage checks pass on it with the same four
surviving mutants.

The response output register was given the same treatment in runs rtl-1,
rtl-3 and rtl-10: its gate opened from its own state, and ``rsp_ready``
selected between load and hold at each of its 560 bits. Every such run
missed by far more than the gate did:

* rtl-1: synthesis merged the select into ``~rsp_valid | rsp_ready`` ahead
  of the fan-out, so the pin passed an OR2 (55 ps) and four inverters before
  the select, 227 ps against the 167 ps left, with the registers clocked
  49 ps ahead of the reference register.
* rtl-3, with ``rsp_ready`` written as the last select and a copy of
  ``rsp_valid`` for the hold side: the pin still crossed six buffer levels
  to reach registers that placement had spread over the central region,
  78 ps short after the trees.
* In all three, repair at the trees took the target as out of reach with
  over 500 ends of ``rsp_ready`` missing, stopped early, and left paths
  inside the block up to 200 ps short that the gate version meets.

The response register therefore keeps its gate enabled from ``rsp_ready``,
as the specification and DR-6 have it.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause seen
     - Effect
   * - Outline fixed at 831 rows of 12,471 sites (673.434 x 224.370 um), the
       one that 48% gave the netlist of d169eb7
     - Sized from each netlist, the core grew by one site on rtl-2, which
       moved macros, pins and straps against the tracks; global routing
       overflowed by 3,793 tracks where grid-1 had 148, and detailed routing
       left 200 violations after 20 rounds
     - rtl-4, same netlist: 456 tracks, detailed routing clean
   * - Port buffers put back after a repair are BUFx6f in place of BUFx2
     - On rtl-4 a BUFx2 put back at global routing drove ``req_data[113]``
       63 um to its register in 112 ps; the worst request inputs were the
       13 put back there
     - rtl-5: global routing -70.9 ps against -183.4 ps
   * - Rings of wire opened before the routed checks
     - The router closed five rings on M1 at clock leaf pins on rtl-4,
       seven on rtl-5, which the wiring check counts as faults
     - rtl-7: no wiring fault
   * - Port registers beyond 60 um of their pins moved to the edge beside
       them before legalization
     - On rtl-7, 83 response output registers stood up to 148 um from the
       south edge, and their output paths missed by up to 63 ps after the
       ECO
     - rtl-9: routed TNS -0.17 ns against -2.56 ns; every end but the
       response gate within 8 ps
   * - The ECO no longer moves the response output gate towards its pin
     - On rtl-9 the move took the gate from -66.3 to -39.5 ps, the response
       outputs from -7.8 to -21.6 ps and TNS from -0.17 to -3.53 ns
     - run rtl-11

Placement regions for the response registers (rtl-6 over the whole south pin
span, rtl-8 over its east half) changed the global placement enough to crowd
the central region's west edge, up to 151% of the tracks near (270, 141) um
on rtl-6, and both were stopped at global routing.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Held
     - After the trees
     - Global routing
     - Routed
     - Final (after the ECO)
   * - rtl-1
     - request change, response select at each bit, outline from the netlist
     - -71.68 ps, TNS -39.12 ns
     - -256.98 ps, TNS -89.23 ns
     - -156.19 ps, TNS -66.17 ns
     - stopped in repair
   * - rtl-2
     - request change, outline from the netlist (one site wider)
     - -59.64 ps, TNS -3.49 ns
     - -128.30 ps, TNS -6.67 ns, 3,793 tracks
     - 200 violations left after 20 rounds
     - stopped
   * - rtl-3
     - rtl-1 with ``rsp_ready`` as the last select
     - -161.91 ps, TNS -42.04 ns
     - -164.23 ps, TNS -106.16 ns
     - stopped
     - n/m
   * - rtl-4
     - request change, fixed outline
     - -80.95 ps, TNS -0.09 ns
     - -183.42 ps, TNS -3.84 ns, 456 tracks
     - -144.49 ps, TNS -2.87 ns
     - -23.42 ps, TNS -0.68 ns, hold +5.11 ps, five rings
   * - rtl-5
     - rtl-4 with BUFx6f port buffers
     - as rtl-4
     - -70.94 ps, TNS -2.90 ns, 456 tracks
     - -67.36 ps, TNS -2.56 ns
     - -62.96 ps, TNS -0.67 ns, hold +5.02 ps, seven rings
   * - rtl-6
     - rtl-5 with a region for the response registers
     - -37.74 ps, TNS -0.06 ns
     - -530.34 ps, TNS -77.40 ns
     - stopped
     - n/m
   * - rtl-7
     - rtl-5 with rings opened
     - as rtl-4
     - as rtl-5
     - as rtl-5
     - -62.91 ps, TNS -0.67 ns, hold +5.04 ps, no wiring fault
   * - rtl-8
     - rtl-7 with a region over the east half of the south pins
     - -93.85 ps
     - -258.31 ps, 4,292 tracks
     - stopped
     - n/m
   * - rtl-9
     - rtl-7 with port registers pulled to their pins (907 moved)
     - -80.02 ps, TNS -0.28 ns
     - -81.89 ps, TNS -12.55 ns, 438 tracks
     - -66.34 ps, TNS -0.17 ns
     - -39.49 ps, TNS -3.53 ns, hold +4.93 ps, no wiring fault
   * - rtl-10
     - rtl-9 with the response select of rtl-3
     - -103.60 ps, TNS -47.04 ns
     - -137.18 ps, TNS -62.24 ns
     - stopped
     - n/m
   * - rtl-11
     - rtl-9 without the ECO's gate move
     - as rtl-9
     - as rtl-9
     - as rtl-9
     - -54.76 ps, TNS -0.08 ns, hold +5.13 ps, no wiring fault
   * - rtl-12
     - rtl-11 with the response output line behind four gates of a quarter
       each, all enabled like the one gate
     - -129.39 ps, TNS -13.68 ns
     - -284.85 ps, TNS -64.08 ns, 2,181 tracks
     - stopped
     - n/m
   * - rtl-13
     - rtl-11 with the response line behind eight gates of 64 bits, each
       enabled from a copy of ``rsp_valid`` of its own
     - -161.57 ps, TNS -19.55 ns
     - stopped
     - n/m
     - n/m
   * - rtl-14
     - rtl-11 with the response line behind sixteen gates of 32 bits and
       the hit flag and ID behind one more, each with its own copy of
       ``rsp_valid``; the first gate keeps ``rsp_valid``, the read phase
       and the 54 stall copies
     - -171.85 ps, TNS -23.94 ns
     - -663.02 ps, TNS -179.46 ns, 928,309 tracks
     - stopped
     - n/m
   * - rtl-15
     - rtl-11's routed database; the ECO reads the port budgets on
       extracted wires and moves ``rsp_ready`` to the gate's SE
     - as rtl-11
     - as rtl-11
     - as rtl-11
     - -34.20 ps, TNS -0.33 ns, hold +4.68 ps, no wiring fault
   * - rtl-16
     - rtl-15 with the port register walk through eight cells (990
       registers moved) and routed repair on budgets read on extracted wires
     - -79.85 ps, TNS -0.16 ns
     - -87.56 ps, TNS -17.69 ns, 459 tracks
     - -79.12 ps, TNS -13.57 ns
     - -49.09 ps, TNS -7.10 ns, hold +5.01 ps
   * - rtl-17
     - rtl-15 with the pin's buffer a BUFx12f and the gate split over the
       first level of its tree
     - as rtl-11
     - as rtl-11
     - as rtl-11
     - -8.13 ps, TNS -0.04 ns, hold +5.03 ps, no wiring fault
   * - rtl-18
     - rtl-17 with 183 weak drivers on paths within 30 ps sized up in the
       ECO
     - as rtl-11
     - as rtl-11
     - as rtl-11
     - -9.96 ps, TNS -0.055 ns, hold +5.14 ps, no wiring fault; not kept

What is left
------------

On rtl-11 the response output gate is the one end more than 4.3 ps short:
-54.8 ps, with TNS -0.08 ns over eight ends. Its enable arrives 61 ps after
the pin through the pin's buffer and an OR2, but the gate's clock pin comes
about 160 ps ahead of the mean arrival (the gate and three buffer levels
under it for 560 registers) and the plain gate needs 40 ps of setup. The
ECO's edits read it at -40.4 ps; its repair then moved the clocks of late
registers, and the reference register of the port budgets, the one nearest
the mean arrival, went from 349.0 to 363.2 ps. The next steps are gates of
fewer registers each for the response output, so that each leads its
registers by less, and a repair that keeps the mean arrival where the port
budgets were set. Run rtl-12 tried the first with four gates, each enabled
like the one gate: the rsp_valid register then drove five gates' enable
logic, synthesis took its output pin as the latest path (50 ps short in its
estimate) and built the rest of the netlist for that longer period, and the
compressor's paths missed by 129 ps after the trees. A further try needs a
copy of rsp_valid for the gates' enables.

Runs rtl-13 and rtl-14 gave each gate such a copy. Synthesis built 101,505
cells (71,379.0 um2) and 101,669 cells (71,401.5 um2), 40 and 42 ps short
in its estimate against 31 ps for rtl-11, so the copies kept the rest of
the netlist as it was. After the trees both missed by far more than rtl-11
(-80.02 ps), for three causes read in their paths:

* The clock tree copied the gates next to their flip-flops wherever these
  were spread: the first gate of rtl-13, whose flip-flops were the stall
  copies in the central region and the hit flag and ID at the pins, into
  seven, and the slice gates of both runs into two to four each (the
  failing ends name 32 such copies on rtl-13 and 42 on rtl-14).
  ``rsp_ready`` then reached some 30 to 60 gate enables across the central
  region, 178 ps after the pin on rtl-13 and 240 ps on rtl-14.
* Repair at the trees rebuilt the enables of equal gates into one NAND2
  and a buffer tree, which undid the copies' separation.
* A slice gate's clock pin still came about 100 ps ahead of the reference
  register, and the clock tree sized the gates as DC cells, whose enable
  needs 116 ps of setup until the ECO swaps them.

On rtl-14 the new placement also crowded the central region's west edge
again: the first global route overflowed by 928,309 tracks, up to 148% near
(270.2, 71.8) um, where rtl-11 had 438 tracks. Both runs were stopped and
the RTL stays at rtl-11. The crowding near x = 270 um, beside the west
column of tag macros, has now come back in four placements (rtl-6, rtl-8,
rtl-11's repair at 133% near (270.2, 6.8) um, rtl-14), so placement
changes at the response output put routing at risk as much as timing.

Runs rtl-15 to rtl-17 took the response gate on in the ECO instead
(``timing_eco.rst``): rtl-17 reads -8.13 ps with TNS -0.04 ns from the same
routed database as rtl-11. Run rtl-16 showed a fault in the port register
walk: it follows buffers and inverters four cells deep, while repair had put
the port buffer and four inverters between ``rsp_data[412]`` and its
register, so 73 response registers (``rsp_valid``'s among them) and nine
victim registers were never pulled to their pins, and stood up to 157 um
from the south edge. A walk of eight cells found the registers of every
response port but ``rsp_ready``, which has none, and ``rsp_data[6]``, and
pulled 990 registers against 907,
but the new placement missed by more everywhere: -29.6 ps inside the block
(request stage to compressor) and 453 request data inputs to -22.3 ps after
the ECO, against rtl-11's internal paths within 4.3 ps; its routed repair
had also put a BUFx12f between the response gate's OR2 and ENA, so the ECO
left ``rsp_ready`` at ENA. The walk stays at
four cells, and the fault stays listed in a pending row of its own, since its
mend has to come with a placement that holds the block's other paths.

Occupancy registers off the output gate
---------------------------------------

Sign-off's reading of rtl-17 (signoff-20) still missed at the two response
gate copies towards the central region, by 13.1 ps. Their registers are the
stall copies (``valid_copy`` and ``read_copy``, 25 each), ``rsp_valid``,
``read_phase`` and 59 line registers that the port register walk leaves away
from the pins. Run rtl-19 (commit none, a working tree at 14035a7) took the
occupancy registers off the output gate: they load under a select from
``output_load`` behind a gate of their own, which a registered enable opens
while the buffer or the station holds a response. The output gate then
clocks only the line, the hit flag and the ID. The bench passed all twelve
tests on it. Synthesis gave 100,985 cells (21,871 registers) and
71,373.5 um2.

Its placement came through the clock trees about as well as rtl-11's did,
but not through global routing, which overflowed at the west tag column's crossing of the spine
once again:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - After the trees
     - Global routing overflow
     - After repair on global routes
   * - rtl-11
     - none (commit 51aa5a8)
     - +42.8 ps
     - -80.0 ps, TNS -0.28 ns
     - 438 tracks after 50 rounds
     - -81.9 ps, TNS -12.5 ns
   * - rtl-19
     - occupancy registers behind their own gate
     - -29.2 ps
     - -69.0 ps, TNS -4.90 ns
     - 12,984 tracks, ended after round 20, up to 145% near (270.2, 142.5) um
     - -678.5 ps, TNS -71.7 ns
   * - rtl-20
     - rtl-19 with partial blockages of 30% in the spine across both tag
       columns, 12 um beyond them, during global placement
     - -47.4 ps
     - -141.2 ps, TNS -26.3 ns
     - 45,956 tracks, up to 191% near (270.2, 11.4) um
     - -521.6 ps, TNS -274.1 ns
   * - rtl-21
     - rtl-19 with 5% of M5 to M7 kept for detailed routing, against 10%
     - -29.2 ps
     - -69.0 ps
     - 6,680 tracks after 50 rounds, up to 146% near (270.2, 142.5) um
     - -681.3 ps, TNS -100.7 ns

The nets across the cut at x = 270 um grew by 4% against rtl-11's placement
(4,518 against 4,350 by their pins' boxes), with the cells in the spine there
no denser. Asking global routing for 50 rounds left rtl-19 as it was: the
router ended after round 20 on its own. On rtl-20 the corridors emptied the
spine at the tag columns (8 to 14% of the area in cells, against 44 to 53%),
and the wires moved to the channel between the check and tag columns, which
then overflowed more. The partial blockages also had to come off before
legalization, since the placement check refuses the fixed taps and row ends
under them. rtl-21 halved rtl-19's overflow, but the repair on those global
routes still read -681 ps. All three were stopped before detailed routing,
and the RTL stays at rtl-11's. The change itself stands: the stall copies
cannot meet ``rsp_ready`` behind a gate that leads them by its tree, so the
next attempt needs a placement with room at the tag columns' crossings.

Where the crossing's wires come from
------------------------------------

A count of the nets on rtl-11's placement (its detailed placement database,
by their pins' boxes) that cross the whole west tag column (x from 270 to
287 um) sorts them by their westmost pin: 2,613 start in the channel between
the west check column and the tag column (x from 247 to 270 um), 244 in the
check column and 390 further west. The channel holds 14,197 cells, 11,997 of
them logic that synthesis left unnamed and 1,113 of them registers of the
segment allocator: the placer spreads central logic into the channels beside
the central region, and each such cell's nets cross the tag column, where
only M6 runs east-west over the macros. Of the 431 nets on the west tag
macros' pins, 66 cross the column.

Two trials took rtl-19's netlist (commit none, working trees at f9db742)
through global routing at a placement density of 0.70 in place of 0.60, so
that the central region keeps more of its logic:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - After the trees
     - Global routing overflow
     - After repair on global routes
   * - rtl-24
     - rtl-19 at density 0.70
     - -37.1 ps
     - -98.1 ps, TNS -21.7 ns
     - 3,265 tracks on 3,013 gcell edges, up to 138% near (270.2, 6.8) um
     - -123.9 ps, TNS -45.9 ns
   * - rtl-25
     - rtl-24 with the port register walk at eight cells
     - -120.7 ps
     - -153.1 ps, TNS -14.9 ns
     - 3,893 tracks on 3,635 gcell edges, up to 147% near (387.6, 22.8) um
     - -132.5 ps, TNS -22.0 ns

The denser placement took the channel's cells from 14,197 to 10,584, but the
nets that cross the column from the channel fell only from 2,613 to 2,553.
rtl-24 overflowed a quarter as much as rtl-19 and still far more than
rtl-11; on rtl-25 the walk pulled 914 registers to the south edge (against
711), and the response pins' area overflowed most. Both were stopped at
global routing, and the density stays at 0.60. The gate copies were mended
on the routed database instead ("Timing ECO on the routed design", run
rtl-23).
