Runs rtl-50 to rtl-53: the central gate copy and the input paths
==================================================================

These runs take up the two setup misses of sign-off run signoff-48 on rtl-48:
the enable of the response output gate's copy in the central region
(-11.4 ps at SS) and 50 request inputs (down to -3.7 ps). Each starts from
the routed database of rtl-49, rebuilt by commit 9a20dd6's flow with the same
slack readings (router's extraction -10.11 ps setup, +5.52 ps hold), and
redoes the repair after the timing ECO and the kit stage. Commit 726a9f7
holds the flow of rtl-53. The readings named "kit" are OpenROAD's timing of
the final layout on the kit's parasitics extracted afresh from its DEF, the
extraction that sign-off's parasitics come from; "router" is the layout
tool's own extraction, which the routed check reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - End (kit, setup / hold)
   * - rtl-49
     - commit 9a20dd6
     - -7.96 ps at the central copy's enable, request inputs from -0.26
       ps; hold +4.60 ps
   * - rtl-50
     - a copy within the gate margin of meeting is a home for moved port
       registers: the copy by the pins (-0.67 ps) takes the central copy's
       55 port registers, and the central copy its clock delay
     - -7.66 ps at rsp_data[208], -7.32 ps at the central copy's enable,
       after the kit stage's setup repair buffered its enable wire;
       router -14.07 ps
   * - rtl-51
     - the kit stage in two rounds, the second on the kit's parasitics of
       the first one's layout; input paths within 8 ps of setup padded
       again in SLVT; a longer clock delay for a copy that misses
     - -6.84 ps at the central copy's enable (its registers could not
       take more delay), -5.92 ps at rd_segments_tight, -4.97 ps at
       rsp_data[0]
   * - rtl-52
     - the enable net of the copies held from the kit stage's repairs, the
       longer delay taken out, input paths within 12 ps padded again
     - first round: -6.07 ps at rd_segments_tight, -4.36 ps at rsp_data[0],
       the central copy met
   * - rtl-53
     - the last setup ends from registers mended in each round: response
       port flip-flops resized, registers fed from the tag macros clocked
       later; input paths within 30 ps padded again
     - +0.76 ps at req_data[254] into entry 1, +1.33 ps at the copies by
       the pins; hold +3.93 ps; router -2.18 ps setup, +4.17 ps hold

The central gate copy
---------------------

On rtl-49 the repair after the timing ECO planned the central copy at
-10.49 ps with 111 registers, 55 of them response port registers that the
placement's port register walk had left in the central region, and its
registers launching at +9.03 ps at least. The shortest delay cell (19.94 ps)
would have set 54 of those port registers beyond the 30 ps port window, and
the only other copy, by the pins, read -0.67 ps, so no copy met to take them.
From rtl-50 a copy within the gate margin (5 ps) of meeting is a home, since
the repair rounds mend such enables: the 55 registers move 40 um from their
pins under a gate copy of their own beside the copy by the pins, and the
central copy keeps 56 registers, which launched at +28.98 ps at least, and
takes a BUFx6f before its clock pin (enable +5.56 ps, registers +15.19 ps,
planned).

The repair after the ECO then left the central copy at +6.15 ps and the copies
by the pins at +0.15 ps on the kit's parasitics. The kit stage's setup repair
of rtl-50 put a BUFx12f on the enable net for the copies by the pins (on
rtl-51 at (356.1, 37.9) um, 37 um north of rsp_ready's buffer and 86 um
south of the central copy), and the central copy fell to -7.32 ps. A longer
clock delay for it (rtl-51) found no delay cell that its registers, launching
at +19.08 ps, could take with 5 ps to spare. From rtl-52 the kit stage holds
that net as routed. Queries on rtl-53 found nothing better for the copies by
the pins: other sizes of the gates and of rsp_ready's buffer read less, a
buffer at rsp_ready's buffer for the central copy's branch took the copies
by the pins to +13.8 ps and the central copy to -17.6 ps, a wider rule on the
whole net read -9.1 and -6.3 ps after rerouting, and the copies moved 15% or
30% of the way to rsp_ready's buffer read -5.9 and -1.2 ps (the router's
extraction, where the copies by the pins read -0.81 ps before).

The request inputs
------------------

The request entry registers take their clock 43.5 ps before the reference
register of the port budgets at SS, and hold at FF asks for four or five
hold buffers on each request input. In the kit's tables a BUFx2 takes 1.89
times its FF delay at SS in RVT and 1.66 times in SLVT, so the same hold
costs less setup in SLVT. On rtl-49 OpenROAD read req_data[239] at -0.26 ps
on the kit's parasitics, where sign-off read -3.7 ps on rtl-48 (run
signoff-48), and the reference register moves with the edits: on rtl-51
req_data[271], more than 8 ps from missing before the kit stage, read
-1.29 ps after its first round. rtl-53 swaps the hold buffers of every input
path within 30 ps of setup to SLVT and pads hold back to 5 ps with SLVT
BUFx2 cells: 1,680 buffers on 648 paths and 801 pads in the first round,
1,090 buffers on 722 paths and 120 pads in the second.

The last ends
-------------

After rtl-52's first round the kit's parasitics read response port
registers behind longer scan wires at -4.36 ps, which SDFHx4 took to
+19.7 ps in a query, and rd_segments_tight at -6.07 ps from the tag macros,
whose own paths launched with 166 ps to spare. rtl-53 resizes such port
flip-flops to the size that gives the most setup slack with 5 ps of hold at
the port, and gives a register fed from a register or macro a BUFx2 before
its clock pin where its own paths keep 10 ps more than the delay adds and it
drives no port. The first round resized 52 response port flip-flops (50
of rsp_data, rsp_id[3] and rsp_id[8]) and delayed the clocks of
rd_segments_tight, rd_read_hit, rd_start[1] to rd_start[4] and
rd_size_field[0] to rd_size_field[2] by 21.3 to 22.5 ps; the second
resized rsp_id[11].

Results of rtl-53
-----------------

Stage readings of the second kit round (``build/route/8_eco.log``):

.. code-block:: text

   Kit parasitics: routed design
   worst slack max -3.83
   worst slack min 3.94
   Kit parasitics: 1090 hold buffers on 722 input paths within 30.0 ps take SLVT, and 120 BUFx2_ASAP7_75t_SL pads go in
   Kit parasitics: 1 enable nets of gate copies held: net42809
   Kit parasitics: 1 flip-flops resized and 0 register clocks delayed at the last ends
   SLVT: 42867 of 151114 cells (28.4%) after the swap
   worst slack max -0.59
   worst slack min 4.17
   tns max -1.47
   Design area 79355 um^2 53% utilization.

The last three slack lines are the router's extraction; OpenROAD on the kit's
parasitics of the final layout reads:

.. code-block:: text

   worst slack max 0.76      req_data[254] -> entry_store[1].data[254]
   worst slack min 3.93      rsp_data_inverted[334] -> rsp_data_inverted[104]/SI
   tns max 0.00

The project's own checks on rtl-53's final netlist pass: the four-state
reset check (six runs) and the scan shift through all 16 chains. The layout
figures read SLVT 28.4% of 151,114 logic cells and utilization 52.5%.
