Tianguis-NDP interface
======================

Tianguis-NDP sits on one DDR5 subchannel of the buffer chip, between the
host's command stream and the DRAM. This note gives everything that is
seen at its ports and registers. Cycle numbers count rising edges of
``core_clk`` (1.25 ns). A value "at the pins in cycle S" is launched by the
edge that starts cycle S and captured by the edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - any
     - core clock, 800 MHz
   * - ``rclk0``, ``rclk1``
     - in
     - 1
     -
     - south
     - forwarded read clocks from the PHY, 800 MHz, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - any
     - scan shift clock, 100 MHz, used only with ``test_mode`` = 1
   * - ``rst_n``
     - in
     - 1
     - async
     - any
     - core reset, active low
   * - ``rrst0_n``, ``rrst1_n``
     - in
     - 1
     - async
     - south
     - read lane resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - any
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan_clk
     - any
     - scan chains (bits 4 and 5 run through read lane 0, bits 6 and 7
       through read lane 1); ``scan_out`` is 0 in the RTL
   * - ``snp_cmd``, ``snp_valid``
     - in
     - 64, 1
     - core_clk
     - west
     - snooped host command word
   * - ``cmd_out``, ``cmd_claim``
     - out
     - 64, 1
     - core_clk
     - west
     - the block's command word and its claim of the slot
   * - ``res_data``, ``res_valid``
     - out
     - 256, 1
     - core_clk
     - east
     - result beats
   * - ``rd0_data``, ``rd0_valid``
     - in
     - 160, 1
     - rclk0
     - south
     - read data, lane 0
   * - ``rd1_data``, ``rd1_valid``
     - in
     - 160, 1
     - rclk1
     - south
     - read data, lane 1
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - async
     - north
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - async
     - north
     - register acknowledge and read data

Command words
-------------

A command word (``snp_cmd`` and ``cmd_out``) carries four DRAM clocks of
the command bus, clock k in bits ``[16k+15:16k]``: bit 15 is CS1_n
(rank 1), bit 14 is CS0_n (rank 0) and bits 13 to 0 are CA[13:0]. Clock 0
is the first. The bus runs in 1N mode. A command starts on a clock with
exactly one chip select low. A clock with both chip selects high is a
deselect, unless it carries the second half of a two-clock command. Both
chip selects low on one clock is a protocol error while NDP mode is on
(section Slots).

The block decodes this reduced form of the DDR5 command set. CA bits not
named are ignored.

.. list-table::
   :header-rows: 1

   * - command
     - CA[4:0] of the first clock
     - clocks
     - first clock
     - second clock
   * - ACT
     - ``xxx00``
     - 2
     - R[3:0] on CA[5:2], BA on CA[7:6], BG on CA[10:8]
     - R[17:4] on CA[13:0]
   * - RD
     - ``11101``
     - 2
     - BA on CA[7:6], BG on CA[10:8]
     - C[10:2] on CA[8:0], CA[10] = 0 for auto-precharge (RDA)
   * - WR
     - ``01101``
     - 2
     - BA on CA[7:6], BG on CA[10:8]
     - as RD (WRA)
   * - PRE
     - ``11011``
     - 1
     - CA[5] = 0: all banks (PREab); CA[5] = 1, CA[11] = 0: bank BG, BA
       (PREpb); CA[5] = 1, CA[11] = 1: bank BA in every bank group (PREsb)
     -
   * - REF
     - ``10011``
     - 1
     - CA[5] = 0: all banks (REFab); CA[5] = 1: bank BA in every bank
       group (REFsb)
     -
   * - MRW, MRR
     - ``00101``, ``10101``
     - 2
     - no bank state
     - no bank state
   * - NOP
     - ``11111``
     - 1
     -
     -
   * - other
     - any other
     - 2
     - no bank state
     - no bank state

The bank index is {rank, BG[2:0], BA[1:0]}: banks 0 to 31 are rank 0 and
banks 32 to 63 rank 1. A two-clock command that starts on clock 3 ends on
clock 0 of the next word.

Slots
-----

One command word is one slot of four DRAM clocks. A host word at the snoop
pins in cycle S is the host's part of slot S + 5 (the buffer's command
path delay). ``cmd_out`` and ``cmd_claim`` at the pins in cycle T are the
block's part of slot T. The buffer sends the DRAM the block's word where
``cmd_claim`` is 1, and the host's word otherwise. ``snp_valid`` = 0 means
an all-deselect word.

- The block claims slot T only if the host's part of slot T is empty: all
  four clocks deselect and no two-clock command carried in from slot
  T - 1. A claimed slot carries exactly one command of the block, on its
  first clock (and second, for ACT and RD). Its other clocks are deselects.
- While ``cmd_claim`` is 0, ``cmd_out`` is all ones, except until the
  second or third edge after ``rst_n`` falls (section Resets). The buffer ignores
  ``cmd_out`` while ``cmd_claim`` is 0.
- The block issues ACT, RD (always with auto-precharge on a vector's last
  burst, RDA) and PREpb, to NDP banks only.
- When it commits slot T, the block has seen the host's parts of slots up
  to T + 3. A host command in those slots that makes the block's command
  illegal cancels the claim: the slot goes out unclaimed and the block
  tries again later (back-off). A cancelled command never reaches
  ``cmd_out``.
- Every command that the block issues is legal against all commands in
  earlier slots and against the host's commands up to slot T + 3, by the
  timing registers below. Timing is judged in DRAM clocks. A timing field
  of n core cycles stands for 4n DRAM clocks, and a host command on clock
  k of slot H follows the block's command on clock 0 of slot T by
  4(H - T) + k DRAM clocks.
- A host command in slot T + 4 or later that breaks a timing rule against
  one of the block's commands, judged in DRAM clocks in the same way, is a
  late conflict. The rules are tFAW, tRRD_S and tRRD_L against every ACT
  of the block on the rank, tCCD_S, tCCD_L and the read-to-write
  turnaround, tRAS and tRTP for a PREab, PREsb, REFab or REFsb, and tRP of
  the block's PREpb or of an RDA's precharge for a REFab or REFsb. A REFab
  or REFsb that finds a row of the block open is a late conflict as well.
  A host precharge of a bank that is already closed, or whose precharge
  has started, breaks no rule.
- A late conflict is counted in ``LATE_CONFLICTS``, and the operation
  whose read it affects is aborted, so that no affected data is added. For
  a fifth ACT inside tFAW, that is the operation of the rank's newest ACT
  of the block.
- A host per-bank command (ACT, RD, WR, PREpb) to an NDP bank, or a clock
  with both chip selects low, while NDP mode is on is a protocol error.
  ``PROTOCOL_ERRORS`` counts each host word that holds one or more
  protocol errors once, and the active operation is aborted. A per-bank
  command that also breaks a timing rule against a block command is a
  late conflict too: it counts in both registers, and the operations that
  each of them names are aborted.

Host contract. The host keeps to DDR5 timing among its own commands. While
NDP mode is on, it sends REFab, REFsb, PREab and PREsb only in the refresh
windows programmed in ``REFRESH``, and never a per-bank command to an NDP
bank. Each refresh window starts with the host's PREab (before a REFab) or
PREsb (before a REFsb), which closes every row that the block left open in
the refreshed banks. With W the slot of a rank's window as ``REFRESH``
counts it, the window's PREab or PREsb falls in slots W - 16 to W, and its
REFab or REFsb follows tRP after it. The block sends no ACT, RD or PREpb
whose tRAS, tRTP or tRP could reach into the earliest slot of the next
window, however many slots the host takes before it, so that a host that
keeps the contract never cuts off the restore of a row that the block
opened. The block needs no slot of its own before a window.
A vector that the window interrupts goes on after the refresh.

The block learns a rank's windows from the first host REFab or REFsb to
that rank after ``rst_n``. Until then, and while the refresh interval is 0,
it guards nothing. The host must therefore refresh each rank once before
it starts the first operation after a reset, and must not refresh while an
operation runs with an interval of 0.

A host REFab or REFsb inside tRP of the block's PREpb breaks the contract.
The block sends a PREpb only to close an NDP bank that no operation reads
(an unknown bank, or a row that no window entry holds), so no read is
affected, but the precharge may be cut short in a bank that an operation
opens next. The block cannot tell whether an unknown bank was open, so it
takes every such REF as a late conflict, also when a host precharge of the
bank came in between, because DDR5 takes a precharge of a precharging bank
as no operation. It is counted in ``LATE_CONFLICTS``, and the operation that
was active when the block sent the PREpb is aborted with cause late
conflict, if it has not ended by then. With no operation active at the
PREpb, the next operation queued is the one named. A queued operation behind
the named one goes on.

Read data
---------

A read lane word (``rdN_data``) holds four 40-bit beats, beat k in bits
``[40k+39:40k]``. Bits 38 to 0 of a beat are a (39,32) extended Hamming
codeword, bit 39 is a spare bit that is ignored. A 64-byte burst arrives as
two words on each lane: lane 0 carries bytes 0 to 31 and lane 1 bytes 32 to
63, each as its first word then its second. A word holds 16 bytes, 4 a beat,
byte 0 of a beat in bits 7 to 0 of its data.

Each lane's data and valid are launched on the rising edge of its own
``rclkN``. At the pins they change no earlier than 100 ps after that edge
and are settled 450 ps after it, and are captured on the next rising edge.
``rdN_valid`` is 1 for each clock that carries a word. The lanes carry the
data of the block's own RDs only. It returns in the order of those RDs, CL
cycles after the RD's slot plus the PHY's latency of at most 4 cycles. The
two words of one lane come on consecutive rclk cycles.

Codeword. Codeword bits 38 to 0 are Hamming positions 0 to 38. Position 0
is the overall parity bit, positions 1, 2, 4, 8, 16 and 32 are the check
bits, and data bits 0 to 31 take positions 3, 5, 6, 7, 9 to 15, 17 to 31
and 33 to 38 in ascending order. Check bit at position 2^i is the XOR of
every data bit whose position has bit i set. The overall parity bit makes
the XOR of all 39 bits 0. This is the extended Hamming code of *Design of
Crosstalk Prevention Coding scheme based on Quintuplicated Manchester error
correction method for Reliable on chip Interconnects*, section III.B, with
the bit order fixed here.

Decoding: the syndrome s is the XOR of the positions of all bits that are 1,
over positions 1 to 38, and p the XOR of all 39 bits.

.. list-table::
   :header-rows: 1

   * - s
     - p
     - outcome
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - overall parity bit flipped: corrected, data unchanged
   * - 1 to 38
     - 1
     - single error at position s: corrected
   * - 39 to 63
     - 1
     - uncorrectable
   * - not 0
     - 0
     - double error: uncorrectable

A corrected beat adds 1 to ``CORRECTED``. An uncorrectable beat adds 1 to
``UNCORRECTABLE`` and aborts the operation whose burst holds it: none of
that burst is added, the operation's remaining descriptors are skipped and
its reads in flight are discarded. Every beat that arrives is decoded and
counted, so the beats of reads that an abort discards still count in
``CORRECTED`` and ``UNCORRECTABLE``.

Elements and partial sums
-------------------------

A burst holds 32 BF16 elements, element e in bytes 2e and 2e + 1 (little
endian). Burst j of a descriptor (j from 0) adds element e into partial-sum
row (BASE + 2j + e div 16) mod 128, element e mod 16. A partial-sum row is
16 FP32 values.

Additions. Each addition is BF16 + FP32 to FP32, computed exactly and rounded
once to nearest even. BF16 is extended to FP32 exactly. Subnormal inputs are
read as zero of the same sign, and a subnormal result is flushed to zero of
the result's sign. Overflow gives infinity. An infinity in the sum stays
infinity (opposite infinities give the quiet NaN 0x7FC00000), and any NaN
input gives 0x7FC00000. Exact zero results are +0 unless both operands are
-0.

Order. Within an operation the bursts are added in order: descriptor by
descriptor, burst by burst. Each element thus sees one fixed sequence of
additions, and the sums are exact to the bit against a model that adds in
that order.

Start value. An operation starts every row that it touches from +0,
unless ``OP_START.ACCUMULATE`` is 1, in which case it adds onto the row's
present value. A row counts as touched from the first burst of the
operation that adds into it.

Results
-------

A host RD in the result window returns a partial-sum row on ``res_data``.
The window is one bank and row, set by ``RESULT_WINDOW``. A host RD to that
bank while the host's open row there equals ``RESULT_WINDOW.ROW`` is a
result read of psum row C[10:4] (CA[8:2] of its second clock). If the RD is
at the snoop pins in cycle S, ``res_valid`` is 1 in cycles S + 6 and S + 7:
beat 0 in cycle S + 6 holds elements 0 to 7 and beat 1 in cycle S + 7
elements 8 to 15, element i of a beat in bits ``[32i+31:32i]``. Otherwise
``res_valid`` is 0 and ``res_data`` is 0, except for the first two edges
after ``rst_n`` falls (section Resets). The result bank must not be an NDP
bank.
Result reads take priority over accumulation and never stall.

Result read against accumulation. Each element of the returned row holds
exactly the additions whose write of that element to the partial-sum memory
was complete before the result read's access, which is 2 cycles after the
RD was at the snoop pins. Additions still in the pipeline are not included.
A host that wants a complete row reads it after the operation is done
(``STATUS.BUSY`` = 0).

Registers
---------

The register port is an asynchronous four-phase handshake. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. The
block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid
for a read while ``reg_ack`` is 1. The host then lowers ``reg_req``, and the
block lowers ``reg_ack``. The host changes ``reg_we``, ``reg_addr`` and
``reg_wdata`` only while both ``reg_req`` and ``reg_ack`` are 0. An access
takes at least 6 core cycles between the rise of ``reg_req`` and the rise of
``reg_ack``. While ``rst_n`` is low, ``reg_ack`` stays 0 and no access is
taken. Addresses are byte addresses of 32-bit registers. Reads of an
unlisted address return 0, and writes there are ignored. Bits that a
register does not list read 0 and ignore writes (for example
``DESC_ADDR`` [31:8]), and a read of ``OP_START`` returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CAPABILITY``
     - RO
     - ``0x0114_0108`` at 8 lanes
     - [7:0] NUM_LANES, [15:8] version (1), [23:16] read buffer words per
       lane, [31:24] metal revision (1, set anew by each metal-only change
       of the layout)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] NDP_EN: NDP mode on
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x4
     - [0] BUSY (an operation is active), [1] PENDING (one is queued),
       [2] RELEASED (the NDP banks are the host's, see Bank ownership),
       [3] ABORTED (the last operation ended by abort; when operations end
       in the same cycle, an abort among them sets it), [4] OVERRUN (an
       ``OP_START`` write was dropped; cleared by writing ``CONTROL``),
       [5] REFUSED (a write of a timing or bank mask register was dropped;
       cleared by writing ``CONTROL``), [8] abort cause uncorrectable, [9] late conflict, [10] protocol
       error, [11] lane reset (when several operations end by abort in one
       cycle, or one ends for several causes, the cause bits are the OR of
       their causes), [31:16] operations completed (wraps)
   * - 0x000C
     - ``BANK_MASK_LO``
     - RW
     - 0
     - NDP banks 0 to 31, one bit a bank
   * - 0x0010
     - ``BANK_MASK_HI``
     - RW
     - 0
     - NDP banks 32 to 63
   * - 0x0014
     - ``OP_START``
     - WO
     -
     - [7:0] first descriptor, [16:8] descriptor count (1 to 256), [23:17]
       base row, [24] ACCUMULATE
   * - 0x0018
     - ``RESULT_WINDOW``
     - RW
     - 0
     - [5:0] bank, [23:6] row, [31] enable
   * - 0x001C
     - ``REFRESH``
     - RW
     - 0
     - [15:0] refresh interval in slots (0: no refresh window), [31:16]
       slots from a host REFab or REFsb to the next window
   * - 0x0020
     - ``TIMING0``
     - RW
     - 0x1A0E0E0E
     - [7:0] CL, [15:8] tRCD, [23:16] tRP, [31:24] tRAS
   * - 0x0024
     - ``TIMING1``
     - RW
     - 0x02040206
     - [7:0] tRTP, [15:8] tCCD_S, [23:16] tCCD_L, [31:24] tRRD_S
   * - 0x0028
     - ``TIMING2``
     - RW
     - 0x18080804
     - [7:0] tRRD_L, [15:8] tFAW, [23:16] tWTR_L, [31:24] tWR
   * - 0x002C
     - ``TIMING3``
     - RW
     - 0x00EC0402
     - [7:0] tWTR_S, [15:8] read-to-write turnaround, [23:16] tRFC
   * - 0x0040
     - ``CORRECTED``
     - RC
     - 0
     - beats corrected
   * - 0x0044
     - ``UNCORRECTABLE``
     - RC
     - 0
     - uncorrectable beats
   * - 0x0048
     - ``LATE_CONFLICTS``
     - RC
     - 0
     - late conflicts
   * - 0x004C
     - ``PROTOCOL_ERRORS``
     - RC
     - 0
     - host words with a protocol error (section Slots)
   * - 0x0050
     - ``CANCELS``
     - RC
     - 0
     - claims cancelled by a host command
   * - 0x0054
     - ``BURSTS``
     - RC
     - 0
     - bursts added
   * - 0x0100
     - ``DESC_ADDR``
     - RW
     - 0
     - [7:0] descriptor index for the next access
   * - 0x0104
     - ``DESC_LO``
     - RW
     - 0
     - write: holds bits 31 to 0 of a descriptor; read: reads descriptor
       ``DESC_ADDR`` and returns its bits 31 to 0
   * - 0x0108
     - ``DESC_HI``
     - RW
     - 0
     - write: writes {``DESC_HI``, held ``DESC_LO``} to descriptor
       ``DESC_ADDR`` and adds 1 to ``DESC_ADDR``; read: bits 63 to 32 of the
       descriptor that the last ``DESC_LO`` read returned

Counters. A write of any value clears an ``RC`` counter, and a read
leaves it as it is. Every counter saturates at 0xFFFF_FFFF.

Timing registers. All timing fields are in core cycles of four DRAM clocks
and may hold any value from 0 to 255, which the block keeps exactly. Their
reset values are the DDR5-6400 figures at CL 56 (``TIMING0`` to
``TIMING3`` as listed). The rules apply at these scopes:

- tCCD_L, tRRD_L and tWTR_L within one bank group of one rank,
- tRRD_S, tWTR_S and tFAW within one rank,
- tCCD_S and the read-to-write turnaround across both ranks, which share
  the data bus.

tWR and tWTR count from the WR command's slot, so they include the write
latency and the burst. The block's own derivations assume two ranges. CL
must be at most 34 cycles, so that the lane-reset hold (section Resets)
covers a read's way from its slot to the read buffer. tCCD_L and the
read-to-write turnaround must be at most CL, so that a late conflict is
found before the data of the read that it touches is added.

Guarded registers. A write of ``TIMING0`` to ``TIMING3``, ``BANK_MASK_LO``
or ``BANK_MASK_HI`` is taken only while ``STATUS.RELEASED`` is 1. At any
other time it is dropped, the register keeps its value and
``STATUS.REFUSED`` is set; a write of ``CONTROL`` or ``rst_n`` clears it.
A read of these registers always returns what they hold.

Descriptors. A descriptor names one embedding vector: [17:0] row, [20:18]
bank group, [22:21] bank, [23] rank, [30:24] first column C[10:4],
[34:31] burst count minus 1 (1 to 16 bursts), [63:35] 0. Burst j reads
column C[10:4] = first column + j (mod 128) of the same row.

Operations. A write of ``OP_START`` queues an operation: descriptors first
to first + count - 1 (mod 256), in order, adding into rows from base. One
operation is active and one can wait behind it; a write while one waits is
dropped and sets ``STATUS.OVERRUN``. An ``OP_START`` written while
``NDP_EN`` is 0 is queued and waits until ``NDP_EN`` is set. An operation
ends when its last burst has been written to the partial sums (``BUSY``
falls, the completed count rises) or by abort (``ABORTED`` and the cause are
set). An abort ends only the operations that it names. When an uncorrectable
beat, a protocol error or a late conflict aborts the active operation, the
queued one goes on and completes. A bank that the block opened for the
queued operation and that the host then activated or closed is opened again
on that operation's row. The host may rewrite descriptors of an operation
that has ended, and descriptors that no active or queued operation uses.

Register writes against the descriptor fetch. The descriptor memory has one
port. The operation queue's reads come first and a register access waits
for a free cycle, which comes within 4 cycles. A descriptor written before
the ``OP_START`` write that uses it is always seen by that operation.

Bank ownership. While ``CONTROL.NDP_EN`` is 1, the NDP banks (``BANK_MASK``)
belong to the block. On the rise of NDP_EN, the block precharges every NDP
bank whose state it does not know (all of them after ``rst_n``) with PREpb
before it opens any. On the fall of NDP_EN, the active and queued
operations are aborted, and the block precharges every NDP bank that is
open or whose state it does not know. It sets ``STATUS.RELEASED`` once
every NDP bank is closed and tRP has passed since its own last precharge
(a PREpb, or the precharge of an RDA). Only then may the host use those
banks. The host times tRP after its own precharges itself. ``RELEASED`` is
1 after ``rst_n`` and stays 1 until NDP_EN is set. ``BANK_MASK`` can be
changed only while ``RELEASED`` is 1 (see Guarded registers).
An ``rst_n`` pulse in NDP mode can leave rows open that the block had
opened: after it, the host precharges the banks of the old mask (PREab or
PREpb) before it uses them, or sets NDP_EN again, which makes the block
precharge them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 64 core_clk cycles, with ``core_clk``, ``rclk0`` and ``rclk1``
       running
     - everything: registers to their reset values, operations, both read
       lanes, counters; bank states unknown
   * - ``rrst0_n``, ``rrst1_n``
     - 16 cycles of that lane's rclk, with that rclk and ``core_clk``
       running
     - that lane's capture register and FIFO (both sides)

A lane reset alone stops the block's ACT and RD while either lane is in
reset and for 48 core cycles after both are out of it, which covers any
read's way from its slot to the read buffer at the CL that the block
allows (section Registers, timing registers). PRE commands go on, so that
open rows can still be closed. Then both lanes' FIFO read sides, the read
buffer, the merge and the tag FIFO are flushed together, every credit is
restored, and every operation that had reads in flight is aborted with
cause lane reset. Operations with no read in flight go on after the flush.
The partial sums of an aborted operation are left as they were at the
abort.

While a reset is asserted, its domain takes no transfer: during ``rst_n``
``cmd_claim`` and ``res_valid`` are 0, ``reg_ack`` is 0, and read data on
either lane is ignored; during a lane reset that lane's read data is
ignored. ``rst_n`` clears ``cmd_claim`` and ``res_valid`` at once, also
before the first clock edge after power-up, within the bound that the
constraints give; this fall is asynchronous to ``core_clk``, and the buffer
must sample it as such. ``cmd_out`` and ``res_data`` change only on
``core_clk`` edges. From the second edge after ``rst_n`` falls (the third
when it falls close to an edge) until the second edge after it rises,
``cmd_out`` is all ones and ``res_data`` is 0. Before that edge ``cmd_out`` can still hold the block's
last word, and ``res_data`` a result beat, while ``cmd_claim`` and
``res_valid`` are already 0.

A register request may rise in the first cycle after ``rst_n`` rises and
is served normally. Snooped commands are decoded from the third cycle after
``rst_n`` rises. The core's reset synchronizer holds the snoop port
register until its second ``core_clk`` edge after the rise, or its third
when ``rst_n`` rises close to an edge, so a command at the snoop pins in
the first cycle after the rise is always dropped, and one in the second
cycle can be.

Both resets and both modes hold ``test_mode`` = 0 and ``scan_en`` = 0 in
functional use.
