Runs rtl-56 and rtl-57: the victim guess's credit of lines that grow
====================================================================

These runs take the victim guess's growth credit (commit f24f9d8) through
layout, with the final threshold swaps of commit 192f18f and, on rtl-57, the
port window of commit 2480e1f for the moved gate copy, and rtl-57 into the
whole sign-off run signoff-57 (runs/signoff_fifteenth.rst). "Kit" readings
are timing on the kit's parasitics that OpenROAD extracts; "one-corner"
readings come from an OpenROAD session that holds one corner, as sign-off's
sessions do; "router" is the layout tool's own extraction.

The RTL change and the bench
----------------------------

The guess gave the first and last fills or writes in flight a credit only
when the tag row read at TA held their line at the new size or larger, and
otherwise counted the whole new size, though a refill of a present line adds
only its growth. The fill_rate test times two new streams of 40 rows, each
one row after the other and spread over the rows: fills, and writes, of the
four 4-segment lines of a present super-block at 5 segments into rows of 18
segments with a dirty line of another super-block.

.. list-table::
   :header-rows: 1

   * - Stream
     - Before (RTL of commit 816cdc4)
     - After (commit f24f9d8)
   * - fills of C0 to C3 at 5 segments, one row after the other
     - 2.969 cycles a fill: the test fails there and stops
     - 1.987
   * - the same, spread over the rows
     - not reached
     - 1.987
   * - writes of C0 to C3 at 5 segments, both orders
     - not reached
     - 1.987

TA now adds up the sizes in flight in one sum from registers and takes from
the tag row, for each claim stage that holds a fill or write, the smaller of
its line's present and new sizes; RD adds the two credits to the room that
the sum leaves before it picks the segment of the line-end thermometer. The
other rates of the test are unchanged, and the twelve bench runs pass, the
victim order cases among them. The pipeline model follows the change, and a
new cover shows the growth credit turning the guess off in 220 reached
states (Model checking of the sub-bank).

Sign-off's mutant draw on this RTL left a survivor that inverts bit 1 of
the claims' line numbers in the logic of the last claim; the streams above
refill all four lines at one size, so lines 0 and 2 give the same credit.
Commit 97a4972 adds a stream that refills lines 0 and 1 of C at 8 segments
into rows of 18 with lines 2 and 3 absent: 1.975 cycles a fill in both
orders, and 2.937 one row after the other with bit 1 of both claims' line
numbers set by hand, where the test fails. That stream has one fill of its
row in flight at each TA, so sign-off's mutation of the last claim alone
survived it too (signoff-57). Commit 9523b90 adds a stream that refills the
two lines twice each: 1.987 cycles a fill in both orders, and 2.478 one row
after the other with the last claim's bit 1 inverted by hand, where the test
fails. Sign-off's mutant check has not run on that bench.

A trial that took each claim's size field from the tag row at TA and formed
the credit in RD instead was laid out up to the repair after the timing ECO
and not kept: -50.85 ps there with TNS -6.51 ns, against -15.39 ps and
-0.12 ns for the form of commit f24f9d8.

rtl-56: the layout
------------------

The flow of commit 818e45a, on a new build machine, took the RTL from
synthesis to GDS in about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
   * - clock trees
     - -82.23 / +2.46 ps, TNS -0.86 ns (rsp_ready into the response output
       gate; the worst inner end rd_credit[1][1] from the tag macros at
       -12.88 ps)
   * - global routing
     - -153.36 / +3.60 ps, TNS -3.64 ns, 481 tracks of overflow
   * - detailed routing and repair
     - -71.13 / +3.30 ps, TNS -0.49 ns; 0 violations
   * - timing ECO
     - -19.96 / -0.42 ps, TNS -0.33 ns
   * - repair after the ECO (router)
     - -15.39 / +5.18 ps, TNS -0.12 ns (rd_late_at[13] from the tag macros)
   * - kit round 1, after its edits
     - -4.78 / +4.67 ps (router)
   * - kit round 2, before and after its edits (kit, one-corner references)
     - -2.78 / +4.08 ps
   * - kit round 2, router
     - -1.66 / +4.92 ps
   * - one-corner timing of the kit stage's layout, with the drivers of the
       constraints read before the reference registers are chosen
     - -0.03 ps at req_data[494] into request entry 0, behind seven SLVT hold
       buffers into an RVT flip-flop; nine more request inputs within 2 ps
   * - final threshold swaps (kit, one-corner references of that layout)
     - -0.06 before, +0.53 ps after at SS; +3.65 ps at FF
   * - ``make views`` on the final layout
     - -2.28 ps at SS and +3.65 ps at FF

The kit stage's second round timed setup from
u_segment_allocator.al_tag_row[158]; the sessions on the final layout choose
u_victim_stage.station_data[26]. The final threshold swaps took 15 cells to
SLVT, one of them, the RVT flip-flop of req_data[494], to LVT for hold.

``make views`` reads the constraints without their set_driving_cell lines,
for the timing model, and adds the drivers afterwards; its slow session then
reads 2.3 to 2.8 ps worse than a session that reads the constraints as
written, on the same layout and parasitics (-2.85 against -0.03 ps before
the swaps, -2.28 against +0.53 after).

SLVT takes 29.4% of 151,012 logic cells, against the specification's 32%;
utilization is 52.5% of the core. Port registers stand -6.0 to +7.0 ps from
the mean clock arrival at SS (request), -8.5 to +37.1 ps (response) and
-9.5 to +6.6 ps (victim); at FF -8.5 to +3.8, -2.3 to +27.0 and -4.7 to
+10.9 ps (``make layout-figures``). The routed check passes (kit -2.78 ps,
router -1.66 ps against the -30 ps bar; hold +4.08 and +4.92 ps). The pin
order moved by 1,684 lines and was written again (commit 7cb7ffe).

Sign-off's slack and electrical checks alone on rtl-56 (``signoff run
signoff/llc_subbank.toml --only slack,electrical -j 4``, run slack-56)
passed: setup +0.538 ps and hold +3.647 ps, the figures of the final
threshold swaps' session, not those of ``make views``; no pin over the slew
limit. A whole sign-off run started on rtl-56 was stopped after 3,672 s,
when the port registers' clock offsets below called for rtl-57; 14 checks
had passed by then (lock, size, structure, coverage, design, bench, equiv,
gatesim, rtl, mutants, crossings, grid, placement, macros).

The response port registers stood up to +37.1 ps from the registers' mean
clock arrival at SS, against sign-off's 35.45 ps (5% of the period): a
one-corner timing of the final layout found 53 response registers beyond
it. The repair after the timing ECO had moved the copy of the response
output gate by the response pins (eco_split_1, 464 port registers) 60% of
the way to rsp_ready's buffer, where the lesser of its enable and launch
slacks was best; on estimated wires that put its port registers up to
34.8 ps after the mean arrival, against 24.6 ps where it stood.

rtl-57: the gate copy kept within the port window
-------------------------------------------------

Commit 2480e1f lets the copy move only where its port registers stay within
30 ps; it stays 30% of the way (estimated +28.3 ps, enable +6.0 ps). The run
starts from rtl-56's timing ECO; the stages before it are rtl-56's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
   * - repair after the ECO (router)
     - -16.44 / +5.19 ps, TNS -0.10 ns
   * - kit round 1, before its edits (kit, one-corner references)
     - -18.94 / +4.35 ps
   * - kit round 1, after its edits (router)
     - -2.70 / +4.79 ps
   * - kit round 2, before and after its edits (kit)
     - -3.29 / +4.43 ps, then -0.74 / +3.88 ps
   * - kit round 2, router
     - -2.58 / +4.65 ps
   * - final threshold swaps (kit, one-corner references of that layout)
     - -0.18 / +4.41 ps; no cell to swap

The end that misses is the enable of the gate copy beside eco_split_1 for
the pulled port registers (pull_eco_split_1), from rsp_ready through its
BUFx12f_ASAP7_75t_SL buffer: -0.18 ps. Trials on the final database, timed
on the kit's parasitics, made it worse: rsp_ready's buffer as BUFx16f
-1.41 ps, BUFx24 -5.06, BUFx10 -3.69, BUFx6f -5.23; the copies' clock buffer
in RVT -2.85 ps and in LVT -10.55 ps, with the response outputs missing by
up to 12.6 ps; a sizing-only setup repair changed nothing. SLVT takes 29.4%
of 150,382 logic cells; the routed check passes (kit -0.74 ps, router
-2.58 ps; hold +3.88 and +4.65 ps), and the pin order is rtl-56's.
