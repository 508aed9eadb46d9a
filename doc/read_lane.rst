Read lane, register port and clock wrappers
===========================================

The read lane (``ndp_rdlane``) takes one PHY lane of 160 bits on its
forwarded clock ``rclk``, moves each word to ``core_clk`` through an
eight-entry asynchronous FIFO, and corrects its four beats with SEC-DED
decoders. It is hardened once and placed twice, as ``u_rdlane0`` and
``u_rdlane1``, and it does not depend on ``NUM_LANES``.

Read lane
---------

Data path
~~~~~~~~~

- Capture. ``phy_data`` and ``phy_valid`` go straight into the capture
  register on every ``rclk`` edge, with no logic in front, so that only the
  budgeted hold delay lies between the pins and the first flip-flops. Bit 39
  of each beat is the spare bit and is not captured, which leaves 157
  capture flip-flops (156 code bits and the valid bit).
- FIFO write. A captured valid word is written the next ``rclk`` cycle into
  the entry that a one-hot write select points at. The storage is plain
  flip-flops without reset (8 x 156, ``u_fifo.g_entry[N].word_q``), and each
  entry is clocked through its own ``ndp_clk_gate``, enabled in the cycle
  that writes it and held open by ``scan_en | test_mode`` in test. The
  binary write pointer and its Gray copy advance with the write.
- Crossing. The 4-bit Gray write pointer passes ``u_write_ptr_sync``
  (``ndp_sync``, two stages) into ``core_clk``. An entry is read only when
  the synchronized pointer has moved past it, so each FIFO word is a
  qualified crossing and is stable for at least one ``rclk`` cycle before
  the read register samples it. Nothing else crosses except the lane's reset
  flag.
- Read. The read side compares its own Gray pointer with the synchronized
  write pointer and reads whenever they differ. The block never
  back-pressures the lane. A one-hot read select drives the 8:1 multiplexer,
  and the word is loaded into the FIFO read register.
- Decode. Four ``ndp_secded_dec`` (``u_dec[0]`` to ``u_dec[3]``), one per
  beat, each in two stages: syndrome, parity and the received data bits are
  registered, then the correction and the two flags, which form the
  ``lw_`` word directly.

The decoder follows the "Read data" section of the interface document. The
data of an uncorrectable beat is passed as received.

rclk tree
~~~~~~~~~

Every ``rclk`` register of a lane sits the same number of stages below the
top's ``rclk0``/``rclk1`` pin, so that the lane's skew stays small and the
storage never trails the capture register by much. The tree is built by
``flow/rclk_tree.tcl`` from this structure, not by the tree builder.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - storage (ps, SS / FF)
     - capture (ps, SS / FF)
     - pointers (ps, SS / FF)
   * - top pin and multiplexer
     - ``ndp_clk_mux`` (AO22x2, SLVT), beside the lane's ``rclk`` pin
     - 37.7 / 21.5
     - 37.7 / 21.5
     - 37.7 / 21.5
   * - lane root
     - two BUFx16f (SLVT) beside the pin, each with four gates and one branch
     - 28.6 / 17.3
     - 28.6 / 17.3
     - 28.4 / 17.1
   * - gate or branch, with the root net
     - one ICGx8DC (SLVT) for each entry, at the centre of its leaves; a
       BUFx12f branch for capture, a BUFx8 branch for the pointers and the
       reset synchronizer
     - 38.4 / 30.1
     - 35.0 / 26.9
     - 39.6 / 30.8
   * - leaf and its wires
     - BUFx12f (SLVT), 39 or 40 registers each: 4 for each entry, 4 for
       capture, 1 for the 18 other registers
     - 33.6 / 22.6
     - 27.4 / 17.8
     - 19.8 / 12.8
   * - latest arrival
     -
     - 138.4 / 91.4
     - 128.7 / 83.5
     - 125.5 / 82.2

The figures are the latest arrivals, with the 5% late derate, of flat timing
on the layouts of lane run ``tree_6`` and top run ``route_20`` (flow
extraction), for the latest register of each group of ``u_rdlane0``. On
sign-off's extraction of the release layout (release_5) the clock-tree check
reads 140.1 and 141.6 ps at SS for the two lanes, with 12.8 ps of skew, and
92.8 and 93.2 ps at FF.

The structure follows from four facts of the kit and the floorplan:

- The multiplexer is the kit's AO22x2, the strongest AND-OR cell, and it
  costs about 2.2 ps for each fF that it drives at SS. Its net is kept to
  the two root inputs beside the pin (4.7 fF), about 35 ps at SS.
- ``rclk`` enters at the west end of the south edge, and every entry is
  spread over the whole lane, because its 156 bits follow the PHY pins
  from west to east. The root nets carry the gates' clock pins (5.9 fF
  each) some 30 um to the middle of the lane, which at SS costs over 20 ps
  of wire on one root and about 12 ps on each of two.
- The wrapper's ICGx2 (RVT) needs 31 to 46 ps at SS and more than 60 ps of
  slew to drive four leaves, so the tree stage swaps each gate for the
  kit's ICGx8DC in SLVT, the same function with the same pins. The wrapper
  and the RTL keep ICGx2, and ``ICG*`` stays out of synthesis and repair.
- A gate cannot drive its 156 clock pins directly within the 60 ps clock
  slew, so each entry needs a leaf level, and the capture and pointer
  registers get a branch buffer where the storage has its gate.

Four stages from the top's pin at 25 to 40 ps each, with the wire from the
corner, give about 138 ps at SS. This meets the specification's limit of
150 ps and misses the plan's design target of 125 ps. A first build with one
root (``tree_2``) reached 126 ps lane alone, about 159 ps from the top's pin,
and one with the gates beside the root and their leaves spread from there
(``tree_1b``) 143 ps lane alone on placement wires. Two roots of BUFx24
(``tree_3``) gave 145 ps from the top's pin (``route_19``), and the
BUFx16f roots of ``tree_4`` took 3 ps off.

Capture, storage and hold:

- The PHY inputs need hold delay in proportion to how late the capture
  register is clocked. Capture would need to be at about 75 ps at SS, lane
  alone, for its inputs to need none. With the storage at about 108 ps there
  (lane alone), the 30 ps skew limit puts capture no earlier than about
  80 ps, and a build without the capture branch (``tree_5``) reached 41 ps of
  skew. Capture therefore takes a branch like the storage, and its inputs
  each keep one delay cell (section Timing of the PHY inputs).
- Storage clocked earlier than capture costs nothing, since the path from
  storage to the read side crosses to ``core_clk`` and has a whole cycle.
- Storage clocked later than capture eats the hold margin of the bare
  capture-to-storage wires. Each such path is a capture register's QN and
  the inverter after it, 55.7 ps at FF (``tree_6``, lane alone), against
  the storage register's hold of 1.9 ps, 8 ps of uncertainty and the 12 ps
  repair margin. With the derates the storage may trail the capture
  register by up to about 34 ps at FF before hold cells appear on the 156
  capture outputs. It trails by 7.9 ps at FF in ``route_20`` (19.0 ps
  between the derated arrivals of the worst path, lane alone), and no hold
  cell stands on those paths.

Scan chain 0 takes the storage entries one after another, then the capture
register, then the pointers, so that the chain changes subtree only between
groups and always from a later-clocked group to an earlier one. Stitched by
place alone, with hops between entries on every row, the chain took 1,116
hold cells (``tree_6a``).

Why eight entries
~~~~~~~~~~~~~~~~~

A word is written on an ``rclk`` edge together with its pointer. The first
synchronizer stage samples the pointer on the next ``core_clk`` edge, within
one cycle, the second stage one cycle later, and the read register one cycle
after that. An entry is therefore free again less than four core cycles
after its write, or five when the first stage resolves late. With a word on
every ``rclk`` edge at most five entries are in use, so eight leave three
entries for the phase wander between the two clocks. Eight is also a power of
two, which keeps the wrap of the pointers a single Gray step. The clocks come
from one source and differ in phase only. A true frequency offset would fill
the FIFO during a long unbroken stream, after about 3,700 back-to-back words
at 0.08%.

Latency
~~~~~~~

Measured in the lane testbench from the ``rclk`` edge that captures a word to
the ``core_clk`` edge that raises ``lw_valid``:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - minimum
     - maximum
   * - resolves on time
     - 6.25 ns (5.0 cycles)
     - 7.94 ns (6.4 cycles)
   * - first stage resolves one cycle late
     - 6.25 ns (5.0 cycles)
     - 9.19 ns (7.4 cycles)

The stages are: capture edge, FIFO write (one ``rclk`` cycle), up to one
cycle of phase, two synchronizer stages, the read register and two decoder
stages. Counted from the start of the ``rclk`` cycle in which the word is at
the pins, this is 6.0 to 7.4 cycles (8.4 with late resolution), within the 8
cycles that the read round trip of the specification gives these stages.

Resets
~~~~~~

Each side of the lane has its own ``ndp_rst_sync``.

.. list-table::
   :header-rows: 1

   * - domain
     - synchronizer
     - input
     - resets
   * - ``rclk``
     - ``u_rclk_rst_sync``
     - ``rrst_n & rst_n``
     - write pointers and write select
   * - ``core_clk``
     - ``u_core_rst_sync``
     - ``rst_n``
     - holds the read side

The synchronized ``rclk`` reset also crosses to ``core_clk`` through
``u_rrst_sync``. The read side is held while either its own reset or that
flag is active: the read pointer and select return to entry 0, no entry is
read, the valid bits of the read register and both decoder stages clear, and
``lw_rrst`` is 1 from the next cycle. ``lw_valid`` is never 1 while
``lw_rrst`` is 1. The capture and storage flip-flops and the decoder data
have no reset, because a valid bit qualifies all of them.

A lane reset alone (``rrst_n`` low, ``rst_n`` high) goes as follows:

- Two ``rclk`` edges after ``rrst_n`` falls the write side stops writing, and
  one edge later its pointers clear. Words still in the FIFO at that point
  are lost, as are words still in the decoder when the hold arrives.
- The reset flag reaches the read side through its own synchronizer no later
  than the cleared write pointer does, because the flag changes one ``rclk``
  edge earlier. The read side is then held, so the backward jump of the
  write pointer, which is not a Gray step, is never read as new words.
- ``lw_rrst`` rises at most 5 core cycles after ``rrst_n`` falls (6 when a
  synchronizer resolves late) and falls as long after ``rrst_n`` rises.
- A word is taken if the combined reset was high at the ``rclk`` edge before
  its capture edge, or two edges before it when the synchronizer resolves
  late. Words at the pins while the reset is low, and in the ``rclk`` cycle
  in which it rises, are dropped. No read of the block can be in flight
  then, since issue holds for 48 cycles after a lane reset.
- When ``lw_rrst`` falls, the read side starts again at entry 0, where the
  write side also starts.

The core reset ``rst_n`` resets both sides of both lanes, since it is part
of the ``rclk`` reset.

Timing of the PHY inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's constraints time hold on ``phy_data`` and ``phy_valid`` from
80 ps after ``rclk`` at the lane's pins. At the top the earliest data
reaches a lane pin through the top's port buffer at least 15.6 ps after the
top's pin at FF, and ``rclk`` reaches the lane's pin through the
multiplexer at most 24.4 ps after its own pin (sign-off's extraction of
record_9), so that the earliest data comes 100 + 15.6 - 24.4 = 91.2 ps
after ``rclk`` at the lane's pin (``phy_valid``). Less 10 ps for a change of
the top's paths, and 1.2 ps lower still, that gives the 80 ps. Release 1.4's
82 ps, from the top run ``route_19``, left nothing once both levels took
their spare cells and decap. ``make phy-budget`` measures the two paths on
each new top and fails if the 10 ps are gone.

The repair gives each input what the lane alone needs at SS with the 12 ps
repair margin, and the ECO stage then takes out, or makes smaller, every
hold-delay cell that the margin does not need. Each PHY input keeps one
delay cell, its port buffer sized to HB1 or HB2 (run record *PHY input
hold in release 1.3*).

Size
~~~~

Synthesis of ``ndp_rdlane`` alone at the slow corner, with the lane
constraints and the libraries of the top:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 3,831 (4,964 before the storage was gated, since each storage
       flip-flop lost its AO22)
   * - registers
     - 1,899 (1,423 on ``rclk``)
   * - clock gates
     - 8, one for each FIFO entry

The routed lane's slack is that of its own sign-off run.

The read selects, which drive the read multiplexer, are left for placement
to buffer.

Register port
-------------

``ndp_regs`` serves the asynchronous four-phase handshake of the interface
document on ``core_clk``.

- ``reg_req`` passes ``u_req_sync`` (``ndp_sync``, two stages).
- When the synchronized request is seen in the idle state, ``reg_we``,
  ``reg_addr`` and ``reg_wdata`` are loaded into the command registers.
  The host holds them stable from before ``reg_req`` rises, so they are a
  qualified crossing.
- The access is made in the next cycle. ``reg_rdata`` is loaded then, or one
  cycle later for a descriptor read, and is held until the next read.
- ``reg_ack`` rises when the access is done and at least three cycles have
  passed since the command was loaded. It falls once the synchronized request
  is seen low, and a new request is taken only after that.
- The guarded registers (*Tianguis-NDP interface*, section Registers)
  take a write only while ``released`` from ``ndp_issue`` is 1.

``reg_ack`` therefore rises on the sixth ``core_clk`` edge after the first
edge that samples ``reg_req`` high. The testbench measured 6.0 to 7.0 core
cycles from the rise of ``reg_req`` to the rise of ``reg_ack`` without
descriptor traffic, and up to 9.0 cycles with the operation queue reading
the descriptor memory in runs of three cycles. Each cycle in which the queue
holds the memory delays a descriptor access by one cycle.

``reg_ack`` is gated with the ``rst_n`` pin, not the synchronized reset, so
that it is 0 for as long as ``rst_n`` is low. An access that is under way
when ``rst_n`` falls is abandoned. A request that is still high when the
reset ends is served as a new access.

Descriptor memory
~~~~~~~~~~~~~~~~~

The descriptor macro has one port. A read of the operation queue
(``desc_req``) always takes it, and a register access to the memory waits
for a cycle without one.

.. list-table::
   :header-rows: 1

   * - access
     - memory operation
     - side effect
   * - write ``DESC_LO``
     - none
     - holds bits 31 to 0
   * - write ``DESC_HI``
     - writes {``DESC_HI``, held ``DESC_LO``} at ``DESC_ADDR``
     - ``DESC_ADDR`` + 1
   * - read ``DESC_LO``
     - reads at ``DESC_ADDR``
     - keeps bits 63 to 32 for ``DESC_HI``
   * - read ``DESC_HI``
     - none
     - returns the kept bits

Choices where the register table leaves the outcome open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A counter write clears the counter, and an increment in the same cycle is
  counted on top of the cleared value, so none is lost.
- ``ABORTED`` and its cause bits describe the last cycle in which
  operations ended. ``op_abort`` sets them, with the cause replacing the old
  one, and ``op_done`` clears them. When several operations end by abort in
  one cycle, the cause bits are the OR of their causes. An abort in the
  same cycle as a completion is the one recorded.
- ``BUSY`` and ``PENDING`` are registered once more in ``ndp_regs``. The
  queue drops them at the edge that raises ``op_done`` or ``op_abort``, and
  the extra register makes them change at the same edge as the completed
  count and ``ABORTED``, so that no read sees an operation gone but not yet
  counted.
- ``OVERRUN`` is set by ``op_overrun`` in the cycle of ``op_start`` and
  cleared by any write of ``CONTROL``.
- ``OP_START`` passes its count field as written. A count of 0 or above 256
  is left to the operation queue.

Clock wrappers
--------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``ndp_clk_mux``
     - ``INVx2_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R``: ``clk_in`` when
       ``test_mode`` is 0, ``scan_clk`` when it is 1
   * - ``ndp_clk_gate``
     - ``ICGx2_ASAP7_75t_R`` with ``ENA`` = ``enable`` and ``SE`` =
       ``test_enable``; in the read lane the clock-tree stage swaps it for
       ``ICGx8DC_ASAP7_75t_SL``, the same function with the same pins
   * - ``ndp_sync``
     - two flip-flops without reset, ``WIDTH`` bits
   * - ``ndp_rst_sync``
     - two flip-flops sampling ``rst_n_in``, bypassed by ``test_mode``

The kit has no two-input multiplexer cell, so the select is decoded by the
inverter and the AND-OR cell. The simulator and Verilator both run the kit's
own models of these three cells, the clock gate's latch primitive included,
so the instances stay in the RTL for every simulation. Lint waives the
warnings inside the kit's files.

Tests
-----

.. list-table::
   :header-rows: 1

   * - testbench
     - covers
   * - ``tb_ndp_secded_dec``
     - every single-bit error of 200 random words, 20 random double errors
       each, every double error of one word, and odd parity with each
       syndrome from 39 to 63
   * - ``tb_ndp_rdlane``
     - ``rclk`` at 1.250 ns against ``core_clk`` at 1.251 ns and the
       reverse, equal periods at ten phases, data changing 100 ps after the
       edge and settled by 450 ps, single and double errors, lane resets at
       their minimum length swept over an ``rclk`` cycle, core resets, and
       both together, the order, loss and duplication of every word, and
       that no FIFO entry changes at an ``rclk`` edge except the one that
       a valid capture writes (``make unit-bad`` gives it two FIFOs whose
       gates open when their entry is not written, and both must fail)
   * - ``tb_ndp_regs``
     - every register's reset value and access type, the host with random
       delays, counters with random increments, clearing and saturation,
       descriptors against queue reads, and resets during an access and
       while ``reg_ack`` is high
   * - ``tb_ndp_clk_cells``
     - both multiplexer selects and the clock gate's enables on the kit
       models

The lane testbench also runs with a synchronizer model in which a bit that
changed within 200 ps of the edge may resolve one cycle late, and from a
random start state.
