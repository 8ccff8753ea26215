Runs claims-1, rtl-54 and rtl-55: the victim guess's claims and credit
=======================================================================

These runs take the victim guess's change (commit 816cdc4) through layout and
sign-off, together with the repair of the two sign-off failures of rtl-53:
setup at SS, -1.32 ps on four ends in sign-off's slack check (slack-53), and
slew at SS, up to 424.4 ps against 320 ps on nine pins of two nets that the
kit stage's first round had rerouted (signoff-53). "Kit" readings are timing
on the kit's parasitics that OpenROAD extracts; "one-corner" readings come
from an OpenROAD session that holds one corner, as sign-off's sessions do;
"router" is the layout tool's own extraction, which the routed check reads.

The RTL change and the bench
----------------------------

The guess counted the first and last fills or writes in flight of another
super-block as two super-tags when both were of one super-block, and added
the whole line size of every fill or write in flight even when the tag row
read at TA already held its line. The fill_rate test of the bench times three
new streams of 40 rows, each one row after the other and spread over the
rows:

.. list-table::
   :header-rows: 1

   * - Stream
     - Before (commit cf017de's RTL)
     - After (commit 816cdc4)
   * - fills of lines 0 and 1 of two new super-blocks into rows with two free
       super-tags
     - 2.478 cycles a fill, one row after the other: the test fails there
       and stops
     - 1.987, both orders
   * - fills of lines 0 and 1 of a new super-block and line 1 of two others
       into rows with one free super-tag
     - not reached (the run stops at the first failure)
     - 1.987, both orders
   * - refills of the four 4-segment lines of a present super-block into
       rows of 18 segments
     - not reached
     - 1.987, both orders

The other rates of the test are unchanged (1.983 to 1.997), and the twelve
bench runs pass, the victim order cases among them (write, invalidate and
fill on three edges; a write and a fill that evicts its super-block one to
three cycles later; victim channel open, blocked and with both victim slots
taken). The pipeline model follows the change; Model checking of the
sub-bank gives its runs.

claims-1: four compares at TA
-----------------------------

The first form of the change compared the line ends of the tag row read at
TA with four limits, one for each sum of the sizes in flight with and
without the two credits, and picked one at RD. It was laid out up to the
repair after the timing ECO and not kept: the router read -73.21 ps at
rd_segments_tight[3] from the tag macros (rtl-53's path had +6.1 ps on the
final layout), with 109 ps in the bank select that now drove four compares
per line, TNS -5.65 ns, and the global routing of the gate copies' edits
overflowed by 5,300 tracks. The change of commit 816cdc4 compares the line
ends at TA with fixed segments only (a 25-bit thermometer) and moves the
choice of the limit to RD, whose paths had 100 ps and more to spare on
rtl-53.

rtl-54: the change, one-corner references and slew repair in the kit stage
--------------------------------------------------------------------------

The flow of commit 4d283e4 reads each kit round's netlist and parasitics in
one-corner sessions and times setup from the slow corner's reference
registers and hold from the fast corner's (flow/port_reference.tcl), and
each round repairs slew and capacitance first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
   * - detailed placement
     - +42.48 ps
   * - clock trees
     - -61.36 / +0.02 ps, TNS -1.54 ns
   * - global routing
     - -77.03 / -0.40 ps, 247 tracks of overflow (rtl-53: 205)
   * - timing ECO
     - -1.65 / +0.46 ps
   * - repair after the ECO (router)
     - +0.12 / +5.10 ps, TNS 0
   * - kit round 1, before its edits (kit, one-corner references)
     - -0.69 / +3.66 ps; 10 slew misses, 7 nets buffered
   * - kit round 2, before its edits
     - -1.74 / +4.78 ps; 8 slew misses, 3 nets buffered
   * - final, router
     - -10.25 / +5.19 ps
   * - final, one-corner (make views)
     - -7.50 ps at SS, +4.72 ps at FF; -5.55 ps at req_data[148] into
       request entry 0 in a one-corner timing of the final netlist

The reference registers moved with every round's edits: slow corner
u_data_store.check_column[0].row_inverted[58], then
u_data_store.data_column[14].row_inverted[51], and on the final layout
u_response_stage.skid_data[360], whose late clock arrival at SS stood
0.86 ps after the second round's. The misses are request inputs: 72 ends
(61 of req_data, 6 of req_id, 3 of req_addr, 2 of req_opcode) miss by
109.2 ps in all in the one-corner timing of the netlist, the worst behind
five hold buffers,
two of them RVT (a BUFx2 of 33.0 ps and a BUFx4 of 42.8 ps at SS) that the
second round's hold repairs had added after the SLVT padding. SLVT took
22.7% of 151,073 logic cells. The whole run signoff-54 on this layout was
stopped after 54 minutes, when rtl-55 read better; its checks that had
ended passed: lock, size, coverage, design, structure, bench, equiv,
gatesim, crossings, grid, mutants, rtl and power.

The equivalence check of the placed netlist gave no answer on rtl-54 (exit
2 after 917 s): the RD select of the thermometer reads an unknown bit of the
RTL for the limits 25 to 31, which only a free power-up state reaches. With
the RTL's unknown values taken as don't-care (commit 4e5f999) it proves the
netlist equal in about three minutes.

rtl-55: SLVT hold buffers in the kit stage
------------------------------------------

Commit 818e45a keeps RVT and LVT buffers out of the kit stage's hold
repairs. Both rounds ran again from rtl-54's repair after the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold
   * - kit round 1, after its edits (router)
     - -27.17 / +6.59 ps; 2,467 and 121 hold buffers
   * - kit round 2, after its edits (kit, stale on the nets it cut)
     - -15.32 / +3.91 ps; 9 slew misses, 4 nets buffered
   * - final, router
     - -26.37 / +3.62 ps
   * - final, one-corner timing of the netlist on the kit's parasitics
     - +3.94 ps at SS, TNS 0; +4.22 ps at FF

SLVT takes 23.9% of 152,391 logic cells.
