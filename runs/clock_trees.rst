First clock trees
=================

Runs cts-1 to cts-6 built the clock trees on the placement of run place-6
(116,577 synthesized cells) with the clock tree stage of commit 8ba0465 as it
grew, each run changing the settings named below. The stage times setup at the
slow corner (SS) and hold at the fast corner (FF). Latency is the tree's own
report at the slow corner; slack is on estimated wires after the stage's setup
and hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk latency (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - cts-1
     - regular-threshold tree buffers, skew limit 30 ps, hold margin 5 ps
     - 520 to 555
     - -440
     - -98
     - 36,278
   * - cts-2
     - fast-threshold tree buffers, copies of clock gates, skew limit 60 ps
     - 328 to 385
     - -270
     - -69
     - 36,453
   * - cts-3
     - clock gates at the leaves, AXI clock delayed to the core's mean
     - 305 to 363
     - -343
     - -66
     - 36,636
   * - cts-4, cts-5
     - SRAM clocks 80 ps ahead of the registers, skew limit 30 ps
     - 319 to 354
     - -244
     - -68
     - 36,627
   * - cts-6
     - timing aimed at sign-off without crosstalk (``-coupling 1``)
     - 318 to 355
     - -69
     - +0.3
     - 10,831

What the runs decided:

* Fast-threshold buffers take a third off the insertion delay (cts-2). The
  tree is 11 to 14 levels deep over 26,928 sinks behind 110 clock gates.
* The large clock gates (up to 2,705 registers in the allocator) still reach
  the clock 227 to 254 ps before their last register, even as leaf gates with
  copies (cts-3). Their enable paths lose that time. The registered issue
  decision of the later RTL takes the enables off the worst paths.
* Each SRAM input needs 50 ps of hold. With the SRAMs clocked at the
  registers' latency, hold repair put chains of buffers on the 300 um write
  wires from the central region and broke their setup (cts-3). Building the
  SRAM clocks 80 ps early as skew moves that margin into the clock (cts-4).
* The layout tool's default aim at sign-off counts neighbours that switch
  (crosstalk). Sign-off times the extracted wires with their coupling taken as
  grounded capacitance, so the flow aims without crosstalk. Under the default
  the placed design read -477 ps against -44 ps by plain tables, and hold
  repair added 36,000 buffers; without it, 10,831 (cts-6).
* The AXI tree alone is 86 to 93 ps deep. Eight buffers at its root bring its
  registers to within 17 ps of the core registers' mean arrival (cts-6).

Run cts-6 left setup at -69 ps (TNS -5.5 ns), worst in the allocator's A1
shift and the tag macros' write data, with hold met at the fast corner and
cell area at 80,723 um2 (61%).
