Runs
====

Each row is one run of the flow on the full-size ``llc_subbank`` at 709 ps.
Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold slack at the
fast corner (FF), with 5% derates and 21 ps setup and 8 ps hold uncertainty.
The SRAMs have a typical-corner view only, derated by 10% at every corner,
so in every run the slack of paths to and from the SRAMs is an estimate.
Placed runs time estimated wires with ideal clocks, so hold, overflow and DRC
are not measured there (n/m). Clock tree runs time propagated clocks on
estimated wires, global routing runs the global routes, and routed runs the
extracted wires. Overflow is the global router's, in tracks; DRC is the
router's count of markers left. The commit is the one the run was made from;
runs made from a working tree ahead of its commit have none, and runs made
in a scratch copy of the flow say so in their record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Synthesized cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2), utilization
     - Record
   * - place-1
     - none
     - detailed placement
     - 112,136
     - -373
     - -257
     - n/m
     - n/m
     - n/m
     - 77,998, 59%
     - first_placement.rst
   * - place-2
     - none
     - detailed placement
     - about 110,000
     - -341
     - -102
     - n/m
     - n/m
     - n/m
     - 78,563, 59%
     - regions.rst
   * - place-3
     - none
     - detailed placement
     - about 111,000
     - -376
     - -79
     - n/m
     - n/m
     - n/m
     - 78,473, 59%
     - regions.rst
   * - place-4
     - none
     - detailed placement
     - about 111,000
     - -35.0
     - -1.4
     - n/m
     - n/m
     - n/m
     - not kept
     - regions.rst
   * - place-5
     - none
     - detailed placement
     - 116,353
     - -48.9
     - -3.4
     - n/m
     - n/m
     - n/m
     - 79,139, 59%
     - regions.rst
   * - place-6
     - 7ef8b2e
     - detailed placement
     - 116,577
     - -44.2
     - -2.0
     - n/m
     - n/m
     - n/m
     - 79,419, 60%
     - session_placement.rst

   * - place-7
     - 415f011
     - detailed placement
     - 116,331
     - -88.2
     - -13.3
     - n/m
     - n/m
     - n/m
     - 79,479, 60%
     - session_placement.rst

   * - place-8
     - 59778fd
     - detailed placement
     - 116,653
     - -43.4
     - -4.4
     - n/m
     - n/m
     - n/m
     - 79,290, 60%
     - session_placement.rst
   * - cts-1 to cts-6
     - none
     - clock trees on place-6
     - 116,577
     - -440 to -69
     - n/m
     - -98 to +0.3
     - n/m
     - n/m
     - 80,723, 61% (cts-6)
     - clock_trees.rst
   * - route-1
     - none
     - global route on cts-6, detailed routing stopped
     - 116,577
     - n/m
     - n/m
     - n/m
     - 294,528
     - 516,742 after 5 passes
     - n/m
     - congestion.rst
   * - place-9
     - 917c78b
     - detailed placement
     - 101,462
     - +1.7
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,783, 59%
     - routing_passes.rst
   * - cts-7
     - 917c78b
     - clock trees
     - 101,462
     - -43.1
     - -0.2
     - +2.6
     - n/m
     - n/m
     - 77,699, 60%
     - routing_passes.rst
   * - route-2
     - 917c78b
     - global route, detailed routing stopped
     - 101,462
     - -596.6
     - -172.1
     - -3.1
     - 76,839
     - 522,188 after 4 passes
     - 79,087, 61%
     - routing_passes.rst
   * - route-3
     - none
     - global route at 48% utilization (scratch copy, 3 threads)
     - 101,462
     - -89.9 (clock trees)
     - n/m
     - +0.2
     - 1,444
     - n/m
     - n/m
     - routing_passes.rst
   * - place-10
     - ab9e7dc
     - detailed placement at 48%
     - 99,378
     - +18.4
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,652, 51%
     - routing_passes.rst
   * - cts-8
     - ab9e7dc
     - clock trees
     - 99,378
     - -83.7
     - -10.7
     - -0.04
     - n/m
     - n/m
     - 77,697, 52%
     - routing_passes.rst
   * - route-4
     - ab9e7dc through global routing, ba86c7e detailed routing, 8e4989f repair and final views
     - detailed routing, repair, GDS
     - 99,378
     - -108.0
     - -9.9
     - 0.00
     - 1,731
     - 282 (supply vias and spacing)
     - 78,421, 52%
     - routing_passes.rst
   * - signoff-1
     - 8e4989f
     - whole sign-off of route-4, unfinished
     - 99,378
     - n/m (SS not reported)
     - n/m
     - +0.0048 ns at FF
     - n/m
     - 73 V6 spacing markers judged
     - 52% (layout figures)
     - signoff_first.rst
   * - place-11
     - 59e85c7
     - detailed placement, third pass
     - 99,368
     - +13.3
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,609, 51%
     - routing_passes.rst
   * - cts-9
     - 59e85c7
     - clock trees
     - 99,368
     - -101.4
     - -10.2
     - +0.31 ps
     - n/m
     - n/m
     - 77,605, 51%
     - routing_passes.rst
   * - route-5
     - 59e85c7
     - detailed routing, repair, GDS
     - 99,368
     - -101.7
     - -22.8
     - +0.23 ps
     - 289
     - 0
     - 78,081, 52%
     - routing_passes.rst
   * - cts-10 to cts-14
     - none (scratch copies of 59e85c7 with one setting changed)
     - clock trees on place-11
     - 99,368
     - -83.0 best
     - -6.4 best
     - n/m
     - n/m
     - n/m
     - n/m
     - clock_trees.rst
   * - place-12, cts-15
     - none (scratch copy of 59e85c7, setup margin 100 ps)
     - clock trees
     - 99,368
     - -57.7
     - -0.11
     - -0.04 ps
     - n/m
     - n/m
     - 77,661, 52%
     - clock_trees.rst
   * - place-13, cts-16
     - none (scratch copy of 59e85c7, setup margin 160 ps)
     - clock trees
     - 99,368
     - -81.9
     - -0.16
     - +0.01 ps
     - n/m
     - n/m
     - 77,787, 52%
     - clock_trees.rst
   * - place-14
     - d169eb7
     - detailed placement, fourth pass
     - 100,911
     - +45.0
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,900, 51%
     - routing_passes.rst
   * - cts-17
     - d169eb7
     - clock trees
     - 100,911
     - -58.8
     - -0.37
     - -0.03 ps
     - n/m
     - n/m
     - 78,089, 52%
     - routing_passes.rst
   * - route-6
     - d169eb7, repeated on 9ece5df
     - detailed routing, repair, GDS
     - 100,911
     - -52.8
     - -0.24
     - +0.36 ps
     - 31
     - 0
     - 78,302, 52%
     - routing_passes.rst
   * - place-15
     - none (mux hold at the port registers)
     - detailed placement
     - n/m
     - -42.8
     - -19.7
     - n/m
     - n/m
     - n/m
     - 77,435, 51%
     - routing_passes.rst
   * - place-16, cts-18
     - none (split port gates)
     - global routing, stopped
     - n/m
     - -192.8 (trees)
     - -33.4
     - -0.47 ps
     - n/m
     - n/m
     - 78,343, 52%
     - routing_passes.rst
   * - place-17, cts-21
     - none (split response gates)
     - clock trees
     - n/m
     - -133.9
     - -3.9
     - +0.62 ps
     - n/m
     - n/m
     - n/m
     - routing_passes.rst
   * - place-18
     - none (scratch copy of 9ece5df at a 50 ps margin)
     - detailed placement
     - 100,911
     - +37.3
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,816, 51%
     - routing_passes.rst
   * - place-19
     - de9566e
     - detailed placement, fifth pass
     - 100,911
     - +55.4
     - 0.0
     - n/m
     - n/m
     - n/m
     - 76,864, 51%
     - routing_passes.rst
   * - cts-22
     - de9566e
     - clock trees
     - 100,911
     - -50.7
     - -0.45
     - +0.84 ps
     - n/m
     - n/m
     - 77,854, 52%
     - routing_passes.rst
   * - route-7
     - de9566e
     - detailed routing, repair, GDS
     - 100,911
     - -38.3
     - -0.93
     - +1.00 ps
     - 72
     - 0
     - 78,407, 52%
     - routing_passes.rst
   * - signoff-2
     - 59e85c7 (route-5)
     - whole sign-off, stopped after drc
     - 99,368
     - -139.1 at SS
     - n/m
     - -0.4 ps at FF
     - n/m
     - every judged rule met
     - n/m
     - signoff_second.rst
   * - signoff-3
     - 9ece5df (route-6)
     - sign-off without drc
     - 100,911
     - n/m (SS not timed)
     - n/m
     - -0.27 ps at FF
     - n/m
     - not run
     - n/m
     - signoff_second.rst
   * - eco-1
     - c0f50d1
     - timing ECO on route-7, repair, GDS
     - 100,911
     - +0.18
     - 0.00
     - +2.12 ps
     - 72 (route-7)
     - 0
     - 78,430, 52%
     - timing_eco.rst
   * - eco-2
     - 6835107
     - timing ECO on route-7 with the gate moved 55%, repair, GDS
     - 100,911
     - +0.51
     - 0.00
     - +2.12 ps
     - 72 (route-7)
     - 0
     - 78,401, 52%
     - timing_eco.rst
   * - eco-3
     - 61630ac
     - timing ECO on route-7 at the Liberty tables' delays, repair, GDS
     - 100,911
     - -2.19
     - -0.002
     - +0.76 ps
     - 72 (route-7)
     - 0
     - 78,407, 52%
     - timing_eco.rst
   * - signoff-4
     - fa6cd50 (route-7)
     - whole sign-off, stopped after 1 h 40 min to make room for signoff-5
     - 100,911
     - n/m (SS not timed)
     - n/m
     - +7.4 ps at FF
     - n/m
     - not finished
     - n/m
     - signoff_third.rst
   * - signoff-5
     - c0f50d1 (eco-1)
     - whole sign-off, stopped after 1 h 57 min with drc a quarter done
     - 100,911
     - -22.5 at SS, 349 endpoints
     - -1.95
     - +12.2 ps at SS
     - n/m
     - not finished
     - n/m
     - signoff_third.rst
   * - signoff-6
     - 6835107 (eco-2)
     - logic and layout checks, stopped in timing
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - not run
     - n/m
     - signoff_third.rst
   * - signoff-7
     - 61630ac (eco-3)
     - timing checks
     - 100,911
     - -16.9 at SS, 180 endpoints
     - -0.91
     - -0.78 ps at FF
     - n/m
     - not run
     - n/m
     - signoff_third.rst
   * - signoff-8
     - 61630ac (eco-3)
     - routing, macros, lvs, power, ir and drc
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - 127 of 313 windows run
     - n/m
     - signoff_third.rst
   * - grid-1
     - aaa4f7d
     - whole flow with the new power grid, every stage timed at the tables' delays, port buffers put back; GDS
     - 100,911
     - -46.74
     - -0.147
     - +5.02 ps
     - 148
     - 0
     - 78,800, 52%
     - power_grid.rst, timing_eco.rst
   * - gates-1
     - none (aaa4f7d and a trial script)
     - grid-1 with the gates that input pins enable split into copies before the trees; stopped in routed repair
     - 100,911
     - -212.25 (global routing)
     - -21.86
     - +1.97 ps
     - n/m
     - n/m
     - 78,514, 52%
     - timing_eco.rst
   * - split-1
     - none (aaa4f7d and a trial script)
     - timing ECO on grid-1 with those gates split over a level of their trees; GDS
     - 100,911
     - -75.36
     - -2.304
     - +0.51 ps
     - 148 (grid-1)
     - 0
     - 78,829, 52%
     - timing_eco.rst
   * - eco-4
     - d6b38aa
     - timing ECO on grid-1 with the plain gate at the request entries; GDS
     - 100,911
     - -29.47
     - -0.217
     - +0.83 ps
     - 148 (grid-1)
     - 0
     - 78,837, 52%
     - timing_eco.rst
   * - signoff-9
     - 9c7fe2a (eco-3)
     - whole sign-off; ended by the kernel's memory limit after power, before ir and routing
     - 100,911
     - -16.9 at SS, 180 endpoints
     - -0.91
     - -0.78 ps at FF
     - n/m
     - passed, 313 windows
     - n/m
     - signoff_fourth.rst
   * - signoff-10, signoff-11
     - aaa4f7d (grid-1)
     - stopped after a few minutes for eco-4
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - not run
     - n/m
     - signoff_fourth.rst
   * - signoff-12
     - d6b38aa (eco-4)
     - whole sign-off; ended by the kernel's memory limit after equiv
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - not run
     - n/m
     - signoff_fourth.rst
   * - signoff-13
     - d6b38aa (eco-4)
     - layout, timing, power and ir checks, no drc
     - 100,911
     - -35.7 at SS, 356 endpoints
     - -1.53
     - +1.4 ps at FF (func)
     - n/m
     - not run
     - n/m
     - signoff_fourth.rst
   * - signoff-14
     - d6b38aa (eco-4)
     - slack and electrical; stopped after 15 minutes to leave memory to signoff-15
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - not run
     - n/m
     - signoff_fourth.rst
   * - signoff-15
     - d6b38aa (eco-4)
     - ir alone
     - 100,911
     - n/m
     - n/m
     - n/m
     - n/m
     - not run
     - n/m
     - signoff_fourth.rst, power_grid.rst
   * - rtl-1
     - none (5741bc7 and the working tree)
     - request change and response select at each bit; stopped in repair after the ECO
     - 102,062
     - -156.19 (routed)
     - -66.17
     - n/m
     - n/m
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-2
     - none (5741bc7 and the working tree)
     - request change; stopped in routed repair
     - 101,034
     - -128.30 (global routing)
     - -6.67
     - n/m
     - 3,793
     - 200 after 20 rounds
     - n/m
     - rtl_change.rst
   * - rtl-3
     - none (5741bc7 and a scratch copy)
     - rtl-1 with rsp_ready as the last select; stopped in detailed routing
     - 103,596
     - -164.23 (global routing)
     - -106.16
     - n/m
     - n/m
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-4
     - none (a99e68f with the fixed outline)
     - fixed outline; GDS
     - 101,034
     - -23.42
     - -0.676
     - +5.11 ps
     - 456
     - 0, five rings
     - 78,668, 52%
     - rtl_change.rst
   * - rtl-5
     - none (rtl-4 and BUFx6f port buffers)
     - GDS
     - 101,034
     - -62.96
     - -0.673
     - +5.02 ps
     - 456
     - 0, seven rings
     - 78,659, 52%
     - rtl_change.rst
   * - rtl-6
     - none (rtl-5 and a response register region)
     - stopped in detailed routing
     - 101,034
     - -530.34 (global routing)
     - -77.40
     - n/m
     - n/m
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-7
     - none (as ce2a6d2)
     - rings opened; GDS
     - 101,034
     - -62.91
     - -0.670
     - +5.04 ps
     - 456
     - 0
     - 78,659, 52%
     - rtl_change.rst
   * - rtl-8
     - none (rtl-7 and a region over the east half)
     - stopped at global routing
     - 101,034
     - -258.31 (global routing)
     - n/m
     - n/m
     - 4,292
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-9
     - none (as 76a27a2)
     - port registers pulled to their pins; GDS
     - 101,034
     - -39.49
     - -3.53
     - +4.93 ps
     - 438
     - 0
     - 78,794, 52%
     - rtl_change.rst
   * - rtl-10
     - none (rtl-9 and the select of rtl-3)
     - stopped in detailed routing
     - 103,596
     - -137.18 (global routing)
     - -62.24
     - n/m
     - n/m
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-11
     - 51aa5a8
     - no gate move in the ECO; GDS
     - 101,034
     - -54.76
     - -0.075
     - +5.13 ps
     - 438
     - 0
     - 78,777, 52%
     - rtl_change.rst
   * - rtl-12
     - none (51aa5a8 and the working tree)
     - four response output gates; stopped in detailed routing
     - 101,107
     - -284.85 (global routing)
     - -64.08
     - n/m
     - 2,181
     - n/m
     - n/m
     - rtl_change.rst
   * - signoff-16
     - 5741bc7 (eco-4)
     - whole sign-off; SIGNOFF FAIL (slack, clocks, a stale pending row)
     - 100,911
     - -35.7 at SS, 356 endpoints
     - -1.53
     - +1.4 ps at FF (func and shift)
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_fifth.rst
   * - rtl-13
     - none (892d2e1 and the working tree)
     - eight response line gates with copies of rsp_valid; stopped at global routing
     - 101,505
     - -161.57 (clock trees)
     - -19.55
     - n/m
     - n/m
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-14
     - none (892d2e1 and the working tree)
     - sixteen response line gates and a hit/ID gate; stopped in detailed routing
     - 101,669
     - -663.02 (global routing)
     - -179.46
     - n/m
     - 23,938 after repair
     - n/m
     - n/m
     - rtl_change.rst
   * - rtl-15
     - none (892d2e1 and the working tree)
     - ECO on rtl-11's routed database: budgets on extracted wires, rsp_ready at SE; GDS
     - 101,034
     - -34.20
     - -0.33
     - +4.68 ps
     - 438
     - 0
     - 78,786, 52%
     - timing_eco.rst
   * - rtl-16
     - none (892d2e1 and the working tree)
     - port register walk of eight cells; GDS
     - 101,034
     - -49.09
     - -7.10
     - +5.01 ps
     - 459
     - 0
     - 78,220, 52%
     - rtl_change.rst
   * - rtl-17
     - 0bf5f44
     - rtl-15 with the pin's BUFx12f and the gate split; GDS
     - 101,034
     - -8.13
     - -0.039
     - +5.03 ps
     - 438
     - 0
     - 78,788, 52%
     - timing_eco.rst
   * - rtl-18
     - none (95e2c05 and the working tree)
     - rtl-17 with 183 weak drivers sized up in the ECO; GDS, not kept
     - 101,034
     - -9.96
     - -0.055
     - +5.14 ps
     - 438
     - 0
     - 78,793, 52%
     - timing_eco.rst
   * - rtl-19
     - none (14035a7 and the working tree)
     - occupancy registers behind their own gate; global routing, stopped
     - 100,985
     - -678.5 (global routes)
     - -71.7
     - n/m
     - 12,984
     - n/m
     - 78,318, 52%
     - rtl_change.rst
   * - rtl-20
     - none (14035a7 and the working tree)
     - rtl-19 with spine corridors during global placement; global routing, stopped
     - 100,985
     - -521.6 (global routes)
     - -274.1
     - n/m
     - 45,956
     - n/m
     - 78,437, 52%
     - rtl_change.rst
   * - rtl-21
     - none (14035a7 and the working tree)
     - rtl-19 with 5% of M5 to M7 kept; global routing, stopped
     - 100,985
     - -681.3 (global routes)
     - -100.7
     - n/m
     - 6,680
     - n/m
     - 78,335, 52%
     - rtl_change.rst
   * - rtl-22
     - 4ef56a3
     - rtl-17 with the repair on the kit's parasitics; GDS
     - 101,034
     - -10.13 (-15.17 on the kit's parasitics)
     - -0.146 (-0.069)
     - +5.18 ps
     - 438
     - 0
     - 79,008, 52%
     - timing_eco.rst
   * - rtl-23
     - a24b523
     - rtl-22's timing ECO database with the gate copies mended before the
       repair rounds; GDS
     - 101,034
     - -10.05 (-7.35 on the kit's parasitics)
     - -0.075 (-0.025)
     - +5.05 ps
     - 438
     - 0
     - 79,013, 52%
     - timing_eco.rst
   * - rtl-24
     - none
     - global routing; rtl-19 at placement density 0.70
     - 100,985
     - -123.9 (global routes)
     - -45.9
     - n/m
     - 3,265
     - n/m
     - 78,192, 52%
     - rtl_change.rst
   * - rtl-25
     - none
     - global routing; rtl-24 with the port register walk at eight cells
     - 100,985
     - -132.5 (global routes)
     - -22.0
     - n/m
     - 3,893
     - n/m
     - 78,017, 52%
     - rtl_change.rst
   * - rtl-26
     - 07a8f46
     - rtl-23 with hold padding taken off the input paths within 4 ps; GDS
     - 101,034
     - -10.14 (-7.33 on the kit's parasitics)
     - -0.044 (-0.025)
     - +5.35 ps
     - 438
     - 0
     - 79,012, 52%
     - timing_eco.rst
   * - outline-56
     - none
     - global routing; the core sized for 56% at 3:1 (623.1 x 207.9 um), four threads
     - 101,034
     - -236.9 (global routes)
     - -139.2
     - +0.20 ps
     - 48,540
     - n/m
     - 78,376, 61%
     - congestion.rst
   * - rtl-27
     - 168971e
     - detailed routing, stopped; the victim order change placed afresh
     - 101,153
     - -189.9 (global routes)
     - -46.6
     - n/m
     - 7,109
     - 321,331 before the sixth pass
     - 78,448, 52%
     - victim_order.rst
   * - rtl-28
     - cc6628f
     - timing ECO; placement started from rtl-26's registers
     - 101,153
     - -54.66
     - -1.90
     - +0.11 ps
     - 386
     - 0
     - 78,745, 52%
     - victim_order.rst
   * - rtl-29
     - none
     - GDS; the guess terms in registers of their own, the gate copy step
       taking the longest delay
     - 100,880
     - -35.81 (-34.06 on the kit's parasitics)
     - -2.64 (-1.51)
     - +5.45 ps (-5.28 ps)
     - 233
     - 0
     - 78,719, 52%
     - victim_order.rst
   * - rtl-30
     - 15120fd
     - timing ECO, stopped; the netlist of the freeze with the change
       carried in
     - 101,148
     - -107.75
     - -38.07
     - -33.69 ps
     - 295
     - n/m
     - n/m
     - victim_order.rst
   * - rtl-31
     - none (a scratch copy of 15120fd at high effort, seven threads)
     - GDS; rtl-30 at high effort in every step
     - 101,148
     - -2.93 (-4.45 on the kit's parasitics)
     - -0.011 (-0.004)
     - +7.96 ps (+7.67 ps)
     - 260
     - 0
     - 78,769, 52%
     - victim_order.rst
   * - rtl-32
     - 3d1170d
     - GDS; rtl-31 with a gate margin of 5 ps after the timing ECO
     - 101,148
     - +1.38 (+2.64 on the kit's parasitics)
     - 0 (0)
     - +7.70 ps (+7.53 ps)
     - 260
     - 0
     - 78,754, 52%
     - victim_order.rst
   * - rtl-33
     - 20a5127
     - GDS; the counted victim guess, placement from rtl-26's registers
     - 101,454
     - -29.01 (-28.11 on the kit's parasitics)
     - -0.041 (-0.039)
     - +5.18 ps (+5.03 ps)
     - 295
     - 0
     - n/m
     - guess_in_flight.rst
   * - rtl-34
     - none
     - repair after the timing ECO with copies moved below their buffers, stopped before the kit stage
     - 101,454
     - -15.06
     - -0.052
     - +5.08 ps
     - 295
     - 0
     - 78,580, 52%
     - guess_in_flight.rst
   * - rtl-35
     - none
     - GDS; placement from rtl-32's registers
     - 101,454
     - -12.07 (-9.91 on the kit's parasitics)
     - -0.068 (-0.043)
     - +6.27 ps (+6.00 ps)
     - 166
     - 0
     - n/m
     - guess_in_flight.rst
   * - rtl-36
     - none
     - GDS; rtl-35 with every gate copy that meets taking moved registers
     - 101,454
     - -10.70 (-8.07 on the kit's parasitics)
     - -0.026 (-0.009)
     - +6.31 ps (+5.99 ps)
     - 166
     - 0
     - n/m
     - guess_in_flight.rst
   * - rtl-37
     - f5025c2
     - GDS; rtl-36 with a copy that meets delayed only where its registers can take it
     - 101,454
     - +1.34 (+2.72 on the kit's parasitics)
     - 0 (0)
     - +6.28 ps (+5.99 ps)
     - 166
     - 0
     - 79,334, 53%
     - guess_in_flight.rst
   * - rtl-38
     - 9cb9ccb
     - GDS; rtl-37 with the port registers kept within 30 ps of the mean clock arrival
     - 101,454
     - +0.52 (+1.87 on the kit's parasitics)
     - 0 (0)
     - +5.02 ps (+5.59 ps)
     - 166
     - 0
     - 79,325, 52%
     - guess_in_flight.rst
   * - rtl-39
     - none
     - GDS; rtl-38's timing ECO, pulled registers on leaf buffers of their own on the net feeding the copy's leaves
     - 101,454
     - -1.04 (+1.86 on the kit's parasitics)
     - -0.001 (0)
     - +5.54 ps (+5.98 ps)
     - 166
     - 0
     - 79,334, 53%
     - guess_in_flight.rst
   * - rtl-40
     - none
     - GDS; as rtl-39, the leaf buffers under a BUFx12f branch on the copy's output
     - 101,454
     - -1.46 (+1.97 on the kit's parasitics)
     - -0.001 (0)
     - +6.31 ps (+6.01 ps)
     - 166
     - 0
     - 79,336, 53%
     - guess_in_flight.rst
   * - rtl-41
     - none
     - GDS; as rtl-40 with a BUFx8 branch
     - 101,454
     - -1.53 (+2.48 on the kit's parasitics)
     - -0.002 (0)
     - +6.16 ps (+5.98 ps)
     - 166
     - 0
     - 79,332, 53%
     - guess_in_flight.rst
   * - rtl-42
     - 571dab9
     - GDS; as rtl-40, the branch under a gate copy of its own beside the copy that meets
     - 101,454
     - +1.09 (+2.42 on the kit's parasitics)
     - 0 (0)
     - +5.14 ps (+5.79 ps)
     - 166
     - 0
     - 79,327, 53%
     - guess_in_flight.rst
   * - rtl-43
     - 07f7e81
     - global routing; the line-size guess with a flag for each segment, stopped
     - 102,912
     - -207.4
     - -15.6
     - +1.91 ps after repair
     - 906
     - n/m
     - 78,847, 52%
     - guess_sizes.rst
   * - rtl-44
     - 725d691
     - GDS; each line compared in TA with the limit that the sizes in flight leave
     - 102,274
     - -12.00 (-11.29 on the kit's parasitics before the kit stage)
     - -0.027
     - -11.59 ps (+3.74 ps before the kit stage)
     - 194
     - 0
     - 79,402, 53%
     - guess_sizes.rst
   * - split-1
     - none
     - repair after the timing ECO, stopped; rtl-44's routed design, gate copies split over two levels
     - 102,274
     - -110.07 after the timing ECO
     - -1.20
     - +1.81 ps
     - 194
     - n/m
     - n/m
     - guess_sizes.rst
   * - rtl-45
     - none
     - GDS; rtl-44's timing ECO, a gate copy that no delay mends moves, kit stage hold margin 3 ps
     - 102,274
     - -10.76 (-8.75 on the kit's parasitics)
     - -0.013
     - -5.79 ps (+4.53 ps)
     - 194
     - 0
     - 79,306, 52%
     - guess_sizes.rst
   * - rtl-46
     - none
     - GDS; as rtl-45, kit stage repairs hold only where it misses
     - 102,274
     - -10.09 (-8.75 on the kit's parasitics)
     - -0.021
     - -5.96 ps (+4.53 ps)
     - 194
     - 0
     - 79,219, 52%
     - guess_sizes.rst
   * - rtl-47
     - none
     - GDS; as rtl-46, input paths spared before the kit stage's repairs
     - 102,274
     - -10.09 (-8.75 on the kit's parasitics)
     - -0.073
     - -5.65 ps (+4.53 ps)
     - 194
     - 0
     - 79,223, 52%
     - guess_sizes.rst
   * - rtl-48
     - c2bf399
     - GDS; as rtl-47, hold repaired once more on the router's extraction
     - 102,274
     - -10.11 (-11.43 on the kit's parasitics of the final layout)
     - -0.076
     - +5.52 ps (+4.75 ps)
     - 194
     - 0
     - 79,231, 52%
     - guess_sizes.rst
   * - rtl-49
     - ef6948c
     - GDS; as rtl-48, SLVT cells with more than 120 ps of setup slack take the LVT flavour
     - 102,274
     - -10.11 (-24.59 on the kit stage's reading of cut nets)
     - -0.076
     - +5.52 ps (+4.53 ps)
     - 194
     - 0
     - 79,231, 52%
     - guess_sizes.rst
   * - rtl-50
     - none
     - GDS; rtl-49's routed design, the central gate copy's port registers moved beside the copy by the pins and its clock delayed
     - 102,274
     - -14.07 (-7.66 on the kit's parasitics of the final layout)
     - -0.103
     - +4.37 ps
     - 194
     - 0
     - 79,274, 52%
     - kit_rounds.rst
   * - rtl-51
     - none
     - GDS; as rtl-50, the kit stage in two rounds, input paths within 8 ps padded again in SLVT, a longer clock delay for a gate copy that misses
     - 102,274
     - -12.12 (-6.84)
     - -0.109
     - +5.38 ps (+4.93 ps)
     - 194
     - 0
     - 79,285, 52%
     - kit_rounds.rst
   * - rtl-52
     - none
     - GDS; as rtl-51, the gate copies' enable net held, no longer delay, input paths within 12 ps padded again
     - 102,274
     - -7.92
     - -0.046
     - +5.39 ps
     - 194
     - 0
     - 79,293, 52%
     - kit_rounds.rst
   * - rtl-53
     - 726a9f7
     - GDS; as rtl-52, the last ends from registers mended, input paths within 30 ps padded again
     - 102,274
     - -0.59 (+0.76 on the kit's parasitics of the final layout)
     - -0.001
     - +4.17 ps (+3.93 ps)
     - 194
     - 0
     - 79,355, 53%
     - kit_rounds.rst
   * - claims-1
     - none (working tree of the victim guess's claims and credit, four compares at TA)
     - repair after the timing ECO; not kept
     - n/m
     - -73.21 (router)
     - -5.65
     - n/m
     - 5,300 (the repair's edits)
     - n/m
     - n/m
     - guess_claims.rst
   * - rtl-54
     - 4d283e4
     - GDS; the victim guess's claims and credit, one-corner port references and slew repair in the kit stage
     - 103,364
     - -10.25 (-7.50 in the one-corner timing of make views)
     - n/m
     - +5.19 ps (+4.72 ps)
     - 247
     - 0
     - n/m
     - guess_claims.rst
   * - rtl-55
     - 818e45a
     - GDS; as rtl-54 from its repair after the ECO, SLVT hold buffers alone in the kit stage
     - 103,364
     - -26.37 (+3.94 in the one-corner timing of make views)
     - n/m
     - +3.62 ps (+3.05 ps)
     - 247
     - 0
     - n/m, 52.6%
     - guess_claims.rst
   * - rtl-56
     - 97a4972
     - GDS; the victim guess's growth credit, final threshold swaps
     - 103,275
     - -1.66 (+0.53 after the final swaps, one-corner; sign-off +0.538)
     - -0.003
     - +4.92 ps (sign-off +3.647 ps)
     - 481
     - 0
     - 79,280, 52.5%
     - guess_growth.rst
   * - rtl-57
     - 2480e1f
     - GDS; as rtl-56 from its timing ECO, the gate copy by the response pins kept within the port window
     - 103,275
     - -2.58 (-0.18 after the final swaps, one-corner)
     - -0.003
     - +4.65 ps (+4.41 ps)
     - 481
     - 0
     - 79,228, 52.4%
     - guess_growth.rst
   * - signoff-17
     - 892d2e1 (rtl-11)
     - whole sign-off; SIGNOFF OPEN (slack only)
     - 101,034
     - -44.3 at SS, 8 endpoints
     - -0.117
     - +2.1 ps (figure)
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_sixth.rst
   * - signoff-18
     - 892d2e1 (rtl-15)
     - slack and clocks only; stopped after slack
     - 101,034
     - -33.3 at SS, 16 endpoints
     - -0.127
     - met
     - n/m
     - n/m
     - n/m
     - signoff_sixth.rst
   * - signoff-19
     - 95e2c05 (rtl-17)
     - equivalence and gate-level simulation only; both pass
     - 101,034
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_sixth.rst
   * - signoff-20
     - 95e2c05 (rtl-17)
     - slack and clocks only; clocks without a verdict at this record
     - 101,034
     - -19.4 at SS, 9 endpoints
     - -0.108
     - +4.0 ps at FF (func and shift)
     - n/m
     - n/m
     - n/m
     - signoff_sixth.rst
   * - signoff-21
     - 14035a7 (rtl-17)
     - whole sign-off; SIGNOFF OPEN (slack only)
     - 101,034
     - -19.4 at SS, 9 endpoints
     - -0.108
     - +4.0 ps (figure)
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_seventh.rst
   * - signoff-22
     - 4ef56a3 (rtl-22)
     - slack only
     - 101,034
     - -12.8 at SS, 4 endpoints
     - -0.027
     - +5.1 ps (figure)
     - n/m
     - n/m
     - n/m
     - signoff_seventh.rst
   * - signoff-23
     - 4ef56a3 (rtl-22)
     - equivalence and gate-level simulation only; both pass
     - 101,034
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_seventh.rst
   * - signoff-24
     - f9db742 (rtl-22)
     - whole sign-off; SIGNOFF OPEN (slack only)
     - 101,034
     - -12.8 at SS, 4 endpoints
     - -0.027
     - +5.1 ps (figure)
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_eighth.rst
   * - signoff-25
     - a24b523 (rtl-23)
     - slack and electrical only
     - 101,034
     - -2.07 at SS, 25 endpoints
     - -0.024
     - +4.7 ps (figure)
     - n/m
     - n/m
     - n/m
     - signoff_eighth.rst
   * - signoff-26
     - a24b523 (rtl-23)
     - equivalence and gate-level simulation only; both pass
     - 101,034
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_eighth.rst
   * - signoff-27
     - 07a8f46 (rtl-26)
     - slack and electrical only; every timing item met, the check failed on its stale pending row
     - 101,034
     - +1.4 at SS, no end misses
     - 0
     - +4.6 ps (figure)
     - n/m
     - n/m
     - n/m
     - signoff_eighth.rst
   * - signoff-28
     - 07a8f46 (rtl-26)
     - equivalence and gate-level simulation only; both pass
     - 101,034
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_eighth.rst
   * - signoff-30
     - 304d3fd (rtl-26)
     - whole sign-off; SIGNOFF PASS
     - 101,034
     - +1.4 at SS, no end misses
     - 0
     - +4.6 ps (figure)
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_ninth.rst
   * - signoff-31
     - 33f40dc (rtl-31)
     - whole sign-off, stopped after DRC, before the timing checks
     - 101,148
     - n/m
     - n/m
     - n/m
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_tenth.rst
   * - signoff-32
     - 3d1170d (rtl-32)
     - whole sign-off; SIGNOFF PASS
     - 101,148
     - +5.1 at SS, no end misses
     - 0
     - +6.1 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_tenth.rst
   * - signoff-37
     - f5025c2 (rtl-37)
     - whole sign-off, stopped after the rtl check, before the layout checks
     - 101,454
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_eleventh.rst
   * - signoff-38
     - 9cb9ccb (rtl-38)
     - whole sign-off; SIGNOFF FAIL (clocks: clock slew at TT, 72.4 ps on the worst of 15 pins, against 60)
     - 101,454
     - +2.6 at SS, no end misses
     - 0
     - +5.6 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_eleventh.rst
   * - signoff-42
     - 571dab9 (rtl-42)
     - whole sign-off; SIGNOFF PASS
     - 101,454
     - +2.5 at SS, no end misses
     - 0
     - +5.7 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_twelfth.rst
   * - signoff-48
     - d213d2b (rtl-48)
     - whole sign-off; SIGNOFF FAIL (slack: setup at SS, -11.4 ps at the central gate copy's enable, 51 ends)
     - 102,274
     - -11.4 at SS, 51 endpoints
     - -0.086
     - +4.7 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_thirteenth.rst
   * - slack-53
     - 726a9f7 (rtl-53)
     - slack check alone; FAIL (setup at SS, 4 ends)
     - 102,274
     - -1.32 at SS, 4 endpoints
     - -0.003
     - +3.9 ps
     - n/m
     - n/m
     - n/m
     - signoff_fourteenth.rst
   * - signoff-53
     - 726a9f7 (rtl-53)
     - whole sign-off; failed slack and electrical (slew, 9 pins), 19 checks passed, stopped before the rest ended
     - 102,274
     - -1.32 at SS, 4 endpoints
     - -0.003
     - +3.9 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_fourteenth.rst
   * - signoff-54
     - 4d283e4 (rtl-54)
     - whole sign-off, stopped after 54 minutes; 13 checks had passed
     - 103,364
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_fifteenth.rst
   * - signoff-55
     - 818e45a (rtl-55)
     - whole sign-off, ended without a verdict after 8,438 s; slack (36 of 36 items) and 16 other checks had passed
     - 103,364
     - passed (figure not kept)
     - n/m
     - passed (figure not kept)
     - n/m
     - n/m
     - n/m
     - signoff_fifteenth.rst
   * - slack-56
     - 97a4972 (rtl-56)
     - slack and electrical checks alone; both passed
     - 103,275
     - +0.538 at SS
     - 0
     - +3.647 ps
     - n/m
     - n/m
     - n/m
     - signoff_fifteenth.rst
   * - signoff-56
     - 192f18f (rtl-56)
     - whole sign-off, stopped after 3,672 s; 14 checks had passed
     - 103,275
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - signoff_fifteenth.rst
   * - signoff-57
     - 2480e1f (rtl-57)
     - whole sign-off; FAIL on slack alone (setup at SS, 1 end), 28 checks passed
     - 103,275
     - -0.321 at SS, 1 endpoint
     - -0.0003
     - +4.401 ps
     - n/m
     - passed (313 windows)
     - n/m
     - signoff_fifteenth.rst

Global placement overflow in place-6 was 0.099 at the end of timing-driven
placement, 0.097 in place-7 and 0.099 in place-8; the routing overflow of later runs is the global router's.
