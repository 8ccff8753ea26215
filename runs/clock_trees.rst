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

Useful skew and repair margin: cts-10 to cts-16
-----------------------------------------------

These runs started from the placement of pass 3 (run place-11, commit
59e85c7) in scratch copies of the flow, four or three threads each, and each
changed one setting against run cts-9 of that pass. The flow took the
settings of cts-11 and place-12/cts-15 in commits 9fa6390 and 8d0f0e2.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against cts-9
     - Placed WNS (ps)
     - Setup WNS after the trees (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - cts-9
     - none (pass 3)
     - +13.3
     - -101.4
     - -10.2
     - +0.31
   * - cts-10
     - useful skew 70 ps, skew limit 30 ps
     - +13.3
     - -101.4
     - -10.2
     - +0.31
   * - cts-11
     - useful skew 70 ps, skew limit 100 ps
     - +13.3
     - -83.0
     - -10.2
     - +0.03
   * - cts-12
     - as cts-11, no tree waits for a later one
     - +13.3
     - -84.3
     - -6.4
     - +0.08
   * - cts-13
     - as cts-11, the tool's high effort
     - +13.3
     - -128.4 (stopped)
     - -31.4
     - -53.4
   * - cts-14
     - as cts-11, sink slew aim 70 ps
     - +13.3
     - -83.0
     - -10.2
     - +0.03
   * - place-12, cts-15
     - as cts-11, setup repair to a 100 ps margin
     - +47.5
     - -57.7
     - -0.11
     - -0.04
   * - place-13, cts-16
     - as cts-11, setup repair to a 160 ps margin
     - +32.1
     - -81.9
     - -0.16
     - +0.01

At a skew limit of 30 ps the tree builder kept 42 ps back for what legalizing
and routing add to skew on purpose, so it spent none (CTS-0911), and cts-10
came out equal to cts-9. With room it gained 18.4 ps. The tree's latency
stayed at 334 to 365 ps in every run, so the 5% derates still cost each path
30 to 40 ps. Letting no tree wait for a later one (cts-12) shortened only the
AXI tree, which then needed seven delay buffers instead of four. At high
effort the setup repair of cts-13 began from -362.9 ps at the data columns'
clock gates and left 236 hold misses, so that run was stopped. The margin of
cts-15 has repair keep working on paths that placement already meets, which
is where the trees' derates and skew land.

The SRAM clock advance of cts-4 and cts-5, and of every pass since, was never
built: the clock tree stage found the SRAM clock pins with a filter that keeps
nothing (STA-3486, then STA-9730 on set_clock_latency), so the SRAMs were
clocked at the registers' latency throughout. Hold at their inputs was met by
repair. Since the routed write data of the west half reach the SRAMs late
(-44.5 ps in run route-5), commit 9fa6390 drops the advance rather than mend
the filter.
