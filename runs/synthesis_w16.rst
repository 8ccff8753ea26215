First synthesis counts at 16 words a cycle
==========================================

The sizing parameter ``WORDS_PER_CYCLE`` was set to 16, the planned value,
and the full RTL was synthesized flat for the slow corner with every register
kept under its RTL name. Only 16 is built in the RTL so far; 8 and 4 have not
been synthesized.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - first complete RTL (run place-1)
     - 112,136
     - 26,726
     - 72,946
   * - after the first timing rounds (run place-5)
     - 116,353
     - 26,947
     - 73,375
   * - session's last RTL (run place-6)
     - 116,577
     - 26,952
     - 73,400

The count is over the machine's sign-off capacity of about 110,000 cells by
6%, so the choice of w is not settled. A second synthesis with the module
borders kept gives the cells of each unit (run place-6; the total differs from
the flat run because logic is not shared across borders).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``segment_allocator``
     - 49,617
     - 19,000
   * - ``compressor``
     - 18,757
     - 16,000
   * - ``decompressor``
     - 13,214
     - 13,000
   * - ``data_store``
     - 11,691
     - 5,500 with ``tag_store``
   * - ``row_aligner``
     - 4,762
     - 5,500
   * - ``response_stage``, ``victim_stage``
     - 8,321
     - 3,300
   * - ``ecc_decoder``, ``ecc_encoder``
     - 5,687
     - 5,500
   * - ``pipeline_control``, ``request_stage``
     - 3,682
     - 5,500
   * - ``tag_lookup``
     - 1,641
     - 4,000
   * - ``tag_store``
     - 1,159
     - with ``data_store``
   * - ``axi_register_file``, ``event_counters``
     - 1,652
     - 2,500
   * - total
     - 120,257
     - 80,000

The allocator is more than twice its plan. It holds the full row at AL, two
forwarding copies of the data and tag rows, and the splice shifter, and the
timing rounds added registered copies of its selects and shift amounts for
each group of loads. The data store holds the 2,304-bit row register and the
column write registers, which the plan counted with the allocator. The output
buffers are two 512-bit entries each with per-user copies of their occupancy.

The next step is to shrink the allocator (one copy of the full row serving
both AL and the oldest forwarding copy, and fewer select copies where
placement shows short wires) and to build w = 8, so that the count at each w
can be compared against the 110,000-cell capacity.
