Routing both levels to GDS
==========================

Both levels now run from synthesis to GDS with ``make gds``, the read lane first. The stages after
detailed placement are the clock tree, timing repair at the slow and the fast corner together,
global route with repair on its estimates, detailed route, an ECO on the extracted routed database,
fill and the final database (DEF, netlist, SPEF). The top reads the routed lane's LEF and Liberty,
each corner written in a session of its own from the SDC without driving cells. Every figure
below is from the flow's own extraction with both corners loaded, unless it names a sign-off run.

Results
-------

The last runs, route_9 at both levels, on the RTL of the moment:

.. list-table::
   :header-rows: 1

   * - level
     - setup slack (SS)
     - hold slack (FF)
     - router violations
     - cell area
     - utilization
   * - ``ndp_rdlane``
     - +350 ps
     - +12 ps
     - 0
     - 1,165 um2
     - 64%
   * - ``tianguis_ndp``
     - +52 ps
     - +9 ps
     - 0
     - 17,448 um2
     - 58%

Clock trees, timed flat over both levels by ``scripts/clocktree.tcl`` and ``scripts/lanetable.tcl``
on sign-off's netlists and extraction of route_9:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS
     - insertion FF
     - skew SS
     - limit
   * - ``core_clk`` (14,586 sinks, 17 SRAM clock pins)
     - 302.5 ps
     - 197.8 ps
     - 31.8 ps
     - 350 ps, 80 ps
   * - ``rclk0``, from the top's pin (1,423 sinks)
     - 136.2 ps
     - 87.8 ps
     - 6.3 ps
     - 150 ps, 30 ps
   * - ``rclk1``
     - 133.0 ps
     - 86.2 ps
     - 6.3 ps
     - 150 ps, 30 ps

The lane inputs keep +88 ps of hold at SS and +65 ps at FF, and over 530 ps of setup. Of the 230
delay cells that hold repair put on them, 155 stand in the 12 capture rows and 73 in the row just
above.

The rclk trees miss the 125 ps target by about 10 ps. Inside the lane the root buffer
(``BUFx24``, 23 leaves, 81 fF) and the leaf level (``BUFx12f``, 64 registers each) take about 46 ps
each at SS. The first lane run had ``BUFx16f`` and ``BUFx8`` there and the same insertion, so the
two stages are bound by their loads, not by the cells' strength.

Read lane: capture hold
-----------------------

The first run left hold unrepaired on most PHY inputs::

    [INFO RSZ-0032] Inserted 407 hold buffers.
    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    summary ndp_rdlane 9_timing_repair: setup 326.110, tns 0.000, hold -59.720

    70.000   70.000 v input external delay
     2.114   72.114 v phy_data[156] (in)
     0.125   72.239 v u_fifo.capture_data_q[153]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   110.146  110.146   clock network delay (propagated)

The capture register filled its six rows, and the hold delay of about 60 ps at SS that each
input needs found no room beside it. The ECO's legalization then failed inside the same region
(``DPL-0038 ... 86 sites short``). The capture region got 12 rows, and the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) were freed for hold repair alone, since they give that delay in a quarter of
the area of a buffer chain. Hold repair then needed 160 cells and left +15 ps.

Extraction was not timed
------------------------

The first routed runs reported slacks from a timer that had no wires at all: the extraction
step only writes its result, and the timer takes it through the SPEF. The routed figures of
route_3 (+160 ps setup and -15 ps hold at the top) are void. The flow now writes the SPEF and reads
it back for each corner, for the ECO, the final report and the lane's views.

Top: the rclk path to the lanes
-------------------------------

With the lane's routed views, rclk reached the lane's pin 75 to 89 ps after the top's pin at SS,
where the budget is 35 ps::

     1    3.5   23.2    7.3    7.3 ^ rclk0 (in)
     1    0.7   10.9   24.5   31.9 ^ clkbuf_0_rclk0/Y (BUFx24_ASAP7_75t_SL)
     1    6.9   59.2   55.5   87.3 ^ u_rclk0_mux.u_select_ao/Y (AO22x2_ASAP7_75t_R)

The tree builder had put a root buffer between the pin and the clock multiplexer, a few um
away, and the multiplexer was RVT. The clock tree stage now makes each multiplexer SLVT and takes
that buffer out again, for ``core_clk`` too. rclk then reaches the lane pins 34 to 42 ps after the
top's pins, and the lane's insertion from the top's pin fell from about 180 ps to 135 ps.

Top: routing at the mirrored SRAMs
----------------------------------

The east column of psum slices (3 and 7) was mirrored so that its pins face the result strip,
after ``scripts/floorplan_check.tcl`` found most of their loads east of them. The next route left
697 violations, all on M4 at x = 209.7 um, the pin edge of those two macros::

    violation type: Corner Spacing
        srcs: net:_014152_ net:VDD
        bbox = (209.7280, 48.9360) - (209.7490, 48.9600) on Layer M4

    NEW M5 ( 209772 48924 ) RECT ( -12 11 12 44 )

An M5 track crossed the 24 nm pin stubs of the mirrored macros, so the router dropped a via onto
each, and the via's M4 enclosure reached the SRAM's own VDD and VSS stripes 24 nm inside the edge.
The macros of the other columns happened to have their stubs between tracks. Each SRAM is now
moved west by less than one M5 pitch so that its stubs lie midway between two tracks (slices 0
and 4 by 8 nm, 2 and 6 by 40 nm, 3 and 7 by 16 nm, while 1 and 5 stay; the descriptor SRAM, at the
core's west edge, moves 32 nm east), and the route came out clean.

.. list-table::
   :header-rows: 1

   * - top run
     - change
     - setup (SS)
     - hold (FF)
     - router violations
   * - route_4
     - routed lane views
     - +57 ps
     - +5 ps
     - 0
   * - route_5
     - SLVT multiplexers, no buffer ahead of them
     - +37 ps
     - +9 ps
     - 0
   * - route_6
     - new RTL from the design team
     - +40 ps
     - +9 ps
     - 697
   * - route_7
     - SRAM pin stubs between M5 tracks
     - +63 ps
     - +8 ps
     - 0
   * - route_8
     - new RTL; SRAM leaf buffers, M5 straps 1.8 um apart, shift-mode constraints
     - +153 ps
     - +10 ps
     - 0
   * - route_9
     - new RTL; ``test_mode`` lifted in repair
     - +52 ps
     - +9 ps
     - 0

Other fixes
-----------

- Fill needs fillers of all three threshold flavors, since the rows carry each flavor's implant
  (``DPL-0050 No fillers found for SLVTN``).
- Every switching port now meets a buffer first (sign-off's ``port_buffers`` found ``rst_n``,
  ``rrst_n`` and both ``scan_out`` ports of the lane without one).
- The scan ports of the rclk chains take their budget from the mean clock arrival, as the others
  do (``scan_in[0]: [-0.09255, 0.3075] ns against the mean clock arrival``).
- In shift mode the lane's ``core_clk`` pin sees scan_clk one value later than its ``rclk`` pin
  for each corner: the mean of both lanes as measured at the top in route_7, 131, 104 and 91 ps at
  SS, TT and FF. The earlier range of 45 to 155 ps put its whole spread against the lane word's
  output hold (``output_hold/shift/FF: -0.067289 ns``), although every path of one tree shares it.
  The two lanes differ by about 20 ps, since scan_clk reaches lane 0's multiplexer over a longer
  wire.

Not checked
-----------

- Global route ends with no overflow, but 72 gcell edges of the top stay over the capacity that
  the 25% layer adjustment leaves; detailed routing cleared them.
- Hold repair at the top adds about 3,800 cells, most of them at the global route stage; their
  distribution over the SRAM inputs was not read.
- scan_clk is not buffered from its pin to the three multiplexers, so the gap between a lane's two
  clock pins in shift mode moves by tens of ps from one route to the next. Only shift-mode timing
  and the lane's shift constraints depend on it.
