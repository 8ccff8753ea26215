Timing ECO on the routed design
===============================

After run route-7 every path inside the block met setup, and every miss
started at an input pin. This record gives the causes that the paths showed,
the edits that were tried on the routed database of route-7, and the scripted
stage that ``make eco`` now runs. All figures in the first two sections are the
router's extraction of functional mode with ``scan_en`` held low.

Causes
------

.. list-table::
   :header-rows: 1

   * - Ends
     - Reading on route-7
     - Cause
   * - gate of the response output register, opened by ``rsp_ready``
     - -38.3 ps
     - The gate stands among its 581 registers, 72 um from its pin. The
       enable crosses that distance through the pin's buffer, two gates and a
       repeater (60 ps), and the gate's clock comes 165 ps ahead of its
       registers', which sit 12.8 ps ahead of the mean arrival that the port
       budget counts from.
   * - gate of request entry 0, opened by ``req_valid``
     - -19.1 ps
     - A low-leakage gate, whose enable setup is 50.8 ps at a 40 ps slew
       against 40.3 ps for the fastest flavour.
   * - 208 request entry register inputs behind ``req_data``, ``req_addr`` and
       ``req_id``
     - -3.2 to -11.3 ps by register group, TNS -0.88 ns
     - Hold repair on estimated wires padded these inputs further than the
       extracted layout needs. They kept 25 to 37 ps of hold at FF, and each
       hold buffer costs about twice its FF delay at SS.

Trials
------

Each trial started from the routed database of route-7 unless the table says
otherwise. None of these databases is kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Result
   * - eco-t1
     - 18 hold buffers out (15 ps kept), gate of entry 0 to the fastest flavour
     - entry 0 gate -19.1 to -8.9 ps; response gate unchanged
   * - eco-t2
     - response and entry 0 gates moved three quarters of the way to their
       pins
     - response gate -23.8 ps, entry 0 gate met, hold -17.3 ps
   * - eco-t3
     - eco-t2, then 11 hold buffers out and two rounds of repair
     - setup -22.3 ps, hold -7.8 ps
   * - eco-t4
     - every gate that an input pin opens moved, the AXI gates too, enable
       repeaters out, four rounds of repair
     - setup -15.7 ps, hold -8.1 ps that repair could not mend on the
       request address inputs, 13 overflowing edges after the moves
   * - eco-t5
     - on eco-t4: a large buffer ahead of the response gate's clock pin
     - gate +29.1 ps, ``rsp_data[57]`` -15.9 ps
   * - eco-t6
     - 120 hold buffers out (8 ps kept), gate of entry 0 to the fastest
       flavour, the response gate's repeater out with the gate left in place,
       repair to a 3 ps hold margin
     - setup -39.1 ps (response gate), TNS -62.5 ps, hold +2.7 ps
   * - eco-t7
     - on eco-t6: the response gate moved three quarters of the way to its
       pin, then a buffer of each of three sizes ahead of its clock pin, one at
       a time
     - moved: gate +5.1 ps, ``rsp_data[57]`` -0.3 ps. With the buffers the
       gate met by 28 to 37 ps and ``rsp_data`` missed by 15 to 26 ps, so
       none was kept
   * - eco-t8
     - the stage in one session: hold buffers, gates, repair
     - -11.1 ps in the session; read again from its saved database, -0.3 ps
       at ``rsp_data[57]`` and hold -2.3 ps at FF on request address inputs
   * - eco-t9
     - eco-1 with the repair asking for 6 ps of hold
     - hold stayed at +2.11 ps, on a request address input whose setup has
       no room for more delay
   * - eco-t10
     - eco-1 with the response gate moved 50% of the way
     - gate -5.2 ps, response registers 8.8 to 24.4 ps after the mean
   * - eco-t11
     - eco-t10 with the enable's inverter and NAND moved beside the gate
     - gate -0.6 ps
   * - eco-t12
     - eco-t11 with the NAND at its largest size and kept from repair
     - gate -0.8 ps

The trials show that moving the gate of registers that capture from input
pins gives back what it gains, since their clock comes later and hold repair
then pads the same inputs. Moving the gate of output registers costs only output slack, of which
the response outputs had 56.6 ps on route-7.

Eco-t8 also showed that the port budgets must be read again after the edits.
The constraints count them from a register at the mean clock arrival, and
the edits move that mean. A session that repairs against the budgets read
before its own edits repairs against a reference that sign-off will not use.

The stage
---------

``make eco`` runs two sessions on the routed database.

1. ``flow/route_eco.tcl`` extracts the wires and then reads the
   constraints again (``flow/extracted_constraints.tcl``), times functional
   mode and sorts the setup misses that start at input pins. It takes out
   the hold buffers that those paths can spare, keeping 8 ps of hold at FF
   on every path through each, and gives each gate whose enable misses the
   fastest flavour, the plain ICGx5 for a DC gate. Where the pin reaches
   such a gate's ENA through an OR2 that drives ENA alone, the pin moves to
   the gate's SE and ``scan_en`` to the OR2, the pin's buffer becomes a
   BUFx12f, and the gate is split over the first level of its tree: a copy
   of the gate in the place of each buffer that it drives, and a BUFx12f in
   its own place. It then places and routes the edits. From run eco-2 to run
   rtl-9 it also moved the gate of output registers 55% of the way towards
   its pin, with the logic between the pin's buffer and the gate beside it
   and the repeaters on its enable taken out.
2. ``flow/eco_repair.tcl`` extracts and reads the design's constraints
   again, repairs on extracted wires to a 5 ps hold margin in up to four rounds,
   fills the rows, checks antennas, the router's rules, placement and the
   wiring, and writes ``build/route/8_eco.odb``, ``.def`` and ``.v``.

``make check-routed`` then reads the stage log and the router's rule report,
and fails on a wiring fault, a rule violation, a missing stage check,
negative setup slack or setup slack worse than the figure of a router_slack
row in ``signoff/pending`` where one stands, or negative hold.

Run eco-1
---------

Run eco-1 is ``make final`` at commit c0f50d1 on the routed database of
route-7, which the flow rebuilt bit for bit from the same inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - TNS (ns)
     - Hold at FF (ps)
   * - route-7, read at the start of the ECO
     - -38.3
     - -0.93
     - +1.0
   * - edits placed and routed, budgets of route-7
     - -11.6
     - -0.25
     - -16.8
   * - repair after the ECO, budgets read again
     - +0.18
     - 0.00
     - +2.12

The first session took out 120 hold buffers, gave the gate of request entry 0
the fastest flavour, and moved the response output gate towards ``rsp_ready``
with its one enable repeater taken out. The repair left no antenna, wiring or
rule fault and 78,430 um2 of cells. Read again from the saved database in a
session of its own, the design gave the same +0.18 ps and +2.12 ps. The bus
plan's stages all meet on eco-1, and the scan shift through all 16 chains and
the four-state reset check pass on its final netlist.

Eco-1 closed setup, but the layout figures put the response registers 27.1
to 43.1 ps after the mean clock arrival at SS in the router's reading (29.3
to 45.4 ps in ``make layout-figures``), over the 30 ps
that the plan and sign-off's clock check allow port registers.

Run eco-2
---------

Run eco-2 is ``make final`` at commit 6835107, with the gate moved 55% of the
way and its enable logic beside it. The first session gave -16.1 ps and hold
-6.1 ps against route-7's budgets, the second +0.51 ps, TNS 0 and hold
+2.12 ps, with 78,401 um2 of cells and no antenna, wiring or rule fault. Read
again in a session of its own it gave the same figures, the response gate's
enable +0.5 ps, ``rsp_data[57]`` +16.2 ps, and the port registers -13.5 to
+27.3 ps from the mean at SS and -5.7 to +20.1 ps at FF. Every bus stage
meets, with the column loads and selects at +38.0 ps.

Run eco-3
---------

Sign-off read eco-1 22.5 ps short on the request inputs and up to 19.7 ps
short inside the block, where the router had read +0.18 ps (run signoff-5).
The router timed data at 0.94 of the Liberty tables' delays, the layout
tool's aim for sign-off below 1.2 V; at the tables' delays it read eco-2 at
-32.7 ps, TNS -0.88 ns, against +0.51 ps. Both ECO sessions now time at the
tables' delays.

Run eco-3 is ``make final`` at commit 61630ac. At the tables' delays route-7
read -42.2 ps with TNS -5.65 ns and 543 register inputs missing from input
pins. The first session took out 210 hold buffers and moved the response gate
as in eco-2 (-32.7 ps and hold -6.2 ps after the edits); the repair ended at
-2.19 ps, TNS -2.19 ps, at the response gate's enable, with hold +0.76 ps and
78,407 um2 of cells. The port registers stayed within -13.6 to +27.3 ps of the
mean arrival, and every bus stage meets, the read row to the aligner by 2.7
ps.

Sign-off then read eco-3 (run signoff-7) at -16.9 ps at the response gate's
enable and -0.2 to -15.0 ps at 179 request entry inputs, TNS -0.91 ns; every
path inside the block met, the aligner and tag lookup paths that missed on
eco-1 among them. On the input pins sign-off still reads up to 15 ps below
the router, which is not explained yet.

Runs grid-1 to eco-4
--------------------

Three changes came before run grid-1 (commit aaa4f7d, ``make final``, the
whole flow from the floorplan): the new power grid (``power_grid.rst``),
every stage's timing at the Liberty tables' delays (the aim hook now sets
``-share 1`` for the clock trees, global routing and routed repair as well
as the ECO), and a buffer put back at every signal port after each repair
(repair had rebuilt req_valid's buffer into an AO21 and an OA21, which
sign-off's electrical check failed on eco-3). The flow put back req_valid's
buffer after placement and after the trees, and 53 request data buffers
after global routing. The ECO's repair keeps 5 ps of hold in hand (was 3).

grid-1 ended at -46.74 ps, TNS -0.147 ns, hold +5.02 ps, 78,800 um2, with no
rule or wiring fault and every port buffered. Its misses are all on input
and output pins: req_valid at the two request entry gates (-46.7 and
-43.1 ps), rsp_ready at the response output gate (-39.3 ps), five response
outputs (-5.9 to -0.3 ps) and one request data input (-0.2 ps). Read at the
tables' delays from the trees on, the routed design missed at input pins
by up to 52.4 ps with TNS -4.52 ns before the ECO.

The entry gate's path shows where the time goes: the input delay counts
from the mean clock arrival at the registers (370 ps), the gate sees the
clock at 226 ps, 144 ps ahead, since two levels of buffers stand behind it;
the data take 63 ps through the pin's buffer and an OA21, and the gate
(ICGx8DC) asks 67.8 ps of setup.

Two trials to let the gates see the clock later did not serve, and their
scripts were not kept:

- gates-1 split each gate that an input pin enables into copies of at most
  80 registers before the trees were built (eight copies of each entry gate
  and of the response and victim output gates). The tree builder copied
  gates further (342 copies against 165), repair after the trees stopped at
  -162.5 ps on a compressor path with TNS -17.8 ns, and global routing read
  -212.3 ps. It was stopped in routed repair.
- split-1 split each failing gate in the ECO over one level of its tree,
  a copy in place of each buffer there and a buffer in the gate's place (four
  copies of the response gate, three and four of the entry gates). The copies
  saw the clock 34 ps later, but the enable logic then drove seven gates
  across the entry registers: the OA21 took 76 ps and the wire to the far
  copy 35 ps, and the repair ended at -75.36 ps, TNS -2.30 ns.

eco-4 (commit d6b38aa) gives the two entry gates the plain ICGx5 in place of
the ICGx8DC, whose enable setup is 20 to 30 ps longer in the Liberty tables,
and keeps the rest of the ECO. The repair ended at -29.47 ps at the response
gate, -16.7 and -13.7 ps at the entry gates, up to -11.0 ps at request data
inputs and -10.5 ps at response outputs, TNS -0.217 ns, hold +0.83 ps,
78,837 um2, with every port buffered and no rule or wiring fault.

Sign-off's func SS report of eco-4 (run signoff-13) reads -35.7 ps at the
response gate, -23.4 and -20.4 ps at the entry gates and down to -16.8 ps at
353 request inputs, 356 ends and TNS -1.53 ns, all of them from input pins;
every path inside the block and every output meets. That is 6 ps below the
router at the gates, where eco-3 read 15 ps below, and more ends than on
eco-3 (180, TNS -0.91 ns): the request inputs now carry their own buffers,
and the trees' and global routing's repairs, timed at the tables' delays,
kept the hold that the fast corner asks on them.

What would close these ends is a change to the enables themselves: a gate
that an input pin opens has the pin's 249 ps less its lead on the registers
and its setup. Registering the enable, or gating these registers with a
signal that does not wait for the pin in the same cycle, is an RTL change
that the runs call for; it is listed in the pending slack row.

Since run rtl-11 (commit 51aa5a8) the request entry gates open from
registers, and the stage no longer moves the response gate: with the port
registers at their pins, the move cost the response outputs more than it
gave the gate. The stage keeps the hold buffer sparing and the gate's
fastest plain cell. ``rtl_change.rst`` has the runs.

Runs rtl-15 to rtl-17
---------------------

Three causes in rtl-11's reading of the response gate (-54.76 ps) were open
to edits on the routed database:

* The port budgets count from the register whose clock stands nearest the
  mean arrival, chosen when the constraints are read. Each routed session
  read them straight after loading, on unloaded wires, while sign-off reads
  its extracted parasitics first. Chosen on extracted wires, the reference
  register's clock stood at 354 ps, and the ECO read rtl-11 at -69.67 ps,
  TNS -0.26 ns, against -66.34 ps.
* The pin reached the gate through its buffer and an OR2 with the
  register side of the enable. The gate's SE input is ORed with ENA ahead of
  the gate's latch, so the pin can reach SE directly while ``scan_en``, low
  in functional mode and high in shift, takes the pin's place at the OR2.
  The pin's BUFx6f then drove 91 um of wire to SE with a 77 ps slew, which
  took SE's setup to 44 ps; a BUFx12f there gained 8.6 ps, a BUFx24 lost
  2.2 ps against the BUFx12f, by the load that it puts on the pin.
* The gate's clock pin stood 167 ps ahead of the reference register, by
  its own 39 ps and three buffer levels to its registers. The first level is three buffers, one towards the pins and
  two towards the stall copies in the central region. Copies of the gate in
  their places see the clock one level later, and a buffer in the gate's
  place keeps the registers' clock.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - After the edits
     - After repair
   * - rtl-15
     - rtl-11's routed database; budgets on extracted wires, pin at SE
     - -32.58 ps, TNS -0.35 ns
     - -34.20 ps, TNS -0.33 ns, hold +4.68 ps
   * - rtl-17
     - rtl-15 with the pin's BUFx12f and the split over three copies
     - -11.36 ps, TNS -0.16 ns
     - -8.13 ps, TNS -0.04 ns, hold +5.03 ps

On rtl-17 the copies' clock pins stand 28 ps later than the gate's did, and
the response registers 11 ps earlier than on rtl-15: +3.6 to +17.0 ps from
the reference register against +13.8 to +28.5 ps, by the router's reading.
The two copies towards the central region miss by 8.1 ps, at the end of
136 um of wire from the pin's buffer (71 ps slew, 48 ps setup). The other
ends that miss on rtl-17 are five tag macro reads into the tag lookup
(-5.4 ps), two response outputs whose registers stand 118 and 133 um from
the south edge (-3.6 and -1.9 ps), five request inputs (-0.9 ps) and three
paths inside the block within 0.4 ps.

Sign-off read rtl-17's functional SS corner (signoff-20) at -19.4 ps on
paths from one read row register to the aligner, where the router reads
+0.95 ps: its extraction gave the nets of two INVx1 repeaters on them 11%
more capacitance (16.4 and 13.5 fF against 14.7 and 12.7 fF), and their
edges of 140 and 168 ps made the most of it. It read the two gate copies at
-13.1 ps against the router's -8.1 ps. Run rtl-18 gave the ECO a step that
sized up every INVx1, INVx2 and BUFx2 with an edge over 100 ps on a path
within 30 ps of the limit (183 cells): the router then read -9.96 ps, TNS
-0.055 ns, with the response outputs whose registers stand away from the
pins down to -11.1 ps, and the edits' global route overflowed 1,040 tracks
before detailed routing mended them. Sign-off did not read rtl-18 (its run
was stopped to keep the machine's memory for the whole run), and the step
was not kept.


Run rtl-22: repair on the kit's parasitics
------------------------------------------

Sign-off's SPEF of rtl-17, read into the layout tool's timer on the same
database, gave sign-off's figures there (-19.90 ps, TNS -0.152 ns), so the
gap was in the extraction and not in the timer. OpenROAD's extraction with
the kit's rules file and via resistance, on the final DEF, writes the same
SPEF as sign-off's (the same capacitance on all 90,170 nets over 0.5 fF
that were compared). The layout tool's own
extraction, with any of its options for exact pricing, neighbour reach or
cover over blocks, read the two repeater nets at 14.74 and 12.71 fF where
OpenROAD's gave 16.37 and 13.47 fF (pin loads included). Over all nets,
OpenROAD's reads the median net about 8% lighter and 372 nets of over 3 fF
more than 5% heavier, up to 20%. Of those, 102 lie within 20 um of the
north or south edge and 63 mostly over the macros.

The ECO therefore ends with a stage that times OpenROAD's extraction
(commit 4ef56a3): the repaired database goes out as DEF, comes back as
SPEF, and the layout tool repairs setup to a 2 ps margin and hold to 5 ps
on it, then routes its edits. rtl-22 is rtl-17's routed database with this
stage.

.. list-table::
   :header-rows: 1

   * - Reading of rtl-17 and rtl-22
     - Setup (SS)
     - TNS
     - Hold (FF)
   * - rtl-17, the layout tool's extraction
     - -8.07 ps
     - -0.038 ns
     - +5.03 ps
   * - rtl-17, OpenROAD's extraction
     - -19.90 ps
     - -0.152 ns
     - +3.98 ps
   * - rtl-22, OpenROAD's extraction, new nets on the layout tool's
     - -15.17 ps
     - -0.069 ns
     - +5.14 ps
   * - rtl-22, the layout tool's extraction
     - -10.13 ps
     - -0.146 ns
     - +5.18 ps
   * - rtl-22, sign-off (signoff-22)
     - -12.8 ps
     - -0.027 ns
     - +5.1 ps

Sign-off misses rtl-22 at four ends: the two gate copies and two read row
paths to the aligner, by 1.2 and 0.5 ps. A trial of the same repair on
rtl-17, extracted again by OpenROAD after its edits, read -15.15 ps, TNS -0.066 ns over 12 ends: the two gate copies
towards the central region at -15.15 and -15.12 ps, five tag macro reads
into the tag lookup to -8.15 ps (the macros' timing is typical only), the
read row paths to the aligner within 1.9 ps and one response output at
-0.63 ps. At the copies the pin's BUFx12f reaches the scan enable through
136 um of wire with an 88.7 ps edge in OpenROAD's extraction (71 ps in the
layout tool's), which takes the enable's setup to 48.6 ps. Repair changed
nothing there, and asking for M6 and M7 on that net left its wires and
timing as they were.

Two other edits were tried on that trial and not kept. A BUFx4 in front of
the copy that clocks the stall copies left the other copy at -15.8 ps and
moved misses to ``rsp_valid``, whose register hangs on the delayed copy
(-13.9 ps at the output), and to the stall copies' paths into the
allocator (-7.5 ps). Sizing alone
on OpenROAD's parasitics changed two cells and reached -15.17 ps.

Three more edits at the copies were tried on rtl-22 in scratch sessions,
each read on OpenROAD's extraction of its result, and none was kept:

.. list-table::
   :header-rows: 1

   * - Edit
     - Worst setup
     - Where
   * - a BUFx12f halfway to the two copies, the enable's nets on M6 and M7
       at twice the width and spacing
     - -24.97 ps
     - the copies: the repeater and its input wire took 35 ps, so the
       enable came 13 ps later despite its 26 ps edge
   * - each copy split again over the one buffer that it drives
     - -31.54 ps
     - the new copies, which stand farther from the pin, and the far response
       registers' outputs (-14.4 ps)
   * - the buffer under each copy removed and a BUFx4 put before its clock
       pin
     - -56.92 ps
     - the far response registers' outputs: the copy needs as long to
       drive the four leaf buffers as it and the buffer did, so the BUFx4's
       50 ps fell on the registers

The copies sit where the clock tree needs them, by their registers in the
central region, 130 um from the pin, and lead those registers by about
118 ps.
No edit of the routed tree moves one without moving the other, so the fix
stays in the RTL.

A second round of the repair, on sign-off's own SPEF of rtl-22, changed no
cell: setup repair stopped at the gate copies, since further steps gained
less than they cost. Asking it also to close the ends within its reach and
to pay five times as much area for a share of the period left it the same, and OpenROAD's extraction of the result read
the read row paths to the aligner within 2.8 ps, as before.

Run rtl-23: gate copies mended before the repair rounds
-------------------------------------------------------

A listing of each copy's registers on the router's extraction of rtl-22's
timing ECO database (8_1_eco) showed where the registers bind. Of the 70
registers under the copy that clocks the stall copies, only one launches
within 26 ps of its capture (``read_copy[3]`` into the allocator's
``take_newest[9]``, +8.3 ps, through an INVx2 that drives 25.7 fF with a
148 ps edge); of the other copy's 59 line registers, 13 launch within 17 ps,
the other 46 with 24.6 ps or more. Every register under both copies has
80 ps or more of setup slack at its own input. A later clock therefore costs
the copies' registers little, but for those 14.

The repair after the timing ECO now mends such copies first (commit
a24b523, flow/gate_copies.tcl): each copy that an input pin misses or meets
within 8 ps takes a buffer before its clock pin, the smallest of five sizes
that adds what it misses plus those 8 ps. Its port registers whose outputs
reach only their port and that could not launch that much later move 40 um
from their pins, with the inverters after them, onto the leaves of the copy
by the pins (four registers a leaf at most); other registers may be left
15 ps short for the repair rounds that follow. A copy whose registers all
move goes, with its tree.

.. list-table::
   :header-rows: 1

   * - rtl-23, router's extraction
     - Copy towards the aligner
     - Copy of the stall copies
   * - enable before
     - -8.14 ps
     - -8.11 ps
   * - buffer before the clock pin
     - BUFx6f, 22.9 ps
     - BUFx6f, 22.0 ps
   * - enable after
     - +12.99 ps
     - +11.93 ps
   * - registers moved to their pins
     - 13 of 59
     - none of 70
   * - least launch slack of the registers that stay
     - +10.24 ps
     - -3.82 ps (``read_copy[3]``)

The edits routed with 40 tracks of global overflow and no rule violation,
at -63.7 ps before the rounds; the four rounds ended at -4.89 ps, TNS
-0.015 ns, hold +5.09 ps, with the worst ends at tag macro reads into the
tag lookup. The repair on the kit's parasitics followed as before.

.. list-table::
   :header-rows: 1

   * - Reading of rtl-23
     - Setup (SS)
     - TNS
     - Hold (FF)
   * - the layout tool's extraction
     - -10.05 ps
     - -0.075 ns
     - +5.05 ps
   * - OpenROAD's extraction, new nets on the layout tool's
     - -7.47 ps
     - -0.026 ns
     - +5.00 ps
   * - OpenROAD's extraction of the final database, in the layout tool's timer
     - -7.35 ps
     - -0.025 ns
     - +4.71 ps

On OpenROAD's extraction of the final database the seven ends that miss are
all tag macro reads from ``u_bank1_tag1`` into the tag lookup, whose timing
views are typical only; the gate copies and the read row paths meet. The
layout tool's own extraction reads its worst end from the tag lookup's
``rd_start[3]`` into the aligner (-10.05 ps).

Sign-off read rtl-23 (signoff-25, slack and electrical only): electrical
passes, and setup at SS misses at 25 of 49,678 ends by 2.07 ps at worst, TNS
-0.024 ns. Its report lists the five worst, all request inputs into the
request entries
(``req_data[315]`` at -2.07 ps, ``req_data[466]`` -1.7, ``req_addr[33]``,
``req_data[313]`` and ``req_data[490]`` -1.4); the other 20 ends, within
1.4 ps, are not named, so whether the gate copies were among them is not
known from this run. Hold at FF +4.7 ps, shift mode met. Sign-off counted the port budgets from
``data_column[7].write_inverted[74]``, whose clock it reads 2.2 ps later
than the register that this flow's timer chose
(``data_column[8].row_inverted[109]``); both stand nearest the mean clock
arrival of 329.5 ps by their own reading. Read into the layout tool's timer,
sign-off's own SPEF gave those inputs +0.05 to +0.72 ps, each behind three
or four hold buffers with 17 to 22 ps of hold at FF. Equivalence and
gate-level simulation pass on rtl-23's final netlist (signoff-26).

Run rtl-26: hold padding off the input paths within reach
---------------------------------------------------------

Those request inputs read 12 to 25 ps of setup and 10 to 14 ps of hold on
the kit stage's input database, and 0.3 to 1.9 ps of setup and 17 to 22 ps
of hold after its setup and hold repairs. The kit stage now follows its hold
repair with the sparing step of the timing ECO on the input paths within
4 ps of missing, keeping 8 ps of hold at FF, and then moves the hold buffers
that must stay from RVT to LVT or SLVT while the hold through each stays at
8 ps or more (commit 07a8f46, flow/hold_spare.tcl). On rtl-26, which is
rtl-23 with this step, 7 hold buffers went from 42 such paths and 75 took a
faster flavour on 35. OpenROAD's extraction of the final database, in the
layout tool's timer, reads the five worst request inputs of signoff-25 at
+4.7 to +33.4 ps of setup and +8.1 to +14.7 ps of hold; its worst ends are
the same seven tag macro reads (-7.33 ps, TNS -0.025 ns, an estimate on the
SRAMs' typical-only view) and its least hold
+4.63 ps, on a shift path into a request entry. The layout tool's own
extraction reads -10.14 ps, TNS -0.044 ns, hold +5.35 ps.

Sign-off's slack check read rtl-26 (signoff-27) with every timing item met
in both modes and at every corner: setup +1.4 ps at worst, at request
inputs, and hold +4.6 ps.

Scratch trials on the same database, not kept: the copies' 59 line registers
all moved to their pins without their inverters (global overflow 2,105
tracks, -245 ps before the rounds, since each output then ran back to its
old inverters); all 59 moved 40 um from the pins with their inverters (893
tracks, -126 ps). A second look at the enable's wiring on rtl-22 showed that
the earlier request for M6 and M7 had left the net as it was because its
wires were kept; with them destroyed, the net rerouted on M5 to M7 at twice
the width and spacing read -11.90 ps against -15.15 ps, not enough alone,
and was not kept.
