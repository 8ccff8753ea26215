Victim guess at the sizes in flight
===================================

The early victim guess now counts each fill or write of its row in flight at
its line size, and takes a free super-tag for it only if its super-block is
not in the tag row read at TA (DR-23 in the design review). Before, every row
write in flight counted as a whole line of eight segments and, if of another
super-block, as a new super-tag, so fills and writes that follow one another
into one row waited where no victim could come. These runs took the change to
a layout at seven threads. Placement starts from the registers of rtl-32, as
for every layout since rtl-33.

The bench figures of the change are in the commit messages of the RTL and
testbench commits. Row by row, the five new ``same_row`` streams read 2.478,
2.969, 2.478, 2.639 and 3.640 cycles a fill or write before the change and
1.983 to 1.992 after it, and the read of the other bank behind two fills into
a full tag row answered in 12 cycles before and 10 after.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global routing
     - End
   * - rtl-43
     - the guess as a flag for each segment from 0 to 24 that a line ends
       at or beyond, selected in RD by the sizes in flight, and the tags of
       all four stages in flight compared in TA (commit 07f7e81)
     - 906 tracks; -207.4 ps after repair, TNS -15.6 ns
     - stopped at detailed routing: the segment flags at -104.9 ps and the
       tag compares at -111.5 ps, from the tag macros
   * - rtl-44
     - each line compared in TA with the limit that the sizes in flight
       leave, and the tags of the first and last stages that hold a fill or
       write registered at issue (commit 725d691)
     - 194 tracks; -73.8 ps after repair, TNS -2.0 ns
     - GDS at -12.00 ps, hold -11.59 ps on the router's extraction: the
       central copy of the response output gate, and a request input after
       the kit stage's hold repair
   * - split-1
     - rtl-44's routed design, each gate copy split again over the next
       level of its tree (a scratch copy of the flow)
     - as rtl-44
     - stopped in the repair after the timing ECO: the five copies missed by
       37 to 90 ps
   * - rtl-45
     - rtl-44's timing ECO; a gate copy that no delay can mend moves toward
       its enable's driver, and the kit stage repairs hold to 3 ps
     - as rtl-44
     - GDS at -10.76 ps, hold -5.79 ps on the router's extraction
   * - rtl-46
     - as rtl-45, the kit stage repairs hold only where it misses
     - as rtl-44
     - GDS at -10.09 ps, hold -5.96 ps on the router's extraction
   * - rtl-47
     - as rtl-46, the input paths spared before the kit stage's repairs
     - as rtl-44
     - GDS at -10.09 ps, hold -5.65 ps on the router's extraction
   * - rtl-48
     - as rtl-47, and hold repaired once more on the router's extraction
       (commit c2bf399)
     - as rtl-44
     - GDS at -10.11 ps, hold +5.52 ps on the router's extraction; -11.43
       ps and +4.75 ps on the kit's parasitics of the final layout
   * - rtl-49
     - as rtl-48, and SLVT cells with more than 120 ps of setup slack take
       the LVT flavour (commit ef6948c)
     - as rtl-44
     - as rtl-48, with 27.0% of the cells SLVT instead of 36.7%

The guess in TA
---------------

The tag row comes from the macros late in TA, and the old guess was already
the latest path into RD: on rtl-42's routed design a query in the router's
timer read the flag of the old guess at -10.9 ps, with +106 ps on the paths
out of it.
rtl-43 therefore registered more terms and made the guess in RD. Each line
end fed 25 compares, one for each segment from 0 to 24, and the 116 tag
registers of the four stages in flight reached the compares through a
multiplexer in TA. At global routing the segment flags read -104.9 ps and the
tag compares -111.5 ps, against -15.7 ps at the present flag of the request's
own super-block, and the long wires between the compares' cells took most of
it. The run was stopped.

rtl-44 compares each line end in TA with the limit that the sizes in flight
leave, which TA works out from registers early in the cycle, and registers
one flag, as before. Issue picks the first and last stages from RD to A2
that hold a fill or write from stage registers alone, and registers their
two tags, so the compares in TA take registers directly. At global routing
the segment flag read -30.8 ps, among the tag macro reads of the old design
(rd_start at -41.2 ps), and the worst paths were those of rtl-35: the data
columns into the aligner and the request inputs.

The response output gate
------------------------

The timing ECO split the response output gate over the two buffers of its
first level. The copy by the pins, at (364.3, 38.9) um, read -0.67 ps after
the split, and the copy in the central region, at (356.0, 123.9) um and
120 um from rsp_ready, -10.49 ps. Its enable net ran from the pin's buffer
over 31.2 ps of wire; on rtl-45 it runs 97 um on M7 and 31 um on M6 and
takes 28.8 ps. The repair after
the ECO mended neither: the shortest delay cell (19.9 ps) would have set 54 of
the central copy's port registers beyond the 30 ps port window, and with no
copy that meets there was none to take them. On rtl-42 the split had three
copies and the one by the pins met.

split-1 split each copy again over the next level of its tree, so that each
sees the clock one buffer later. Four of the five copies then missed by 37
to 90 ps after the edits were routed, and the run was stopped.

From rtl-45 a copy that no delay can mend moves toward its enable's driver,
to the best of ten places judged on estimated wires. The estimates gained the
central copy 14.8 ps of enable slack for 4.1 ps of its registers' launch at
24 um, but on the router's extraction the move gained 0.35 ps, since the
copy's clock pin came 3 ps earlier as well. A larger pin buffer read worse
(BUFx16f -0.9 ps, BUFx24 -4.0 ps, a query on the kit's parasitics), and
no other size of the gate gained. The copy stays the worst setup
end of rtl-48, listed as router_slack in signoff/pending.

On rtl-48's final layout (the router's timer on the kit's parasitics of
``make views``) the central copy's 111 registers, 55 of them port registers
that the port register walk missed, are clocked 9.3 to 25.2 ps after the
registers' mean arrival, and the copy by the pins holds 470 port registers
between +2.4 and +15.8 ps. The shortest delay would therefore set the central
copy's port registers up to 45 ps after the mean, beyond the plan's 30 ps and
sign-off's 35.45 ps, so a mend needs those registers at their pins first.

Hold after the kit stage
------------------------

On rtl-44 the request inputs stood at 3.7 to 5.0 ps of hold on the kit's
parasitics when the kit stage began, 26 ends within its 5 ps margin, which
their setup could not spare. The hold repair inserted 3,683 buffers and
resized 703 cells without lifting them, and the steps after it timed the nets
it had cut on the parasitics from before the cut: the kit stage read +3.74
ps, and the router's last extraction found req_data[126] 11.59 ps short. A
repair margin of 3 ps (rtl-45) still inserted 2,466 buffers, and one of 0
(rtl-46) 1,356. The functional reading had no hold below +4.38 ps there, so
those buffers went on paths that only the free scan enable times. The
request input stayed 5.79 and 5.96 ps short. rtl-47 spares the input paths' hold buffers before the repairs,
while every net has the kit's parasitics, and req_data[126] stayed 5.65 ps
short: the setup repair had sized up its first hold buffer, while the kit's
parasitics read no hold below +4.53 ps. rtl-48 repairs hold once more on the router's
extraction, which the routed check reads too.

.. code-block:: text

   Kit parasitics: after repair
   worst slack max -24.59
   worst slack min 4.53
   worst slack max -10.11
   worst slack min 5.52

The stage's kit reading after its repairs reads the parasitics file of the
design before the stage on the nets that the stage cut, and its -24.59 ps is
not a timing of the final layout. OpenROAD's timing of the final layout on the
kit's parasitics extracted afresh (``make views``) reads:

.. code-block:: text

   worst slack max -11.43     (slow)
   worst slack min 17.96
   worst slack max 71.58      (fast)
   worst slack min 4.75

The SLVT share
--------------

The project's layout figures of rtl-48 read 36.7% of 149,880 logic cells
SLVT, over the specification's 32% (rtl-42: 25.9% of 154,130). The netlist
placed at 22.2%, and the repairs at the clock trees and global routing,
which aim at +75 ps, took it to 37.1% by the routed repair on a placement
that read -272.1 ps at global routing before repair. A query with the
router's power recovery at 100% and footprints kept swapped no cell, and a
query that moved every SLVT cell with more than 40 ps of setup slack to LVT
at once took setup to -84.1 ps. Moved in rounds from the largest slack down,
with clock tree and fixed cells left as they were, the cells with more than
120 ps took the share to 24.6% in a query on the kit's parasitics with setup
and hold unchanged. The kit stage of rtl-49 does this on the router's
extraction:

.. code-block:: text

   SLVT: 54965 of 149880 cells (36.7%) before the swap
   SLVT: 221 cells with more than 250 ps of setup slack take the LVT flavour
   SLVT: 3158 cells with more than 180 ps of setup slack take the LVT flavour
   SLVT: 11116 cells with more than 120 ps of setup slack take the LVT flavour
   SLVT: 40470 of 149880 cells (27.0%) after the swap

Every slack reading of the stage stayed as on rtl-48.

Results of rtl-48
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl-42
     - rtl-48
   * - Synthesized cells
     - 101,454
     - 102,274
   * - Setup slack, router's extraction
     - +1.09 ps
     - -10.11 ps
   * - Setup slack, kit's parasitics of the final layout
     - +2.42 ps (kit stage)
     - -11.43 ps (make views)
   * - Hold slack, router's extraction / kit's parasitics
     - +5.14 / +5.79 ps
     - +5.52 / +4.75 ps
   * - Global routing overflow
     - 166 tracks
     - 194 tracks
   * - Router's rule violations
     - 0
     - 0
   * - Design area after the last repair
     - 79,327 um2, 53% utilization
     - 79,231 um2, 52% utilization

Not done: rtl-48 was not taken through a timing ECO of its own beyond the
flow's stages, and the gate copy that misses has no mend. The pin order moved
by 1,696 lines and was written again from rtl-48.
