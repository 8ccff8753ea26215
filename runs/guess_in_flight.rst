Counted victim guess
====================

The early victim guess now counts the row writes of its row in flight (DR-22
in the design review): issue records how many there are, how many are of
other super-blocks, whether one of those is a write, and whether one is a
write of the request's own line. The netlist update carried it into the
freeze's netlist with 985 changed nets, 10 cells gone and 430 new (101,454
cells, against 101,148 for rtl-32). These runs took it to a layout, all at
seven threads from commit 20a5127 and later.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement, repair after the timing ECO
     - After the trees
     - Global routing
     - End
   * - rtl-33
     - started from rtl-26's registers
     - -92.7 ps, TNS -0.12 ns
     - 295 tracks; -100.1 ps after repair
     - GDS at -29.01 ps, hold +5.18 ps (kit's parasitics -28.11 ps):
       rsp_ready to the far copy of the response output gate
   * - rtl-34
     - rtl-33's routed design; a copy whose registers cannot take its
       delay moved below its buffers, in up to three rounds (a scratch
       copy of the flow)
     - as rtl-33
     - as rtl-33
     - -15.06 ps after the repair, stopped: each split put the copies
       further from rsp_ready
   * - rtl-35
     - started from rtl-32's registers
     - -68.4 ps, TNS -0.15 ns
     - 166 tracks; -67.3 ps after repair
     - GDS at -12.07 ps (kit's parasitics -9.91 ps), the far copy of the
       response output gate left at -20.7 ps before the last repairs
   * - rtl-36
     - rtl-35's timing ECO; every copy that meets takes moved registers
     - as rtl-35
     - as rtl-35
     - GDS at -10.70 ps (kit's parasitics -8.07 ps) at the response
       outputs of the copy by the pins
   * - rtl-37
     - as rtl-36, and a copy that meets takes its margin only where all its
       registers can launch that much later
     - as rtl-35
     - as rtl-35
     - GDS at +1.34 ps, hold +6.28 ps (kit's parasitics +2.72 ps, hold
       +5.99 ps), 0 violations; response port registers up to +36.7 ps
       from the mean clock arrival
   * - rtl-38
     - as rtl-37, and a port register that a copy's delay would set more
       than 30 ps after the mean clock arrival moves to its pin
     - as rtl-35
     - as rtl-35
     - GDS at +0.52 ps, hold +5.02 ps (kit's parasitics +1.87 ps, hold
       +5.59 ps), 0 violations; response port registers up to +31.5 ps
   * - rtl-39
     - rtl-38's timing ECO; the pulled registers on new leaf buffers
       (BUFx8, 12 registers at most) on the net that feeds the nearest
       leaf of the copy that meets
     - as rtl-35
     - as rtl-35
     - +1.86 ps on the kit's parasitics, -1.04 ps on the router's
       extraction at a response output of the copy that meets, whose
       feeding net it slowed by 3.6 ps
   * - rtl-40
     - as rtl-39, the leaf buffers under a branch buffer (BUFx12f) on the
       output of the copy that meets
     - as rtl-35
     - as rtl-35
     - +1.97 ps on the kit's parasitics, -1.46 ps on the router's
       extraction: the copy's output 7.0 ps slower; register clock slew
       at most 39.4 ps in OpenROAD's reading with the typical views
   * - rtl-41
     - as rtl-40 with a BUFx8 branch buffer
     - as rtl-35
     - as rtl-35
     - +2.48 ps on the kit's parasitics, -1.53 ps on the router's
       extraction: the copy's output 5.6 ps slower
   * - rtl-42
     - as rtl-40, the branch under a gate copy of its own beside the copy
       that meets
     - as rtl-35
     - as rtl-35
     - GDS at +1.09 ps, hold +5.14 ps (kit's parasitics +2.42 ps, hold
       +5.79 ps), 0 violations; response port registers -7.7 to +16.7 ps

The response output gate
------------------------

The timing ECO splits the response output gate over the first level of its
tree, and each copy takes rsp_ready at its scan enable. Started from rtl-26's
registers, the new netlist got three first-level buffers under the gate. The
copies by the pins stood at -12.5 ps and the far one, about 120 um from the pin
at (343.8, 118.7) um, at -27.7 ps: its wire from the pin's buffer took 37.7 ps
and arrived with a 115 ps slew, since the buffer drove all three copies
(35.6 fF), against 16.5 ps and 55 ps on rtl-32's far copy. A stall copy under
it (``read_copy[20]``, 5.2 ps of setup slack) could not launch later, so the
repair left it. Delaying the copies by the pins did not help the far one:
the register that sets the port budgets' reference lay under one of them,
and moved with it (the far copy fell to -40.2 ps in the router's timer).

rtl-34 moved such a copy below the buffers that it drives, so that its
copies saw the clock one level later. Each new copy stood further from the
pin on a longer wire, and the copies fell to between -35 and -49 ps over
three rounds; the change was dropped.

Started from rtl-32's registers (rtl-35), the copy by the pins met at
+2.87 ps with 458 port registers, and two far copies stood at -20.1 ps. One
of them held 45 port registers that could launch only 5.9 ps later. The
repair took a copy within the 5 ps gate margin as one to mend, so no copy
could take those registers. rtl-36 let every copy that meets take them (12
went to their pins) but still delayed the copy by the pins by 22.2 ps,
where its registers could launch only 9.1 ps later, and the response outputs
ended at -10.7 ps. rtl-37 leaves a copy that meets undelayed unless all its
registers can take the delay. It met timing, but the far copy's 26 ps delay
set its staying port registers up to 36.7 ps after the registers' mean clock
arrival at SS in OpenROAD's reading (``make layout-figures``), beyond the
plan's 30 ps and sign-off's 35.45 ps. rtl-38 moves every port register that a
delay would set more than 30 ps late to its pin, onto a copy that meets: the
far copy's 45 registers all went and the copy with them, and the other far
copy sent 22 and took a BUFx2. The global routing of these edits overflowed
by 5,128 tracks at the response pins, and detailed routing left no
violation. The response port registers then stood between +1.7 and +31.5 ps
from the mean at SS, 1.5 ps beyond the 30 ps that the mend aimed at on the
router's timing before the edits.

The clock of the pulled registers
---------------------------------

The whole sign-off run on rtl-38 (signoff-38) failed its clocks check: the
clock slew at TT reached 72.4 ps, against the 60 ps limit, at the response
port registers that the repair moved to their pins. The repair hung them on
the nearest leaves of the copy by the pins and counted its limit of four a
leaf for each missing copy apart, so three leaves took seven or eight, and
one BUFx8 leaf buffer drove 46 registers. OpenROAD's timer, with the typical
views read for the slow corner on rtl-38's routed design (a query, not part
of the flow), read 73.8 ps at the same register and 15 registers over 60 ps,
as sign-off did.

rtl-39 to rtl-42 restart from rtl-38's timing ECO and give the 67 pulled
registers leaf buffers of their own, twelve registers at most each. Where
those hang sets the copy's timing. On the net that feeds the copy's leaves
(rtl-39) they slowed that net by 3.6 ps; under a branch buffer on the copy's
output they slowed the output by 7.0 ps (rtl-40, BUFx12f) or 5.6 ps (rtl-41,
BUFx8). The copy clocks 458 response port registers whose outputs had little
to spare, and one ended 1.0 to 1.5 ps short in the router's final reading
while the kit's parasitics read +1.9 to +2.5 ps. rtl-42 gives the branch a
gate copy of its own beside the copy that meets, on the same clock and
enables: that copy keeps its loads, and the far copy whose registers all
move takes one gate load off the enables. The register clock slew in
OpenROAD's typical reading fell to 39.4 ps at worst on rtl-40 and rtl-42, and
the response port registers of rtl-42 stand between -7.7 and +16.7 ps from
the mean clock arrival at SS.

Results of rtl-38 and rtl-42
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl-32
     - rtl-38
     - rtl-42
   * - Setup slack, kit's parasitics / router's extraction
     - +2.64 / +1.38 ps
     - +1.87 / +0.52 ps
     - +2.42 / +1.09 ps
   * - Hold slack, kit's parasitics / router's extraction
     - +7.53 / +7.70 ps
     - +5.59 / +5.02 ps
     - +5.79 / +5.14 ps
   * - Global routing overflow
     - 260 tracks
     - 166 tracks
     - 166 tracks (rtl-38's)
   * - Router's rule violations
     - 0
     - 0
     - 0
   * - Response port registers from the mean clock arrival, SS
     - -8.2 to +28.4 ps
     - +1.7 to +31.5 ps
     - -7.7 to +16.7 ps
   * - SLVT share
     - 26.7%
     - 26.0%
     - 25.9%
   * - Design area after the last repair
     - 78,754 um2, 52% utilization
     - 79,325 um2, 52% utilization
     - 79,327 um2, 53% utilization
