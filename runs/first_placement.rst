First placement of the full RTL
===============================

Run place-1 took the first complete RTL through synthesis, the floorplan, the
scan swap, global placement, chain stitching, timing-driven placement and
repair. Synthesis gave 112,136 cells with 26,726 registers and 72,946 um2 of
cells and macros. The core came out at 630.1 by 210.1 um.

Placed worst slack was -373 ps against the 709 ps clock, with -257 ns total.
The failing endpoints fell into five groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Cause
   * - allocator victim mask to the aligner
     - 576
     - the victim's start and size were selected by logic in the AL cycle
   * - ECC decoder sideband to the event counters
     - 128
     - events went straight into 32-bit increments at the west end
   * - compressor C2 codes to the coded line
     - 115
     - one stage held both the code select and the packing shift
   * - ``rsp_data`` outputs
     - 108
     - the placer used the smallest buffers on the output ports
   * - ``vic_ready`` to the event counters
     - 1 (worst, -373 ps)
     - a port with 320 ps of input delay reached a 32-bit increment

Fixes that followed: every event passes two registers before the counters,
the ready pins reach only the output registers' clock gate enables, the
victim's start, size and address are registered ahead of the aligner, and the
layout flow takes the platform's list of barred cells. Clock tree, hold and
routing were not run.
