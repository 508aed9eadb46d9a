Tianguis-NDP integration notes
==============================

The DIMM buffer chip carries two identical Tianguis-NDP blocks, one per
DDR5 subchannel, and each serves the two ranks of its subchannel. A block
sits between its subchannel's command path (west), the result data path
(east), its subchannel's PHY read lanes (south) and the chip's register
bus (north). The port list, command formats, registers and resets are
defined in *Tianguis-NDP interface*. Below is what the chip must provide to
each block and what it gets back.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - connects to
   * - west
     - ``snp_cmd[63:0]``, ``snp_valid``, ``cmd_out[63:0]``, ``cmd_claim``
       (130, M4)
     - the subchannel's command path
   * - east
     - ``res_data[255:0]``, ``res_valid`` (257, M4)
     - the read data path towards the host
   * - south
     - ``rd0_data[159:0]``, ``rd0_valid``, ``rclk0``, ``rrst0_n`` under
       read lane 0 (west of the middle), the same for lane 1 (east of it)
       (2 x 163, M5)
     - the subchannel's PHY
   * - south, between the lanes
     - ``core_clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]`` (21, M5)
     - clock, reset and test control
   * - north
     - ``reg_*`` (83, M5)
     - register bus

Pin positions are in the LEF. The outline is about 196 x 122 um until
the first synthesis fixes it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - relation
   * - ``core_clk``
     - chip PLL, a quarter of the DRAM clock
     - 800 MHz
     - the command path's and the result path's clock
   * - ``rclk0``, ``rclk1``
     - the PHY, forwarded with the lane's data (lane 0 carries bytes 0 to
       31 of a burst, lane 1 bytes 32 to 63)
     - 800 MHz
     - same source as ``core_clk``, drifting phase, asynchronous to it and
       to each other
   * - ``scan_clk``
     - chip test control
     - 100 MHz
     - used only with ``test_mode`` = 1

The clock multiplexers for test sit inside the block next to each clock pin.
The chip ties ``test_mode`` and ``scan_en`` to 0 in functional use and
drives both to 1 for scan shift. The block has eight scan chains, each on
one clock tree: ``scan_in`` bits 0 to 3 through the top's ``core_clk``
registers, bits 4 and 5 through read lane 0 (rclk, then ``core_clk``
registers) and bits 6 and 7 through read lane 1. The chains hold no lockup
latch, so the chip puts a ``DLLx1`` lockup latch wherever it joins two
chains of different trees.

The block's ``core_clk`` insertion is at most 350 ps with at most 80 ps of
skew, over all ``core_clk`` registers of both levels and the SRAM clock
pins. Its Liberty carries the insertion, so that the chip's tree can
balance the block against its PHY and command-path neighbours. Each
``rclkN`` reaches its lane's registers within 150 ps of the pin, with 30 ps
of skew inside the lane.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - minimum length
   * - ``rst_n``
     - chip reset
     - 64 ``core_clk`` cycles with ``core_clk``, ``rclk0`` and ``rclk1``
       running
   * - ``rrst0_n``, ``rrst1_n``
     - the PHY, when it retrains the lane
     - 16 cycles of that lane's ``rclkN``, with it and ``core_clk``
       running

All three are asynchronous, active low, and synchronized inside. A lane
reset alone aborts the operations that had reads in flight and stops the
block's ACT and RD for 48 cycles after both lanes are out of reset. The
block's PRE commands go on meanwhile.

After ``rst_n`` the block knows nothing of the bank states. It precharges
its NDP banks before it opens any, when NDP mode is next turned on.
``STATUS.RELEASED`` reads 1 from reset. If ``rst_n`` came while NDP mode
was on, rows that the block had opened can still be open, so the host's
controller must precharge the NDP banks (PREpb or PREab) before it uses
them.

Host contract
-------------

The block relies on the host's controller and on the buffer's command path
for the following.

- Command path. The host's word at the snoop pins in cycle S is the host's
  part of slot S + 5. The buffer sends the DRAM the block's word
  (``cmd_out``) where ``cmd_claim`` is 1 and the host's word otherwise.
  The 5-cycle delay is part of the contract and must not change.
- DRAM timing. The host keeps DDR5 timing among its own commands. The
  block checks its commands against the host's by the ``TIMING``
  registers. Their reset values are DDR5-6400 at CL 56, and they may be
  rewritten for the DIMM's speed bin only while NDP mode is off.
- Refresh windows. While NDP mode is on, the host sends REFab, REFsb,
  PREab and PREsb only at the interval programmed in ``REFRESH``, at most
  16 slots early. The block opens no row that cannot be closed before the
  next window. A command outside the window that breaks timing against the
  block's commands is counted as a late conflict and aborts an operation.
- Bank ownership. The host writes ``BANK_MASK`` only while
  ``STATUS.RELEASED`` is 1, then sets ``CONTROL.NDP_EN``. From then on it
  sends no ACT, RD, WR or PREpb to an NDP bank. Such a command is a
  protocol error that is counted and aborts the active operation.
- Release. To take the banks back, the host clears NDP_EN and waits for
  ``STATUS.RELEASED``. The block has then closed its rows and tRP has
  passed.
- Result reads. The result window (``RESULT_WINDOW``) names a bank that is
  not an NDP bank and a row that the host holds open there. A host RD to it
  returns the psum row on ``res_data`` 6 and 7 cycles after the RD was at
  the snoop pins, which is the host's programmed read latency. The buffer
  takes ``res_data`` where ``res_valid`` is 1.
- Read data. The PHY returns read data in RD order, CL cycles after the
  RD's slot plus at most 4 cycles, two words per lane on consecutive
  ``rclkN`` cycles, and resets a lane with ``rrstN_n`` when it retrains it.

Register port
-------------

The port is an asynchronous four-phase handshake, synchronized inside
(*Tianguis-NDP interface*, section Registers). The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, raises ``reg_req``, waits for ``reg_ack``,
lowers ``reg_req`` and waits for ``reg_ack`` to fall. It changes the
request signals only while ``reg_req`` and ``reg_ack`` are both 0. An
access takes at least 6 ``core_clk`` cycles to ``reg_ack``, and
``reg_rdata`` is valid while ``reg_ack`` is 1. During ``rst_n``,
``reg_ack`` stays 0. A descriptor is two writes (``DESC_LO``, then
``DESC_HI``), so the port delivers at most one descriptor every 12 cycles.
The chip needs no timing relation between the register bus and
``core_clk``.

Port timing
-----------

The budgets count from the mean ``core_clk`` arrival at the block's port
registers, and from ``rclkN`` at the pin for the lanes. Setup uncertainty
is 35 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - the chip provides or expects
   * - ``snp_cmd``, ``snp_valid``
     - input delay 0 to 600 ps: stable from 600 ps after the edge until
       the next edge
   * - ``cmd_out``, ``cmd_claim``
     - output delay 560 ps: valid at the pins by 690 ps after the edge
   * - ``res_data``, ``res_valid``
     - output delay 500 ps: valid at the pins by 750 ps after the edge
   * - ``rdN_data``, ``rdN_valid``
     - change no earlier than 100 ps after the ``rclkN`` edge at the pin
       and are settled by 450 ps, captured on the next edge
   * - ``reg_*``, ``rst_n``, ``rrstN_n``
     - asynchronous, no timing relation

Hand-off views
--------------

The Makefile's hand-off target (``make handoff``) builds these views of
the top level from the routed database. The read lanes are inside the top's
GDS and netlist.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout of the top with both read lanes
   * - LEF
     - the outline, pins, blockages and supply pins
   * - Liberty
     - one timing view per corner (SS, TT, FF), written for the functional
       mode
   * - netlist
     - the routed Verilog netlist, the top with the read lane as a module
   * - SPEF
     - parasitics per corner for the top and for the read lane
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``

Per-lane clock table
--------------------

Exit criterion 2 asks for each lane's forwarded-clock insertion and skew
and its input setup and hold slack at both corners. Insertion is measured
from the top's ``rclkN`` pin to the lane's registers. The figures will
come from the flat ``func`` timing of both levels in the full pass to GDS
(``make signoff``), after the read lane's clock-tree run. That pass has not
run, so no figure is measured yet.

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - insertion (ps)
     - skew (ps)
     - input setup slack (ps)
     - input hold slack (ps)
   * - budget
     - both
     - <= 150 (target 125)
     - <= 30
     - >= 0
     - >= 0
   * - 0
     - SS
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - 0
     - FF
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - 1
     - SS
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - 1
     - FF
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured

Power
-----

All power figures are estimates, because both SRAMs have typical-only
models. For IR analysis each psum macro draws 2.0 mW and the descriptor
macro 1.5 mW, 17.5 mW a block and 35 mW for the chip's two. The cells'
power will come from the workload's activity in the full pass, which has
not run. Static IR drop stays within 3% per rail for the block as a whole
(2% at the top, 1% inside each read lane), measured from the block's supply
pins, so the chip's grid must deliver the supply at those pins.
