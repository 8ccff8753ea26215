Integration notes
=================

The sub-bank ``llc_subbank`` is a hard block in ASAP7 that you place 512
times on the chip, every copy with the same outline, pins and views. This page
tells you which views the build hands over, what the outline and pins are, how
to join the supply grid, and what the block expects of its clocks and resets.
The figures come from the build of commit 2480e1f (run rtl-57), final stage,
unless a row says otherwise.

Views
-----

``make views`` builds the final layout if needed and writes the views beside
it in ``build/final``.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/final``
     - Content
   * - Layout
     - ``llc_subbank.gds``
     - GDS of the block, with the SRAM cells left empty for the SRAM layouts
   * - Netlist
     - ``llc_subbank.v``
     - flat Verilog netlist of the final layout, without fill, decap and tap
       cells
   * - Placed and routed design
     - ``llc_subbank.def``
     - DEF of the final layout
   * - Abstract
     - ``llc_subbank.lef``
     - LEF macro of class BLOCK, with every port as a pin and every layer
       from M1 to M9 blocked over the die
   * - Timing models
     - ``llc_subbank_slow.lib``, ``llc_subbank_fast.lib``
     - Liberty cell ``llc_subbank`` at the SS and FF corners, functional mode
   * - Parasitics
     - ``llc_subbank.spef``
     - SPEF of every routed net of the final layout, extracted with the kit's
       rules
   * - Constraints
     - ``llc_subbank_slow.sdc``, ``llc_subbank_fast.sdc``
     - the functional constraints of the block, standing alone, for each
       corner
   * - Pin order
     - ``flow/pin_order.txt`` (committed)
     - every pin with its edge, its place along the edge, its layer and its
       centre, and every supply strap

The GDS, netlist and DEF come from ``make final``. The timing models,
constraints and clock reports of a corner come from one session of their own,
which holds only that corner's Liberty. With ``make -j 2``, the views took 8 to
10 minutes in three runs on the builds of commits 628eac5 and 3d1170d: about
2.5 minutes of extraction and 6 minutes for the two corner sessions side by
side.

``make check-pin-order`` compares the pins of a new final layout with
``flow/pin_order.txt`` and fails on any difference, so a change of the
floorplan that moves a pin shows before the chip sees it. If you change the
pins on purpose, run ``make pin-order`` and commit the file it writes.

Outline and pins
----------------

The die is 675.594 um by 226.530 um with its origin at the lower left corner,
and the core is 673.4 um by 224.4 um. Signal pins stand on the die edge, on M5
and M7 along the south and north edges and on M4 and M6 along the west and
east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span along the edge (um)
   * - South, west of the middle
     - request channel (``req_*``) and ``rst_n``
     - 287.824 to 337.260
   * - South, middle
     - ``clk`` on M5
     - 337.788
   * - South, east of the middle
     - response channel (``rsp_*``)
     - 338.384 to 387.792
   * - North
     - victim channel (``vic_*``)
     - 287.824 to 387.792
   * - West
     - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite slave (``s_axi_*``)
     - 85.116 to 100.048
   * - East
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 85.116 to 118.608

The spans on the south and north edges count from the west edge, those on the
west and east edges from the south edge. The request and response pins
interleave with each other inside their spans, and ``flow/pin_order.txt``
gives each pin's place.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps: 67 straps of
each net, 2 um wide, running north to south from y = 1.071 um to
y = 225.459 um. ``VDD`` straps start at x = 10.080 um and ``VSS`` straps at
x = 5.080 um, each net every 10 um. Below them the block has its own mesh on
M8, M7, M6 and M5 down to the M1 and M2 rails, and the SRAMs join it on M4 and
M5. Drop your bumps or your Pad layer grid onto these M9 straps through V9.
The drop analysis of the block feeds each net from bumps on a 50 um lattice,
the ``VSS`` lattice offset by half a pitch in both directions. On that feed,
sign-off run signoff-48 on run rtl-48 read a static drop of 2.33% on ``VDD``
and 2.66% on ``VSS``, against the specification's 3%. rtl-49 differs from
rtl-48 only in the threshold flavour of 14,495 cells, and its drop was not
analysed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - What the chip must provide
   * - ``clk``
     - core clock, 709 ps
     - running; the constraints allow 21 ps (setup) and 8 ps (hold) of
       clock uncertainty
   * - ``axi_clk``
     - AXI clock, 1418 ps
     - divided from ``clk`` outside the block, rising with every second
       rising edge of ``clk``, at the pin within the offset below
   * - ``rst_n``
     - core reset, active low
     - asynchronous, low for at least ten ``clk`` cycles with the clock
       running
   * - ``axi_rst_n``
     - AXI reset, active low
     - asynchronous, low for at least ten ``axi_clk`` cycles with the clock
       running
   * - ``scan_en``
     - scan shift enable
     - tied low in functional mode

Each reset reaches only the first flip-flop of a three-stage synchronizer in
its own domain, and the constraints bound that wire to 354 ps from the pin.

The timing models and the constraints count each clock from its pin, so
they carry the insertion delay of the block's own trees. The corner sessions
of ``make views`` report it in ``build/final/reports/views_clocks_slow.txt``
and ``views_clocks_fast.txt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the registers, SS
     - Mean arrival at the registers, FF
   * - ``clk``
     - 317.3 ps
     - 209.7 ps
   * - ``axi_clk``
     - 308.1 ps
     - 195.1 ps

The port budgets of each clock count from the register whose clock arrives
nearest that mean, so a register on the chip side that talks to the block
should be clocked at about the block's mean arrival. The constraints name that
register for each corner, and it can differ between corners.

Offset between ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer between the two clocks is a single-cycle path of ``clk``,
and the constraints time it with both clocks starting at their pins at the
same time. An
offset moves every crossing by the same amount: if ``axi_clk`` arrives d later
than ``clk``, paths from ``clk`` to ``axi_clk`` gain d of setup and lose d of
hold, and paths from ``axi_clk`` to ``clk`` lose d of setup and gain d of
hold. The worst crossings of the final layout, with the constraints' derates
and uncertainty already counted, are these, from the same reports.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Corner
     - Setup slack
     - Hold slack
   * - ``clk`` to ``axi_clk``
     - SS
     - 182.7 ps
     - 43.1 ps
   * - ``clk`` to ``axi_clk``
     - FF
     - 384.1 ps
     - 29.1 ps
   * - ``axi_clk`` to ``clk``
     - SS
     - 198.5 ps
     - 113.6 ps
   * - ``axi_clk`` to ``clk``
     - FF
     - 455.6 ps
     - 29.8 ps

The chip must therefore bring ``axi_clk`` to its pin no more than 29.1 ps
after ``clk`` and no more than 29.8 ps before it, at every corner. Both bounds
come from hold at FF. The block's own AXI tree is already delayed to the core
tree's mean arrival, so route ``clk`` and the divider's output to the two pins
with matched delays.

Corners
-------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
   * - ``llc_subbank_slow.lib``, ``llc_subbank_slow.sdc``
     - SS cells of the kit (setup)
   * - ``llc_subbank_fast.lib``, ``llc_subbank_fast.sdc``
     - FF cells of the kit (hold)
   * - ``llc_subbank.spef``
     - the kit's one set of extraction rules, read at both corners

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a typical
view only, which both corners use. The constraints derate the SRAMs' own
delays by 10% early and late, twice the 5% that they give the cells, and the
timing models carry that derate.

The timing models are of the functional mode, with ``scan_en`` held low.
Time scan shift on the netlist and the SPEF with ``constraints/shift.sdc``
(both clocks at 10 ns). The models were written without drivers on the
inputs, since a driver's delay would enter every arc of its port, the clock
ports' included. The constraints files keep the ``BUFx4_ASAP7_75t_R``
drivers and the 10 fF loads of the block's own constraints. The sessions that
wrote the views read the final layout at -0.32 ps of setup at SS and
+4.40 ps of hold at FF. They read the constraints without the drivers
before the port budgets' reference registers are chosen, and add them
afterwards; on rtl-56 that read setup 2.8 ps worse than sign-off's slack
check, which reads the constraints as written (-2.28 against +0.538 ps).
