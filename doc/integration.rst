Tianguis-NDP integration notes
==============================

The DIMM buffer chip carries two Tianguis-NDP blocks, one for each DDR5
subchannel. Each block is one hard macro, ``tianguis_ndp``, with its two
read lanes (``ndp_rdlane``, placed as ``u_rdlane0`` and ``u_rdlane1``)
and nine SRAMs inside. It sits between its subchannel's command path
(west), the result data path (east), the subchannel's PHY read lanes
(south) and the chip's register bus (north). These notes give what the
chip must provide to each copy and what it gets back. Ports, command
formats, registers and resets are defined in *Tianguis-NDP interface*.

Release 1.6 is a new layout of both levels. ``make signoff`` builds the
read lane and the top from ``rtl/`` in a clean checkout and signs off each
level, and ``make handoff`` builds the package from that top and lane. A
chip built on the masks of release 1.5 or 1.5.1 takes every mask of both
levels anew. The outline, the pins, the supply network and the port
budgets are those of the earlier releases, and the chip provides the block
with the same clocks and resets.

The register write rule of release 1.5.1 stays: a write of ``TIMING0`` to
``TIMING3`` or of the bank masks is taken only while ``STATUS.RELEASED`` is
1, a refused one sets ``STATUS.REFUSED``, and ``CAPABILITY`` [31:24] reads
1 (*Tianguis-NDP interface*, section Registers). For software and the
chip's logic, release 1.6 differs from release 1.5.1 as the interface
states it:

- Late conflicts are judged in DRAM clocks, and the timing fields are kept
  over their whole range of 0 to 255 (sections Slots and Registers).
- After an abort of the active operation the queued one goes on, and
  ``RELEASED`` rises only once every NDP bank is closed and tRP has
  passed, also after ``rst_n`` in NDP mode (section Registers).
- ``rst_n`` clears ``cmd_claim`` and ``res_valid`` at once, while
  ``cmd_out`` and ``res_data`` change only on ``core_clk`` edges (section
  Resets).

Release 1.6.1 changes no mask and no view: its package is release 1.6's
but for the manifest and the SPEF files' date lines (release run
release_11, *Release 1.6.1: release run release_11*). For software, the
interface now states what ``STATUS``'s cause bits show when several
operations end by abort in one cycle (section Registers).

The figures in these notes come from the runs that each section names,
most of them release 1.4's release run release_6 (*Release run
release_6*) and the package that ``make handoff`` built from it in the
same clone. They are not yet those of release 1.6, whose release run is
release_10.

Outline and pins
----------------

The outline is 227.664 x 142.29 um (release_6, the top's sign-off
report), with the long side south.
The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner (SS, 100 C), 0.70 V at the typical corner (TT, 25 C) and 0.77 V at
the fast corner (FF, 0 C). Pins on the west and east edges are on M4,
those on the north and south edges on M5, and no pin lies within 4 um of a
corner. Positions below are the span of each group along its edge in the
release LEF (the package's ``tianguis_ndp.lef``), as x on
the south and north edges and y on the west and east edges, from the
south-west corner of the outline. They are pin centres. Release 1.4 leaves
the outline and the pins unchanged. The LEF of both levels that the flow
wrote for release_6 is the same file as in release 1.3's package
(release_5), byte for byte, and so is the package's copy.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - from (um)
     - to (um)
     - connects to
   * - west
     - M4
     - ``snp_cmd[63:0]``, ``snp_valid``, ``cmd_claim``, ``cmd_out[63:0]``
       (130)
     - 6.16
     - 94.14
     - the subchannel's command path
   * - east
     - M4
     - ``res_data[255:0]``, ``res_valid`` (257)
     - 6.16
     - 136.14
     - the read data path towards the host
   * - south, lane 0
     - M5
     - ``rclk0``, ``rrst0_n``, ``rd0_data[159:0]``, ``rd0_valid`` (163)
     - 48.30
     - 104.80
     - PHY read lane 0 (bytes 0 to 31 of a burst)
   * - south, middle
     - M5
     - ``core_clk``, ``rst_n``, ``scan_clk``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode`` (21)
     - 108.83
     - 118.81
     - clock, reset and test control
   * - south, lane 1
     - M5
     - ``rclk1``, ``rrst1_n``, ``rd1_data[159:0]``, ``rd1_valid`` (163)
     - 122.94
     - 179.44
     - PHY read lane 1 (bytes 32 to 63)
   * - north
     - M5
     - ``reg_ack``, ``reg_addr[15:0]``, ``reg_rdata[31:0]``, ``reg_req``,
       ``reg_wdata[31:0]``, ``reg_we`` (83)
     - 80.32
     - 147.32
     - the register bus

Each lane's pins stand straight below the matching pins of its read lane.
Bit 39
of each 40-bit beat (``rdN_data`` bits 39, 79, 119 and 159) is a spare bit
that the block does not read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - period
     - relation
   * - ``core_clk``
     - chip PLL, a quarter of the DRAM clock
     - 1.25 ns
     - the command path's and the result path's clock
   * - ``rclk0``, ``rclk1``
     - the PHY, forwarded with the lane's data
     - 1.25 ns
     - same source as ``core_clk``, drifting phase, asynchronous to it and
       to each other
   * - ``scan_clk``
     - chip test control
     - 10 ns
     - used only with ``test_mode`` = 1

``core_clk``, ``rclk0`` and ``rclk1`` each feed a clock multiplexer beside
their pin inside the block, which passes ``scan_clk`` when ``test_mode``
is 1. The only crossings between
the clocks are inside the block (the lane FIFOs, the lane reset flags and
the register port), so the chip needs no timing relation between
``core_clk`` and either ``rclkN``.

The chip balances ``core_clk`` of each block against its PHY and
command-path neighbours. The Liberty views carry the block's tree as
clock tree arcs, from the clock pin to the registers and SRAM clock pins of
both levels, with zero slew at the pin and no driving cell. They agree with
flat timing of both levels to the figures of the Liberty check below.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - Liberty, earliest to latest, rising (ps)
     - flat, earliest to latest, rising (ps)
     - limit (ps)
   * - ``core_clk``
     - SS
     - 188.5 to 269.3
     - 188.5 to 269.3
     - insertion 350, skew 80
   * - ``core_clk``
     - FF
     - 128.0 to 181.4
     - 128.0 to 181.4
     - insertion 350, skew 80
   * - ``rclk0``
     - SS
     - 97.0 to 133.9
     - 97.0 to 133.9
     - insertion 150, skew 30
   * - ``rclk1``
     - SS
     - 96.6 to 133.5
     - 96.6 to 133.5
     - insertion 150, skew 30
   * - ``rclk0``
     - FF
     - 64.4 to 90.1
     - 64.4 to 90.1
     - insertion 150, skew 30
   * - ``rclk1``
     - FF
     - 64.2 to 89.9
     - 64.3 to 89.9
     - insertion 150, skew 30

These are the rising minimum and maximum clock tree arcs of the package's
slow and fast views, at zero input slew, and the earliest early and latest
late arrival over the same sinks in flat timing of both levels from the
Liberty check. The early figures carry the 0.95 derate and the late ones
1.05, so their difference is not the skew. The figures are release_6's
package and Liberty check. Release 1.4's ``core_clk`` tree has an SRAM
clock pin at its early end (the descriptor SRAM at SS), 15 ps earlier than
release 1.3's earliest sink (203.4 ps), and its latest end 1.4 ps earlier
(270.7 ps in release 1.3). The ``rclkN`` rows move only with the top's
clock multiplexers and port wires, since the lane trees are unchanged.

The clock-tree check of the release run (``build/checks/clocktree``)
reads higher figures for the same trees, since it times them as sign-off
does, with a BUFx4 driving each clock pin, and reads the latest arrival at
each sink. Its release_6 figures are these:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest to latest (ps)
     - skew (ps)
     - limit (ps)
   * - ``core_clk``
     - SS
     - 14,955, 17 SRAM clock pins among them
     - 246.2 to 295.9
     - 49.6
     - insertion 350, skew 80
   * - ``core_clk``
     - FF
     - 14,955
     - 157.2 to 191.9
     - 34.6
     - insertion 350, skew 80
   * - ``rclk0``
     - SS
     - 1,423 (``u_rdlane0``)
     - 126.6 to 139.4
     - 12.8
     - insertion 150, skew 30
   * - ``rclk1``
     - SS
     - 1,423 (``u_rdlane1``)
     - 127.2 to 140.0
     - 12.8
     - insertion 150, skew 30
   * - ``rclk0``
     - FF
     - 1,423 (``u_rdlane0``)
     - 82.8 to 92.4
     - 9.6
     - insertion 150, skew 30
   * - ``rclk1``
     - FF
     - 1,423 (``u_rdlane1``)
     - 83.0 to 92.5
     - 9.6
     - insertion 150, skew 30

The earliest ``core_clk`` sink at both corners is the write clock of
``u_psum.g_slice[0].u_ram.u_macro``. The clock-tree stage hangs each
SRAM's leaf up to three nets above the register leaves for the hold of its
inputs, so the SRAMs now set the early end of the skew, which was 32.0 ps
at SS in release_5. The latest sink is a register (a bank-table timer at
SS, a psum adder register at FF). The latest register of each lane is a
FIFO storage flip-flop, the earliest one of its write selects.

Each lane's rclk tree is built to a fixed structure (``flow/rclk_tree.tcl``)
and not by the tree builder. After the top's clock multiplexer, which stands
beside the top's ``rclkN`` pin, every rclk register of the lane lies three
stages below the lane's pin:

#. a root, one of two BUFx16f beside the lane's pin,
#. a clock gate (ICGx8DC) for each of the eight FIFO entries, or a branch
   buffer for the capture register (BUFx12f) and one for the pointers and
   the reset synchronizer (BUFx8),
#. a leaf buffer (BUFx12f) for up to 40 registers.

An entry's 156 storage flip-flops (``u_fifo.g_entry[N].word_q``) take a
clock edge only in the cycle that writes the entry. All tree cells are SLVT
and routed on M5 and M6. The structure and the delay of each stage are given
in *Read lane, register port and clock wrappers*, section rclk tree. The
tree meets the limit of 150 ps and misses the design target of 125 ps
(*Tianguis-NDP specification*, section rclk tree) by about 15 ps, with
``u_rdlane1`` at 140.0 ps at SS in release_6.

In shift mode ``scan_clk`` reaches the lanes' rclk registers through the
rclk multiplexers and the lane trees, and their ``core_clk`` registers
through the whole ``core_clk`` tree, so it reaches a lane's ``core_clk``
pin later than its ``rclk`` pin. The lane's shift constraints
(``constraints/ndp_rdlane.sdc``, the same file in release 1.3 and 1.4)
take that gap as 136 ps at SS, 112 ps at TT and 99 ps at FF, the mean of
both lanes as ``make shift-gap`` measured it on release 1.3's top (top run
route_20, the flow's extraction). On release_6 with sign-off's extraction
the same measurement gives 144.7, 116.0 and 101.3 ps (lane 0 134.9 ps,
lane 1 154.6 ps at SS), against 141.2, 116.3 and 103.5 ps on release_5,
and the lane's shift-mode checks pass with either. The views are written for the
functional mode only, so no Liberty figure of ``scan_clk`` is given.

Resets and power-up
-------------------

All three resets are asynchronous and active low. Each clock domain has
its own two-flip-flop reset synchronizer, which asserts and releases the
reset on a clock edge and is bypassed while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - minimum length
     - clears
   * - ``rst_n``
     - chip reset
     - 64 ``core_clk`` cycles, with ``core_clk``, ``rclk0`` and ``rclk1``
       running
     - everything, both lanes included; the bank states become unknown
   * - ``rrst0_n``, ``rrst1_n``
     - the PHY, when it retrains the lane
     - 16 cycles of that lane's ``rclkN``, with it and ``core_clk``
       running
     - that lane's capture register and FIFO

The read lane synchronizes ``rrst_n & rst_n`` into its rclk domain, so a
lane is in reset while either pin is low. While either lane is in reset,
and for 48 ``core_clk`` cycles after both are out of it, the block sends
no ACT and no RD. Its PRE commands go on, and operations that had reads in
flight are aborted with cause lane reset.

At power-up the block expects this order:

#. Bring up ``VDD`` with ``rst_n``, ``rrst0_n`` and ``rrst1_n`` low and
   ``test_mode`` and ``scan_en`` at 0.
#. Start ``core_clk``, ``rclk0`` and ``rclk1``. The PHY must forward its
   read clocks while ``rst_n`` is low, or the lanes' rclk sides stay
   unreset.
#. Hold ``rst_n`` low for at least 64 ``core_clk`` cycles with all three
   clocks running, then release it. The lane resets may be released with
   ``rst_n`` or later, once the PHY has trained its lanes.
#. A register request may rise in the first cycle after ``rst_n`` rises.
   ``STATUS.RELEASED`` reads 1 and ``CONTROL.NDP_EN`` is 0, so the NDP
   banks belong to the host until it turns NDP mode on.
#. The block decodes snooped host commands from the third cycle after
   ``rst_n`` rises (*Tianguis-NDP interface*, section Resets). A command
   at the snoop pins before then, such as an ACT of the result window's
   row, is not seen.

After an ``rst_n`` pulse while NDP mode was on, rows that the block opened
can still be open. The host must then precharge the banks of the old mask
(PREab or PREpb) before it uses them, or set ``NDP_EN`` again, which makes
the block precharge them.

Register port
-------------

The register port is an asynchronous four-phase handshake
(*Tianguis-NDP interface*, section Registers):

#. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``.
#. The block raises ``reg_ack`` once the access is done. ``reg_rdata`` is
   valid for a read while ``reg_ack`` is 1.
#. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.
#. The host changes the request signals only while ``reg_req`` and
   ``reg_ack`` are both 0.

``reg_req`` passes a two-flip-flop synchronizer, and the address, data and
direction are loaded only after the synchronized request has been seen.
An access takes at least 6 ``core_clk`` cycles from the rise of
``reg_req`` to the rise of ``reg_ack`` (6.0 to 7.0 in the testbench, up to
9.0 while the operation queue reads the descriptor memory). A descriptor
is two writes, so the port takes at most one descriptor every 12 cycles.
``reg_ack`` is gated with the ``rst_n`` pin and stays 0 while it is low.

The constraints bound the paths from the ``reg_*`` inputs to their first
register, and from the output registers to ``reg_ack`` and ``reg_rdata``,
to one ``core_clk`` period (1.25 ns) without hold checks. The chip must
therefore deliver ``reg_we``, ``reg_addr`` and ``reg_wdata`` to the pins
no later than ``reg_req``, and the host must take ``reg_ack`` through its
own synchronizer and read ``reg_rdata`` only after it.

Host contract
-------------

The block relies on the host's controller and on the buffer's command path
for the following, as *Tianguis-NDP interface* states it (section Slots,
the host contract, and section Registers, bank ownership).

- Command path. The host's word at the snoop pins in cycle S is the host's
  part of slot S + 5. The buffer sends the DRAM the block's word
  (``cmd_out``) where ``cmd_claim`` is 1 and the host's word otherwise.
  This 5-cycle delay is part of the contract.
- DRAM timing. The host keeps DDR5 timing among its own commands. The
  ``TIMING`` registers reset to DDR5-6400 at CL 56 and may be rewritten
  for the DIMM's speed bin only while ``STATUS.RELEASED`` is 1, within the
  ranges that *Tianguis-NDP interface* gives (section Registers).
- Refresh windows. While NDP mode is on, the host sends REFab, REFsb, PREab
  and PREsb only in the windows programmed in ``REFRESH``, each window's
  precharge within the slots that the interface allows. Each window starts
  with the host's PREab (before a REFab) or PREsb (before a REFsb), which
  closes every row that the block left open in the refreshed banks. The
  block sends no ACT, RD or PREpb whose tRAS, tRTP or tRP could reach into
  the earliest slot of the next window, however many slots the host takes
  before it. The block needs no slot of its own before a window, and a
  vector that the window interrupts goes on after the refresh.
- Bank ownership. The host writes ``BANK_MASK`` only while
  ``STATUS.RELEASED`` is 1, then sets ``CONTROL.NDP_EN``. From then on it
  sends no ACT, RD, WR or PREpb to an NDP bank. Such a command is counted
  as a protocol error and aborts the active operation.
- Release. To take the banks back, the host clears ``NDP_EN`` and waits for
  ``STATUS.RELEASED`` (*Tianguis-NDP interface*, section Registers, bank
  ownership). tRP after the host's own precharges is the host's to keep.
- Result reads. ``RESULT_WINDOW`` names a bank that is not an NDP bank and
  a row that the host holds open there. A host RD to it returns the psum
  row on ``res_data`` 6 and 7 cycles after the RD was at the snoop pins,
  which is the host's programmed read latency. The buffer takes
  ``res_data`` where ``res_valid`` is 1.
- Read data. The PHY returns read data in RD order, CL cycles after the
  RD's slot plus at most 4 cycles, two words for each lane on consecutive
  ``rclkN`` cycles, and resets a lane with ``rrstN_n`` when it retrains it.

When the block commits slot T it has seen the host's commands up to slot
T + 3. A host command in slot T + 4 or later that breaks timing against
the block's command is counted as a late conflict and aborts the
operation whose read it affects. A host that keeps the contract causes
none.

Port timing
-----------

The budgets count from the mean ``core_clk`` arrival at the block's port
registers, and from the ``rclkN`` edge at the block's pin for the lanes.
Setup uncertainty is 35 ps and hold uncertainty 8 ps. The package's SDC
holds these budgets against a reference register of the block (its
``-reference_pin``), chosen at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - the chip provides or expects
   * - ``snp_cmd``, ``snp_valid``
     - input delay 0 to 600 ps, stable from 600 ps after the edge until
       the next edge
   * - ``cmd_out``, ``cmd_claim``
     - output delay 560 ps, valid at the pins by 690 ps after the edge
   * - ``res_data``, ``res_valid``
     - output delay 500 ps, valid at the pins by 750 ps after the edge
   * - ``rdN_data``, ``rdN_valid``
     - change no earlier than 100 ps after the ``rclkN`` edge at the pin
       and settled by 450 ps, captured on the next edge
   * - ``reg_*``, ``rst_n``, ``rrstN_n``
     - asynchronous, see above
   * - ``scan_in``, ``scan_out``
     - 400 ps input and output delay in functional mode, 2 ns in shift

The budgets at the top's pins are those of release 1.2 and 1.3. Inside the
block the lane's own constraints time hold on its PHY inputs from 80 ps
after ``rclk`` at the lane's pins, in place of 70 ps. The 80 ps are the
top's 100 ps, plus the earliest data path through the top's port buffers,
less the latest ``rclk`` path through the top's multiplexer, at the worse
corner, less 10 ps kept for a change of the top's paths, and 1.2 ps lower
still (*Read lane, register port and clock wrappers*, section Timing of the
PHY inputs). Release 1.4's lane had 82 ps. With release 1.5's spares and
decap in both levels the earliest bit reached lane 1 91.2 ps after
``rclk`` in record_9, 0.8 ps too early for 82 ps, so the budget moved
before the lane's new layout. In release_8 the earliest bit reaches each
lane 92.0 ps after ``rclk`` at its pins at FF (``make phy-budget``),
12.0 ps above the 80 ps. Against that budget and the 12 ps repair
margin the PHY inputs of each lane keep 157 hold-delay cells, as in
releases 1.3 and 1.4 (356 in release_4); the lane has 167 hold-delay
cells in all, against 160 in release 1.4.

The per-lane clock table is part of the package
(``tianguis_ndp/lane_table.rst``). ``make lanetable`` writes it from flat
functional timing of both levels with sign-off's extraction.
Release 1.6's figures (release_10's package, ``lane_table.rst``) are these:

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - rclk insertion (ps)
     - skew (ps)
     - input setup slack (ps)
     - input hold slack (ps)
   * - limit
     -
     - 150
     - 30
     - 0
     - 0
   * - ``u_rdlane0``
     - SS
     - 141.1
     - 14.8
     - 596.3
     - 47.6
   * - ``u_rdlane1``
     - SS
     - 142.0
     - 14.8
     - 595.7
     - 45.9
   * - ``u_rdlane0``
     - FF
     - 94.0
     - 11.8
     - 701.7
     - 42.1
   * - ``u_rdlane1``
     - FF
     - 94.2
     - 11.9
     - 681.9
     - 41.1

The lane's layout is release 1.5's, so these figures move only with the
top's paths to the lane pins. The lowest input hold slack, 41.1 ps at FF on
``u_rdlane1``, stays above the 12 ps margin plus one delay cell.

Scan
----

The block has eight scan chains of the kit's scan flip-flops. Each chain
stays on one clock tree, so no chain inside the block needs a lockup
latch. Where the chip joins chains of different trees, a lockup latch
(``DLLx1``) goes between them. In the RTL ``scan_out`` is tied to 0, so
only the routed netlist carries the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock tree
     - flip-flops (release_6)
     - scan out
   * - 0
     - top ``core_clk``
     - 3,496
     - not inverted
   * - 1
     - top ``core_clk``
     - 3,497
     - inverted
   * - 2
     - top ``core_clk``
     - 3,496
     - not inverted
   * - 3
     - top ``core_clk``
     - 3,497
     - inverted
   * - 4
     - ``u_rdlane0`` rclk
     - 1,423
     - inverted
   * - 5
     - ``u_rdlane0`` ``core_clk``
     - 476
     - not inverted
   * - 6
     - ``u_rdlane1`` rclk
     - 1,423
     - inverted
   * - 7
     - ``u_rdlane1`` ``core_clk``
     - 476
     - not inverted

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. "Inverted" means
that ``scan_out`` gives the complement of the bit shifted in at
``scan_in``. The lengths and inversions are those that the scan shift
check of release_6 found on the routed netlist, where every chain shifted
256 bits after its length without a wrong bit. The lanes' chains are those
of release 1.3. Each top chain holds two more flip-flops than in release
1.3 (release_5), since release 1.4 adds eight flip-flops that keep clock
gates open for a few cycles after an event, and the inversions are
unchanged.

The top's chains (0 to 3) are stitched after the first global placement.
Each clock gate's registers run one after the other by location, and the
group goes into the location order of the ungated registers at its
centre. A chain then changes gate branch only on the way into and out of
a group (336 hops in release_6, against 7,435 when stitched by location
alone), which keeps most scan hops off the skew between gate branches
(*Tianguis-NDP specification*, section Scan chains and the gates). A
lane's rclk chain
(4 and 6) runs through the FIFO storage entry by entry, from entry 0 to
entry 7 (156 flip-flops each), then through the capture register (157),
then through the 18 pointer and reset-synchronizer flip-flops. It therefore
changes subtree only between groups, and always from a later-clocked group
to an earlier one. The lane's ``core_clk`` chain (5 and 7) is stitched by
location.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk``, ``rclk0``, ``rclk1``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on all three multiplexers, 10 ns
   * - capture
     - 1
     - 0
     - ``scan_clk``, 10 ns; not a sign-off mode

``scan_en`` and ``test_mode`` are static in each mode and are held by case
analysis in both SDC files. In shift mode every clock gate is open, the
top's 257 gates and the lanes' storage gates alike (at both levels their
test enable is ``scan_en | test_mode``), and the reset synchronizers are
bypassed, so ``rst_n`` acts on the registers directly. The lanes' rclk
chains end in delay cells before ``scan_out[4]`` and ``scan_out[6]``, for
shift-mode hold at the top's pins.

Power
-----

The supply pins are the block's M7 straps in the release LEF, 21 for each
rail, 0.416 um wide and 10.8 um apart, from y = 2.151 to 140.139 um. ``VDD`` straps are
centred at x = 4.704 + 10.8 k um and ``VSS`` straps at x = 4.160 + 10.8 k
um, for k = 0 to 20. The IR analysis fed the block where the chip's M8
straps, 40 um apart, cross these straps: four rows of feed points at y =
10, 50, 90 and 130 um on every strap, 84 for each rail. The chip's M8
straps should lie on those rows, with vias to every M7 strap, or the
block's figures below do not apply.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - release_6 (estimate)
   * - static IR drop, top, from the feed points
     - 2%
     - 1.93% (13.5 mV, on VSS)
   * - static IR drop, read lane, from its M6 pins
     - 1%
     - 0.35% (2.4 mV, on VDD)
   * - block, both levels added
     - 3%
     - 2.28%
   * - power at TT with the workload, top with both lanes
     -
     - 68.7 mW
   * - power at TT with the workload, each read lane
     -
     - 1.646 mW

The two levels' drops add, so a cell in a lane sees at most the top's drop
at the lane's pins plus the lane's own. Of its 3% the block uses 2.28% in
release_6 and leaves 0.72% unused. The top's worst drop lies at the SRAM
``u_psum.g_slice[6].u_ram.u_macro``, as in release 1.3, and the lane's at
one of its two rclk root buffers (sign-off's reports of release_6). The
chip's drop from its bumps to the feed points is outside the block's share
and is the chip's to budget. The top's drop, the sum and the power are
estimates, because the SRAMs have typical-only views. The power counts each
read lane with the 1.646 mW of its own sign-off, the same as in release
1.3. The top with both lanes takes 68.7 mW where release 1.3 took 75.2 mW
(release_5), because the gated registers no longer take every ``core_clk``
edge. The internal power at the top registers' clock pins fell from 9.08 to
2.88 mW, and the 257 gates draw 0.51 mW of their own (*Release run
release_6*). The lane's drop comes from a static analysis with ideal
supplies at its M6 pins, and is an estimate too.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - top
     - read lane
   * - M1
     - cell rails
     - cell rails
   * - M2, M3
     - signals
     - signals
   * - M4
     - signals, pins on the west and east edges
     - signals
   * - M5
     - signals, clocks, supply straps, pins on the north and south edges
     - signals, clocks, supply straps, all signal pins
   * - M6
     - signals, clocks, supply straps
     - signals, clocks, supply straps and pins
   * - M7
     - signals, clocks, supply straps and pins
     - not used
   * - M8, M9
     - not used
     - not used

The LEF blocks M1 to M7 over the whole outline. The chip may route over the
block on M8 and M9 only, and its M8 supply straps must follow the feed
rows above. The top crosses each read lane on M7 and drops vias onto the
lane's M6 straps. The block asks for no halo, and its rows start 2.16 um
inside the outline.

Hand-off package
----------------

``make handoff`` builds the package in ``build/handoff`` from the routed
databases and from each level's sign-off extraction, so it follows
``make signoff``. It checks that each SDC reads alone and that the top's
GDS holds both read lanes, then writes the manifest. The package of
release 1.4 is built from commit ``47fb6ab`` (release_6), that of release
1.3 from ``6500804`` (release_5), that of release 1.2 from ``3b8aaee``
(release_4), that of release 1.1 from ``31a7513`` (release_3), and that of
release 1.0 from ``b6e239b`` (release_2).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tianguis_ndp/tianguis_ndp.gds``
     - the top's layout, with both read lanes merged in
   * - ``tianguis_ndp/tianguis_ndp.lef``
     - outline, pins, supply pins and blockages of the top
   * - ``tianguis_ndp/tianguis_ndp_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - the top's timing views for the functional mode, one for each corner
   * - ``tianguis_ndp/tianguis_ndp.v``
     - the top's routed netlist, with the read lanes as ``ndp_rdlane``
       instances
   * - ``tianguis_ndp/tianguis_ndp_slow.spef``, ``_typical.spef``,
       ``_fast.spef``
     - the top's parasitics, the read lanes left out
   * - ``tianguis_ndp/tianguis_ndp_func.sdc``, ``_shift.sdc``
     - the top's constraints of each mode, resolved, in ps and fF
   * - ``tianguis_ndp/lane_table.rst``
     - the per-lane clock table
   * - ``ndp_rdlane/ndp_rdlane.gds``, ``.lef``, ``_slow.lib``,
       ``_typical.lib``, ``_fast.lib``, ``.v``, ``_slow.spef``,
       ``_typical.spef``, ``_fast.spef``, ``_func.sdc``, ``_shift.sdc``
     - the same views of the read lane
   * - ``MANIFEST``
     - the commit, whether the checkout had changes, and each file's SHA-256
       and size

The manifest also says whether tracked files of the checkout differed
from its commit. In the release_6 package it names commit ``47fb6ab``
and reads ``2 tracked files changed since the commit``: the two layout
pictures of the top (``runs/tianguis_ndp_*.png``), which ``make signoff``
draws again from the new layout and which were committed after the run
with the same bytes (cb3d473); no input of the package differs from the
commit. The release_5 package names
``65008048511ce9f2a9247727856224eed660527c`` and reads ``tree clean`` as
well, since the layout pictures that ``make signoff`` draws again came
out the same as the committed ones. To check a copy of the package
against it::

    awk '!/^#/ && NF == 3 {print $1 "  " $3}' MANIFEST | sha256sum -c

The SDC files need neither the sign-off tool nor the project's settings.
Each was written at the slow corner from the project's constraints, with
the clock tree built, and reads in a bare timer with the package's netlist
and the kit's Liberty alone. The lane's shift-mode file carries the slow
corner's 136 ps between its two clock pins, and the other corners take the
values given under Clocks.

In release_6 the package's GDS of both levels and the read lane's LEF and
three Liberty files have the SHA-256 that the top's sign-off recorded for
its inputs (``report.json`` of the top), so the package holds the layout
that sign-off judged. The read lane's entries in that
record are the same as in release_5.

``make handoff-check-bad`` and ``make handoff-libcheck-bad`` run the
package checks and the Liberty check on broken copies in the build folder
and pass only when the checks fail there.

Liberty check
~~~~~~~~~~~~~

Each level's Liberty is written a corner at a time. The place-and-route
tool writes the model's pins, arcs, capacitances and limits with sign-off's
extraction read in. sta then times every port arc and clock tree arc of the
level again, with the same extraction and the level's constraints, and
their tables are replaced (*Liberty views timed again by the sign-off
timer*). The top is timed flat for this, with both lanes' netlists,
extraction and exceptions, and the lane alone. The views therefore hold
the block's own 5% derates. A chip that derates every cell again times the
block about 5% pessimistic on these arcs, and the top's own sign-off does
so on the lanes, since it asks for the derates on every cell.

``make handoff-libcheck`` compares each level's Liberty at SS, TT and FF
with flat timing of both netlists and the package parasitics at that
corner, in the functional mode and without the driving cells, which a view
must not count. At the top, each port's table is read at the slews and the
load that flat timing saw. At the read lane, the inputs are read the same
way at both instances, and the outputs and clock pins are judged with the
top timed on the lane's Liberty, which takes the top's wires as a timer
does for any cell. An arc fails where the Liberty is more than 2 ps
optimistic, and an insertion where it is more than 2 ps off.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - arcs
     - worst the chip's wrong way (ps)
     - largest pessimism (ps)
     - insertion, largest difference (ps)
     - verdict
   * - top
     - SS
     - 2,804
     - +0.3, ``res_data[155]`` earliest
     - 0.4
     - 0.0
     - PASS
   * - top
     - TT
     - 2,804
     - +0.2
     - 0.2
     - 0.0
     - PASS
   * - top
     - FF
     - 2,804
     - +0.1
     - 0.2
     - 0.0
     - PASS
   * - read lane
     - SS
     - 2,360
     - +8.0, ``u_rdlane1/lw_data[59]`` earliest
     - 8.3
     - +0.2
     - FAIL, 37 arcs over 2 ps
   * - read lane
     - TT
     - 2,360
     - +5.0
     - 5.1
     - +0.2
     - FAIL, 32 arcs
   * - read lane
     - FF
     - 2,360
     - +3.4
     - 3.5
     - +0.3
     - FAIL, 21 arcs

The table is the check's result on the release_6 package (``make -j3
handoff-libcheck``, 14 minutes). The top's view holds within 0.4 ps at
every corner, and its insertion equals flat timing's. The read lane's
insertion holds within 0.3 ps. With the top timed on the lane's Liberty,
the earliest arrivals at the top's loads of a few long lane outputs still
come out late (37 of 552 arcs at SS, up to 8.0 ps), on long nets of the
top that a table model does not follow. The lane's views are release
1.3's, and the figure moves with the new top's wires to its pins: release
1.3's package gave 46 arcs and up to 6.9 ps at SS (release_5), release
1.2's 29 arcs and up to 7.5 ps (release_4). Hold at the top's registers behind these outputs is
met in flat timing of both levels, which the chip can repeat from the
package. The check on the release 1.0 package failed at every level and
corner, by up to 50.8 ps at the top (*Liberty views timed again by the
sign-off timer*). In release 1.4 the top's views are new, and the lane's
views are the same files but are judged on the new top's wires, so every
row can move.

What was not checked
--------------------

- The SRAMs have typical-only views, used at every corner with a 10%
  derate. Slack into and out of them, power and IR drop are estimates.
- The kit's SRAMs have no layout, so the nine SRAM cells in the GDS are
  empty.
- The kit has one set of extraction rules, so a level's three SPEF files
  hold the same extraction. The corners differ only in their Liberty.
- The Liberty's arcs of ports that reach several clocks (``rst_n``,
  ``rrst0_n``, ``rrst1_n`` and the combinational arc to ``reg_ack``, in
  the lane ``rst_n`` and ``rrst_n``), the hold tables of the register port,
  which the constraints leave out of hold, and the pulse-width and period
  checks are the model writer's, without derates. The Liberty check does
  not compare them.
- The read lane's Liberty, as a timer reads it in the top, places 37 of
  its 552 earliest outputs up to 8.0 ps late at SS (5.0 ps at TT, 3.4 ps
  at FF), on long nets of the top that a table model does not follow
  (section Liberty check). The chip
  times the lanes only through the top's Liberty, which holds them flat.
- Flat timing over both levels in release_6 applies each lane's
  exceptions and derates and passes in both modes at SS and FF. Its
  thinnest margin is the hold of ``snp_cmd[49]`` at FF in shift mode,
  +6.8 ps (release_5 had +9.1 ps on ``snp_cmd[31]``), where the top alone
  reads +18.0 ps (``make hold-classes``). Flat timing takes the port
  budgets against a reference that includes the lanes' registers, which
  reads the snoop inputs' hold in shift mode lower than the top alone
  (*Flat timing with each level's constraints*), so the flow pads that hold
  to 20 ps in the top alone, where release 1.3 padded it to 15 ps. The
  thinnest hold of the top's own sign-off is +4.5 ps, from ``scan_in[6]``
  to lane 1's scan input at FF in functional mode, timed on the lane's
  Liberty. Flat timing reads no hold below +9.3 ps in functional mode at
  FF. Inside the lanes the thinnest hold is +11.4 ps at FF, on a scan hop
  between two storage entries, the same in both lanes.
- The clock-tree check judges insertion and skew in the functional mode
  only. In shift mode every clock gate's test enable is held at 1, and the
  check's timer gives no clock arrival behind such a gate. In release 1.4
  that leaves 12,635 of the top's registers without a shift-mode clock
  figure, besides the lanes' storage. Flat timing, which times the shift
  mode with the gates open, passes.
- The lane's shift-mode gap between its ``core_clk`` and ``rclk`` pins
  (section Clocks) stays as measured on release 1.3's top; release_6
  reads it 3.5 ps wider at SS and 2.2 ps narrower at FF. It bears on the
  lane's own sign-off only. Flat timing of both levels takes the clock
  arrivals from the layout, not from these values, and passes in shift
  mode.
- No test checks that the clock gates stay open in capture mode, where
  ``test_mode`` alone holds them open, the lanes' storage gates and the
  top's 257 gates alike. The scan shift simulation runs the shift mode
  only (*Tianguis-NDP verification*, section Clock-gated FIFO storage),
  and the unit tests of the gated top units drive the gates' test enable
  directly.
- The chip's M8 straps, the vias down to M7 and the chip's own IR drop
  were not modelled.
