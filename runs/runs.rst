Runs
====

Each row is one run of the flow on the full-size ``llc_subbank`` at 709 ps,
slow corner (SS, 0.63 V, 100 C), 5% derates and 21 ps setup uncertainty. Slack
is placed timing with estimated wires; no clock tree has been built yet, so
hold, overflow and DRC are not measured at this stage (n/m). The RTL and
script commit is the one the run was made from; runs before the first flow
commit used the working tree of that time and have no commit.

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

Global placement overflow in place-6 was 0.099 at the end of timing-driven
placement, 0.097 in place-7 and 0.099 in place-8; routing overflow needs a global route, which no run has made.
