Reduction lanes from the first synthesis
========================================

The top was synthesized at the slow corner once for each allowed ``NUM_LANES``, with the read lane
as a black box, and the read lane once on its own (``make lane-choices``). The rule from the
architecture plan (section 1) takes the value whose cell count over all levels, buffers and ties
aside, comes nearest 50,000. The read lane counts twice, since it is placed twice.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - top cells
     - read lane cells
     - all levels
     - over 50,000
     - registers (top)
     - area (top, um2)
   * - 4
     - 55,893
     - 4,946
     - 65,785
     - 15,785
     - 13,506
     - 11,165
   * - 8
     - 64,594
     - 4,946
     - 74,486
     - 24,486
     - 17,002
     - 12,773
   * - 16
     - 82,694
     - 4,946
     - 92,586
     - 42,586
     - 24,034
     - 16,005

We take ``NUM_LANES`` = 4. Every value lies above the planned size: the design review counted
about 37,000 cells at 4 lanes, and registers kept under their RTL names (so that sign-off can pair
them) add about 5%. The top at 4 lanes stays under its limit of 80,000 cells.

The synthesis estimate of each run, from its log::

    4:  [FLOW-040] 55966 cells, 13506 of them registers, area 11164.8; the clock of 1250 ps is met with 5 ps to spare
    8:  [FLOW-040] 64671 cells, 17002 of them registers, area 12773.1; the clock of 1250 ps is met with 1 ps to spare
    16: [FLOW-040] 82811 cells, 24034 of them registers, area 16004.5; the clock of 1250 ps is missed by 7 ps

SLVT cells are 955 of 55,966 at 4 lanes (1.7%), against the limit of 35%.

Open points
-----------

- The Makefile passes ``NUM_LANES=4`` to synthesis. The RTL's own default is still 8, which the
  testbench and sign-off's RTL checks use, so the default in the top's RTL has to follow.
- The counts move with the RTL, which was still changing during these runs; the table is from the
  last run, on the RTL of that moment.
