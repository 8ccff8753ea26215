Victim order change
===================

Three faults of the frozen RTL (DR-19 to DR-21 in the design review) were
mended in the tag lookup, the pipeline control and the allocator: the victim
guess follows the row writes in flight and holds a fill or write only where it
may evict, and the final pass of a fill or write makes its super-tag the most
recently used one. The change adds 114 cells to the netlist. These runs took
it to a layout. All were made at eight threads but rtl-31 and rtl-32, at
seven.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, placement
     - After the trees
     - Global routing
     - End
   * - rtl-27
     - fresh synthesis (101,153 cells), fresh placement
     - -58.4 ps, TNS -2.35 ns
     - 7,109 tracks, 20% of the die over capacity, up to 147% near
       (387.6, 194.9) um; -189.9 ps after repair
     - detailed routing at 321,331 violations before its sixth pass,
       stopped
   * - rtl-28
     - the same netlist, placement started from rtl-26's registers
     - -81.7 ps, TNS -6.38 ns
     - 386 tracks; -93.5 ps
     - routed clean; -54.7 ps after the timing ECO; the repair after it
       stopped, since no delay cell covered a gate copy
   * - rtl-29
     - the guess terms in registers of their own (100,880 cells), started
       from rtl-26's registers
     - -79.6 ps, TNS -3.92 ns
     - 233 tracks; -78.0 ps
     - GDS at -35.81 ps, TNS -2.64 ns, hold +5.45 ps (kit's parasitics
       -34.06 ps, hold -5.28 ps)
   * - rtl-30
     - the netlist of the freeze with the change carried in (101,148
       cells), started from rtl-26's registers
     - -62.7 ps, TNS -4.23 ns
     - 295 tracks; -114.0 ps, TNS -31.8 ns
     - -107.7 ps and hold -33.7 ps after the timing ECO, stopped
   * - rtl-31
     - rtl-30 at high effort in every step
     - -62.8 ps, TNS -0.10 ns
     - 260 tracks; -73.2 ps
     - GDS at -2.93 ps, TNS -0.011 ns, hold +7.96 ps (kit's parasitics
       -4.45 ps, TNS -0.004 ns, hold +7.67 ps); OpenROAD's timer -6.36 ps
       at SS on the far copy of the response output gate
   * - rtl-32
     - rtl-31 with a gate margin of 5 ps in the repair after the timing ECO
     - as rtl-31
     - as rtl-31
     - GDS at +1.38 ps, hold +7.70 ps (kit's parasitics +2.64 ps, hold
       +7.53 ps); OpenROAD's timer +5.07 ps at SS, hold +6.06 ps at FF

Global routing
--------------

Placed afresh, the changed netlist put the tag lookup's registers in the west
of the central region rather than its north-east, and the central region's
north-east corner and its east edge overflowed. Detailed routing started at
515,509 violations, against 45,358 for rtl-26, and fell only to 321,331.
Global placement now starts every register and clock gate where rtl-26's
global placement put it, and the other cells at the mean place of their
neighbours (flow/register_places.txt). Each placement from there routed
globally with 233 to 386 tracks, and rtl-28, rtl-29 and rtl-31 routed in
detail without a violation.

Timing
------

Started from rtl-26's registers, the freshly synthesized netlists missed by
35 to 45 ps at the clock trees on the compressor's first stage (the request
buffer's data pointer into ``c1_entry``), the decompressor's offsets and the
allocator's splice point, paths that rtl-26 meets. Synthesis rebuilds the
whole netlist after any change, and its own estimate of the clock went from
31 ps short to 50 and 51 ps short. The flow now synthesizes the RTL of the
freeze from a patch and carries the change into that netlist with the
router's netlist update (325 nets, 114 cells), and the equivalence checker
proves the result equal to the RTL. At normal effort that netlist still left
TNS -4.2 ns after the trees, and the repairs did not win it back (rtl-30).
High effort, which places again around new logic and adds setup repair, left
TNS -0.10 ns after the trees and closed to within 3 ps on the router's
extraction (rtl-31).

The new guess at first took the tag macro reads 26 ps deeper into the tag
lookup (rd_store_victim at -20.2 ps after the timing ECO of rtl-28, +5.7 ps
on rtl-26). Its three terms now have registers of their own at RD, where the
issue logic had about 90 ps to spare, and are combined there.

The repair after the timing ECO stopped on rtl-28, because no buffer before a
copy of the response output gate added the 24.9 ps that its enable needed.
It now takes the buffer that adds most and leaves the rest to the repair
rounds.

On rtl-31 the copy of that gate by the pins stood at +6.2 ps after the timing
ECO, inside the gate margin of 8 ps, so the step mended it too and offered the
far copy's port registers no tree to move to. The far copy, 112 um from the
pin's buffer, was left as it was:

.. code-block:: text

   460.00  808.81 ^ input external delay
    19.94  835.83 ^ input43679/Y (BUFx12f_ASAP7_75t_SL)
    18.87  854.70 ^ eco_split_1_u_response_stage_u_output_gate_u_icg/SE (ICGx5_ASAP7_75t_SL)
   -43.51  848.34   library setup time
            -6.36   slack (VIOLATED)

With a margin of 5 ps (rtl-32) the copy by the pins meets, 32 of the far
copy's 70 port registers move onto its tree, and the far copy takes a BUFx6f
before its clock (its enable 11.3 ps clear, its 94 staying registers able to
launch 5.4 ps later). Global routing of those edits overflowed by 471 tracks
on 391 edges and they routed without a violation.

Trials in a scratch copy
------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - rtl-26's netlist, placement started from its own registers
     - -32.7 ps, TNS -0.12 ns after the trees (rtl-26: -80.0 ps, -0.28 ns)
   * - rtl-28's netlist, registers held in place during the first global
       placement instead of started there
     - 2,622 tracks of global routing overflow
   * - rtl-30's netlist, high effort in the clock tree step alone
     - -52.4 ps, TNS -0.87 ns after the trees
   * - rtl-29's netlist at high effort in every step
     - -87.6 ps, TNS -2.95 ns after the trees, stopped

Not checked: whether high effort alone, without the netlist ECO, closes a
fresh synthesis (the last trial was stopped at the trees), and runs at other
thread counts.
