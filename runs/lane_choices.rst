Reduction lanes from the first synthesis
========================================

The top was synthesized at the slow corner once for each allowed ``NUM_LANES``, with the read lane
as a black box, and the read lane once on its own (``make lane-choices``). The rule of the
specification (section Levels and size) takes the value whose cell count over all levels, buffers
and ties aside, comes nearest 50,000. The read lane counts twice, since it is placed twice.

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

``NUM_LANES`` = 4 is taken. Every value lies above the planned size. The design review counted
about 37,000 cells at 4 lanes, and registers kept under their RTL names (so that sign-off can pair
them) add about 5%. The top at 4 lanes stays under its limit of 80,000 cells. The RTL's default of
``NUM_LANES`` is 4 too, the value that the Makefile passes to synthesis (``NUM_LANES ?= 4``), so
the testbench and sign-off's RTL checks build the same block as the layout.

The estimate that synthesis gives for each run, which counts buffers and ties, with the clock
margin by its estimate of the layout:

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cells
     - registers
     - area (um2)
     - margin at 1250 ps
   * - 4
     - 55,966
     - 13,506
     - 11,164.8
     - +5 ps
   * - 8
     - 64,671
     - 17,002
     - 12,773.1
     - +1 ps
   * - 16
     - 82,811
     - 24,034
     - 16,004.5
     - -7 ps

SLVT cells are 955 of 55,966 at 4 lanes (1.7%), against the limit of 35%.

Open points
-----------

- The counts move with the RTL, which was still changing during these runs, and the table is from
  the last run, on the RTL of that moment. The synthesis that route_11 was built from, on the RTL
  at the freeze, gives 69,396 cells over both levels by the same rule (59,472 at the top and 4,962
  in each lane). The specification splits that count by unit (section Levels and size).
- The rule counts the nine SRAM macros and the two lane instances of the top's netlist as cells,
  11 in all. Sign-off's own count leaves them out.
