Tianguis-NDP verification
=========================

The top-level testbench ``tianguis_ndp_tb`` drives the block through its
ports only, as the buffer chip around it would, and judges every output
against the Tianguis-NDP interface note. It never looks inside ``dut``.
It is written from that note and from the architecture, not from the RTL.
Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and the bench file
list is ``tb/bench.f``.

Testbench
---------

The bench is a set of models around the design, each in its own file.

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``tianguis_ndp_tb``
     - clocks, resets, the tests, the operation scoreboard and the
       partial-sum model
   * - ``ndp_tb_host``
     - the host's command stream on ``snp_cmd``: scripted commands and
       random 1N traffic, held to DDR5 timing among its own commands
   * - ``ndp_tb_ddr_check``
     - DDR5 timing checker on the merged command stream, with the slot
       and claim rules of the interface
   * - ``ndp_tb_dram``
     - DRAM content and the PHY: coded read data on both lanes, each on
       its own ``rclkN``, with injected bit errors
   * - ``ndp_tb_regport``
     - the asynchronous four-phase register handshake
   * - ``ndp_tb_result``
     - result port monitor: which host RDs are result reads, and the beats
       at S + 6 and S + 7
   * - ``ndp_tb_pkg``
     - command encoding and decoding, the DDR5 timing state, the (39,32)
       encoder, the DRAM content function and the BF16 + FP32 adder

Clocks. ``core_clk`` takes its period from ``+period_ns`` (1.25 ns by
default). ``rclk0`` and ``rclk1`` run at the same period from their own
start phase, and each drifts by 1 ps every 12 or 16 cycles in opposite
directions, so over a run the lanes pass through every phase against
``core_clk``. Lane data changes to unknown 0.1 periods after its ``rclk``
edge and settles 0.3 periods after it, so only a capture on the next edge
sees a clean word.

Cycles. One process at the falling edge of ``core_clk`` does the work of a
cycle in a fixed order: it samples ``cmd_out`` and ``cmd_claim``, checks the
merged slot, answers the block's RDs with DRAM data, runs the test hooks,
and drives the host word of the cycle. Inputs therefore change half a cycle
before the edge that captures them, and outputs are read half a cycle after
the edge that launched them. Register accesses and resets run in their own
processes at times that are not aligned to any clock.

Host. The host keeps its own bank and bus state and sends a command only if
it is legal against its earlier commands. Random traffic uses rank 0 banks 1
to 31 and, in some runs, the non-NDP banks of rank 1. In the timing runs it
uses bank 1 of every rank 0 group and bank 2 of every rank 1 group, so that
host and block share every bank group of both ranks. It puts up to four
commands in a word, starts two-clock commands on clock 3 so that they end in
the next word, sends idle words with ``snp_valid`` low and noise on
``snp_cmd``, and never touches bank 0, which holds the result window (row
0x000AA). Scripted commands (result reads, refresh, precharge, protocol
errors) have priority.

Fill. In the refresh guard runs the host takes every slot of a stretch, as
a host at its worst load would. Each word carries random traffic on rank 0,
and a NOP on rank 0 where it would otherwise be empty. Only the slots that
the test names stay free. Within 8 slots of a free slot the host sends NOPs
alone, so that no host command there cancels or delays the block's, and a
free slot that carries a host word fails the run.

DDR5 checker. The host part of slot T is the snoop word of cycle T - 5, the
block part is ``cmd_out`` of cycle T. The checker rebuilds the merged
stream, decodes it and checks every command against the timing registers
(the bench's copy of ``TIMING0`` to ``TIMING3``). Timing is counted in
DRAM clocks, as the interface note states: a command on clock k of slot T
stands at DRAM clock 4T + k, and a timing field of n cycles asks for 4n
DRAM clocks. The rules are:

- ACT to an open bank, RD or WR to a closed bank, REF with an open bank
- tRCD, tRAS, tRP, tRTP, tWR, tRRD_S, tRRD_L, tFAW, tCCD_S, tCCD_L,
  tWTR_S, tWTR_L, read-to-write turnaround, tRFC (ACT, RD and WR after a
  refresh of their bank), with tWR and tWTR counted from the WR command
- tRRD, tFAW, tWTR and tCCD_L within a rank, tCCD_S and the read-to-write
  turnaround on the shared data bus across both ranks
- an RDA closes its bank at once for later RDs, its implicit precharge
  lands at the later of RD + tRTP and ACT + tRAS, and a PRE or REF before
  that point is held to tRTP and tRAS as for an open row
- a REF closes any row that is still open
- a REF inside tRP of the block's PREpb breaks tRP, also when that PREpb
  found the bank closed or a host precharge of the bank came after it

A violation is attributed by its later command. If that is the block's,
or the host's in a slot no later than T + 3 after a block command at T, it
is a design error. A host command in slot T + 4 or later that breaks a rule
against a block command is a late conflict: the checker counts one per host
command and marks the block reads that it spoils. A host per-bank command
to an NDP bank in NDP mode is a protocol error, counted once, and its own
violations are not judged. Any other violation between two host commands
is a bench error and also fails the run.

The checker also holds the block to the slot rules: it claims only a slot
whose host part is empty (no command and no second half carried from the
slot before), the claimed word carries one command on its first clock (and
second, for ACT and RD) with deselects after it, ``cmd_out`` is all ones
without a claim, the block sends only ACT, RD and PREpb to banks in
``BANK_MASK``, no ACT or RD once NDP mode is off, and no ACT or RD while a
lane reset is low and for 48 cycles after the last lane reset rises.

DRAM and read lanes. Each RD of the block is answered with the burst of the
shared DRAM content below (from the row that the checker has open in that
bank), CL cycles after its slot plus a PHY latency of 0 to 4 cycles per
lane, as two words per lane on consecutive ``rclk`` cycles. Bit 39 of each
beat is random. Host RDs get no lane data.

Scoreboard. Each ``OP_START`` write creates a record of the operation's
bursts in order (bank, row, column block, first psum row) before the write
starts, since reads can follow at once. Each block RD must be the next
burst of the oldest running operation, or the first open burst of a later
one, which marks the operations in between as cut short. The last burst of
each vector must be an RDA. When the block is idle the bench reads back,
through the result window, every row that the finished operations touch,
and compares them with its model. For an aborted operation it finds the
prefix of the burst list that the rows hold: it must be exact for an
uncorrectable beat (every burst before the bad one), no longer than the
first read that a late conflict spoils, and no longer than the reads issued.
Where a later operation of the group overwrote the rows of an aborted one,
several prefixes fit, and ``BURSTS`` may count any of them.
``BURSTS`` must equal the sum of those prefixes, and ``CORRECTED``,
``UNCORRECTABLE``, ``LATE_CONFLICTS`` and ``PROTOCOL_ERRORS`` must equal the
bench's own counts. Every counter is cleared by a write and read once.

Completion. The bench polls ``STATUS`` until BUSY and PENDING are both 0.
With one or two operations behind that point, the rise of the completed
count tells how many completed. When one of two completed, an operation
that did not read all its bursts, or that has a cause it must be aborted
for, is the aborted one. A late conflict can abort the queued operation
while the active one goes on, so ``STATUS.ABORTED``, which tells how the
operation that ended last ended, decides only when nothing else does. An abort must
have a cause that the bench saw (a spoiled read, an uncorrectable beat, a
lane reset with reads in flight, a protocol error, the fall of NDP_EN, or
any late conflict while the operation ran), or be one that the test
accepts (the queued operation of ``host_act_waiting``). When ``STATUS.ABORTED`` is 1,
the bit of the last operation's cause must be set, unless NDP_EN fell
while that operation ran; the other cause bits are not judged.

Arithmetic. The bench adds with its own BF16 + FP32 adder, written from the
rules of the interface note (one rounding to nearest even, subnormals read
and written as zero of their sign, quiet NaN 0x7FC00000, +0 from exact
cancellation). It was checked against 20,000 float32 sums from numpy (with
subnormal results left out) and against hand-worked cases: ties to even at
1 + 2^-24 and 2^24 + 1, the flush of -0.5 x 2^-126 to -0, overflow to
infinity, infinity minus infinity, NaN in either operand, and -0 + -0.

Shared test definitions
-----------------------

These definitions are shared by the testbench and the reference model.

DRAM content. The value that the DRAM returns for element e (0 to 31) of the
64-byte burst at bank k (0 to 63, {rank, BG[2:0], BA[1:0]}), row R (18 bits)
and column block c (C[10:4], 0 to 127) is the BF16 number computed with
unsigned 32-bit arithmetic, all products and sums modulo 2^32:

.. code-block:: text

   h = k*2654435761 + R*40503 + c*97 + e*7
   h = h ^ (h >> 13);  h = h * 1274126177;  h = h ^ (h >> 16)
   bf16 = ((h >> 31) & 1) << 15 | (120 + ((h >> 7) & 15)) << 7 | (h & 127)

Element e occupies bytes 2e (low byte) and 2e + 1 of the burst. Bytes 0 to
31 go on read lane 0 (word 0 holds bytes 0 to 15, word 1 bytes 16 to 31),
bytes 32 to 63 on lane 1 in the same way. In a word, beat k (bits
40k + 39 to 40k) carries bytes 4k to 4k + 3 as the 32-bit value
bytes[4k] | bytes[4k+1] << 8 | bytes[4k+2] << 16 | bytes[4k+3] << 24,
encoded into the (39,32) codeword of the interface note. Bit 39 (spare) is
random and must be ignored by the design.

Workload (run ``test=workload``). The NDP banks are all 32 banks of rank 1
(``BANK_MASK_LO`` = 0, ``BANK_MASK_HI`` = 0xFFFFFFFF), and the timing
registers keep their reset values. There are 32 descriptors. Descriptor i
(0 to 31) names rank 1, bank group i mod 8, bank (i div 8) mod 4, row
0x100 + 3i, first column block 5i mod 128, and 8 bursts (field value 7).
Descriptors 0 to 15 are written, then NDP_EN is set, then op A is started
(``OP_START``: first 0, count 16, base 0, ACCUMULATE 0). While op A runs,
descriptors 16 to 31 are written through the register port and op B is
queued (first 16, count 16, base 0, ACCUMULATE 1). The host sends no
command during the measured stream, so every slot is free. After both
operations are done (``STATUS.BUSY`` = 0 and PENDING = 0, completed count
2, not aborted), the host reads psum rows 0 to 15 through the result window
(``RESULT_WINDOW``: bank 0, row 0x00AA, enable). It activates bank 0 row
0x00AA and then sends RDs with C[10:4] equal to the psum row.

Expected result. Row r element m is the FP32 sum, in the order descriptor 0
to 31 and then burst 0 to 7, of the BF16 elements that land there (burst j
adds element e into row base + 2j + e div 16, element e mod 16), starting
from +0, with the addition rules of the interface note (section Elements
and partial sums). The reference model writes these 16 x 16 FP32 values to
``tests/cases/workload_expected.hex``, one 32-bit hex word per line, row 0
element 0 first, row by row. The testbench reads that file and compares bit
for bit, and it also computes the same sums itself.

Runs
----

The tests are named by their plusargs. The sign-off takes at most 12 runs,
so a run may chain tests, separated by commas (``+test=host1n,cancel
+seed=1``). Each test of a chain starts from its own reset and from the
bank state of a power-up, and the n-th test of a chain takes the run's
seed plus n - 1. Before each
test after the first, the bench does three things:

- It resets the block and its own view of it as a reset inside a test does
  (``core_reset``).
- The host closes both ranks with a PREab each, and the bench then waits
  256 cycles, longer than any timing field. The DRAM and the host's own
  bank state keep their rows and timings across ``rst_n``, and every test
  expects the banks of a power-up.
- It clears what belongs to one test: the refresh records of the random
  run, the windows and cases of the refresh guard runs, the test hooks,
  the host's traffic settings and fixed commands, and the PHY latencies.

At each test's start the main process and the cycle process, which draws
the host's traffic, are seeded from the test's seed. The DRAM model and
the register port draw from streams of their own that run on over the
chain, and the phases of the clocks follow the run's seed, so a chained
test runs at the phases of the chain's first seed and is not exactly the
run of its own. The watchdog counts from the test's start. The sign-off
list has these runs:

.. code-block:: text

   +test=workload
   +test=host1n,cancel +seed=1
   +test=late,ownership +seed=3
   +test=results,ecc +seed=5
   +test=core_reset,lane_reset +seed=7
   +test=random +seed=9
   +test=random,random,random,random +seed=11
   +test=timing +seed=10
   +test=timing +seed=1
   +test=refresh_guard +seed=15
   +test=refresh_skip +seed=16
   +test=released,late_banks,late_group,predictor,held_half,capture_mode,guarded_writes,abort_waiting,host_act_waiting,reset_released,released_last_act,refresh_bursts,late_rrd_history +seed=17

Two chains once failed and were split or reordered: ``refresh_skip``
after ``refresh_guard``, and ``released`` after ``late_banks`` and
``late_group``. Both were faults of the bench, and both chains pass in
their first order (see Chained runs). The sign-off list keeps
``released`` first in the directed chain, and the directed tests take the
seeds 17 to 29 in the order of the chain. The sign-off takes at most
twelve runs, so the directed tests of section Directed runs that fail on
release 1.5.1 close the same chain, at the seeds 24 to 29.

The sign-off adds ``+period_ns`` last. Each run has a cycle watchdog (12,000 cycles by default, 24,000 in the
random run, 20,000 in the refresh guard runs and in ``refresh_bursts``, 30,000 in
``released_last_act``, 40,000 in ``late_banks`` and ``abort_waiting``, and 100,000 in the timing runs).

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
   * - ``+test=workload``
     - the workload above, both lanes at the longest PHY latency (4 cycles)
     - burst_cycles at most 32 / NUM_LANES + 0.05, sums bit for bit
       against ``workload_expected.hex`` and the bench's own sums, no abort,
       completed count 2
   * - ``+test=host1n +seed=1``
     - random host traffic on rank 0 (1N, shared words, split commands)
       during two operations; three ``OP_START`` writes in a row
     - exact sums, OVERRUN set by the third write and cleared by a
       ``CONTROL`` write, the host really sent shared and split words
   * - ``+test=cancel +seed=2``
     - dense host reads and writes on rank 0 in bursts of about 50 cycles,
       alternating with idle stretches, during three operations
     - no claimed slot with a host command, no block command that a host
       command in T + 1 to T + 3 makes illegal, ``CANCELS`` > 0, exact sums
   * - ``+test=late +seed=3``
     - NDP banks rank 1 bank groups 0 to 3, tFAW = 20; per operation one
       hook: PREab 7 slots after a block RD (inside tRAS), PREab 5 slots
       after a block RD (inside tRTP), REFab 7 slots after a block ACT,
       four host ACTs on bank groups 4 to 7 after a block ACT (tFAW)
     - ``LATE_CONFLICTS`` equals the checker's count, spoiled reads never
       added, aborts with cause late conflict, a clean operation after
   * - ``+test=ownership +seed=4``
     - host ACT, RD and PREpb to an unused NDP bank during an operation;
       NDP_EN cleared during an operation; host use of the released banks;
       a new mask and NDP_EN set again
     - ``PROTOCOL_ERRORS`` = 3, abort with cause protocol error; RELEASED
       only with every NDP row closed and tRP passed, no block command after
       RELEASED, ABORTED after the fall of NDP_EN; exact sums afterwards
   * - ``+test=results +seed=5``
     - result reads of the rows being accumulated, two at a time, every few
       cycles, during three operations; RDs to the window bank with another
       row open; the window off; 16 back-to-back result reads
     - beats at S + 6 and S + 7 only, ``res_data`` 0 otherwise, each
       element during accumulation equal to the sum of a prefix of its
       additions that never moves back, exact rows afterwards
   * - ``+test=ecc +seed=6``
     - single errors at positions 0, 1, 2, 4, 8, 16, 32, 3, 5, 17, 31, 33,
       38 and three in one burst; double errors (data, check bits only, in
       one beat of each lane), three flips with syndrome 39 and position 0;
       then one error in every beat of 20 bursts, which reaches all 39
       positions of the four beats of both lanes (312 corrections); then
       three bursts with all 16 beats uncorrectable: double errors, doubles
       on the check and parity bits, and three flips with syndromes 39 to
       63
     - ``CORRECTED`` and ``UNCORRECTABLE`` exact, the burst with the bad
       beat and every later one not added, cause uncorrectable
   * - ``+test=core_reset +seed=7``
     - ``rst_n`` for 64 cycles starting in the cycle after a block RD (whose
       data carries a single error), in mid-operation and host traffic;
       PREab of rank 1 during the reset; a host REFab and a register
       request in the first cycle after it; a second reset with the block's
       rows left open; all three resets together
     - outputs 0 during reset, registers at reset values, ``CORRECTED`` and
       ``BURSTS`` 0 after it (the read from before the reset is never
       counted), tRFC against the REFab, every NDP bank precharged before an
       ACT, exact sums of the next operation
   * - ``+test=lane_reset +seed=8``
     - twelve lane resets of 16 ``rclk`` cycles (lane 0, lane 1, both)
       starting 0 to 9 cycles after a block RD (swept from a random start,
       with a random fraction of a cycle), so that the release falls before,
       during and after that read's words; resets while no read is in
       flight; then a long operation; then all resets together
     - no ACT or RD during the hold, abort with cause lane reset when the
       operation had an RD in the 12 cycles before the reset, no abort when
       it had none in the 45 cycles before it, prefix sums, full rate
       afterwards (within 0.25 cycles a burst)
   * - ``+test=random +seed=9`` and ``+seed=11`` to ``+seed=14``
     - random mask (rank 1, all or bank groups 0 to 3), host load, PHY
       latencies, tRRD_L and tFAW; 32 random descriptors; groups of one or
       two operations on disjoint rows, with a single error now and then
       and result reads during accumulation; then a refresh phase:
       ``REFRESH`` = 0x03200320 (interval 800 slots, 800 slots from a
       REFab to the next window), the host's first REFab with the block
       idle, then a PREab 14 slots (tRP) before and a REFab of rank 1 in the
       slot of every window, while an operation over all 32 descriptors and
       then two at once run, with result reads and host traffic on rank 0
     - everything above that applies; in the refresh phase every PREab
       and REFab in its slot, at least three windows while operations run,
       no DDR5 violation, ``LATE_CONFLICTS`` 0 and no late conflict by the
       checker, no abort in ``STATUS``, every operation completed with
       exact sums
   * - ``+test=timing +seed=10`` and ``+seed=1``
     - phases, each with its own ``TIMING0`` to ``TIMING3`` (written with
       NDP mode off and the banks released) and ``BANK_MASK`` over both
       ranks, every bank but the host's; host traffic on both ranks at
       every clock position, with writes and dense ACTs; per phase an
       operation over every NDP bank (once, or twice in a row with
       different rows), then one or two operations of short vectors in
       pairs on one bank, with result reads and single errors now and
       then, then NDP_EN cleared during an operation. The first phase has
       tRCD and tRP of 129 to 160 cycles, the second tRRD_S of 5 to 8 and
       larger tCCD and tFAW, later phases draw either. Then a vector on a
       host bank behind two NDP vectors, and eight operations that read
       one burst in group g and four in group h while the host reads a
       bank of group g at tCCD_L = 16
     - everything above that applies; no block command to the host bank,
       whose operation stops after the 12 bursts before it and is aborted
       by the fall of NDP_EN; an operation whose burst in group g a host
       RD spoils after the block has moved on to group h is aborted
   * - ``+test=refresh_guard +seed=15``
     - ``REFRESH`` = 0x03E803E8 (1000 slots); the host refreshes rank 1 in
       every window at its earliest and fills every slot up to the REF but
       the free slots of the case; one case of the refresh guard in each
       window (below)
     - the block's command in each free slot, on both sides of the RD,
       PREpb and ACT bounds; no DDR5 violation, ``LATE_CONFLICTS`` 0 and no
       late conflict by the checker, no abort, every vector that a window
       cut off opened again after the REF and completed with exact sums
   * - ``+test=refresh_skip +seed=16``
     - as ``refresh_guard``, but the host sends no PREab and REFab in the
       window before each case's, so the case's window is one interval
       after the skipped one
     - the RD bound on both sides and the ACT bound past it, with the
       checks of ``refresh_guard``

Common checks in every run: the DDR5 checker and slot rules, the result
port, the register handshake (``reg_ack`` within 400 cycles, no unknown
``reg_rdata``), the outputs during ``rst_n`` (``cmd_claim``, ``res_valid``
and ``reg_ack`` 0 from the third cycle of the reset), and the counters at
the end of each phase.

Refresh window. The bench reads ``REFRESH`` as follows. The windows of a
rank come every interval (bits 15 to 0) slots, and a host REFab or REFsb
sets the next one at the offset (bits 31 to 16) from its own slot, so no
window is known before the first refresh. A host that keeps the contract
sends its PREab and REFab no earlier than 16 slots before a window and not
after it. In the random run the bench puts the REFab in the window's slot
and the PREab tRP before it, so the offset equals the interval. The
refresh guard runs put the PREab (or PREsb) 16 slots before the window and
the REFab (or REFsb) tRP after it, the earliest that the contract allows,
so the next window follows that REF by the offset. The interval of 800 slots
(1 us at 1.25 ns) is shorter than DDR5's tREFI, so that a phase of a few
thousand cycles meets several windows; it leaves room for tRFC (236
slots), for the block's rows before the window, and for the PREab. The
host's commands of a window go on clock 0 ahead of its other commands, and
one that cannot go out in its own slot fails the run. The checker judges
the PREab and REFab against the block's rows as any host command: a row
cut off before tRAS, or a read before its tRTP, or a REFab inside tRP of
the row's precharge, is a late conflict, and a block ACT inside tRFC is a
violation of the block.

Figures. The workload run prints ``FIGURE lanes`` (NUM_LANES from
``CAPABILITY[7:0]``) and ``FIGURE burst_cycles``. The figure is the mean
spacing of the block's RD commands on ``cmd_out`` from the 33rd to the
256th of the two operations' 256 bursts, in core cycles. The block holds a
credit for each read until its burst is consumed, so in the steady stream
the RD spacing equals the reduction rate. The first 32 reads are left out
because the read buffer fills at the bus rate before the credits run out.

Refresh guard
-------------

The refresh guard runs hold the block to the bounds of the command path
note (section "Predictor and refresh guard") slot by slot. The bench
derives each bound from the timing registers, E = 16, the 3 slots of the
decision and S = 32 / NUM_LANES, with NUM_LANES from ``CAPABILITY``. W is
the slot of rank 1's next window and T the slot of the block's command.

Each case has a window of its own. The host fills every slot from the start
of the case to the window's REF except the free slots of the case, so the
block can only issue there. A case leaves either one free slot on the bound,
where the command must go out, or every slot from one past the bound up to
the REF, where the block must issue nothing. The command under test is
pending before the first free slot, so the first refused slot is also the
first that the block could have taken. The PREab at W - 16 closes the rows
that the block left open, and the host goes idle after the REF. The bench
then waits for the operation, reads its rows back and compares them with
the model.

The cases at 4 lanes (S = 8) with the reset timing, free slots given as
W - T:

.. list-table::
   :header-rows: 1

   * - case
     - vectors (bursts)
     - free slots
     - required
   * - PREpb on its bound
     - none; NDP bank 33 unknown, swept on the rise of NDP_EN
     - 33
     - PREpb in the free slot
   * - PREpb past its bound
     - none; NDP bank 37 unknown
     - 32 to 3
     - no PREpb before the REFsb, one after it
   * - ACT on its bound
     - 4
     - 97
     - ACT
   * - ACT past its bound
     - 4
     - 96 to 3
     - no command before the REF
   * - ACT of entry 1 on its bound
     - 2, 3
     - 109, 105
     - ACT of entry 0, then of entry 1 while entry 0 waits for tRCD
       (B(1) = 5)
   * - ACT of entry 1 past its bound
     - 2, 3
     - 108, 104
     - ACT of entry 0, slot 104 unclaimed
   * - RD on its bound
     - 4
     - 200, 39
     - ACT, RD of burst 0; bursts 1 to 3 after the refresh
   * - RD past its bound
     - 4
     - 200, 80, 38 to 3
     - ACT, RD of burst 0, no command before the REF
   * - RDA on its bound
     - 1
     - 200, 39
     - ACT, RDA

The PREpb cases come first, in windows whose refresh is a PREsb and REFsb of
bank 0, so that bank 1 of every group stays unknown to the block. Every case
also requires ``LATE_CONFLICTS`` 0 and no late conflict by the checker, no
abort in ``STATUS``, and that each vector that the window cut off is opened
again after the REF. In ``refresh_skip`` the host leaves out the refresh of
one window before each case, whose window then lies one interval after the
skipped one. It runs the RD cases and the ACT case past its bound.

Each case prints ``FIGURE guard_NAME`` with W - T of the slot that it
measured. The figures of ``+test=refresh_guard +seed=15`` and
``+test=refresh_skip +seed=16``, in Verilator as the sign-off builds the
bench:

.. list-table::
   :header-rows: 1

   * - figure
     - W - T
     - bound
     - result
   * - ``guard_pre_last_allowed``, ``guard_pre_first_refused``
     - 33, 32
     - 33
     - pass
   * - ``guard_act_last_allowed``, ``guard_act_first_refused``
     - 97, 96
     - 65 + 8 x 4
     - pass
   * - ``guard_act1_last_allowed``, ``guard_act1_first_refused``
     - 105, 104
     - 65 + 8 x 5
     - pass
   * - ``guard_rd_last_allowed``, ``guard_rd_first_refused``
     - 39, 38
     - 39
     - pass
   * - ``guard_rda_last_allowed``
     - 39
     - 39
     - pass
   * - ``guard_skip_rd_last_allowed``
     - 39
     - 39
     - pass
   * - ``guard_skip_rd_first_refused``
     - 38
     - 39
     - pass
   * - ``guard_skip_act_first_refused``
     - 96
     - 65 + 8 x 4
     - pass

Chained runs
------------

``tests/bench/chains.mk`` runs the top-level testbench in the simulator, one
run a target, and leaves a log and a status of pass or fail in
``build/chains``. A run passes only if the simulator exits 0 within 120 s,
the last line of its log is BENCH PASS, and no line says FAIL or ERROR. A
group target runs all of its runs and ends with a line of N passed and N
failed. Every run gets ``+period_ns=1.25`` last, as in the sign-off.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make bench-chains``
     - ``chain_refresh``: ``+test=refresh_guard,refresh_skip +seed=15``;
       ``chain_released``: ``+test=late_banks,late_group,released
       +seed=17``, the orders that once failed
   * - ``make bench-sweep_refresh``
     - ``+test=sweep_refresh +seed=23`` (see Faults found), in CI
   * - ``make bench-list``
     - the runs of the sign-off list, read from ``design.json``
   * - ``make bench-mends``
     - ``abort_waiting``, ``host_act_waiting``, ``reset_released``,
       ``released_last_act``, ``refresh_bursts`` and ``late_rrd_history``,
       one run each at seed 29
   * - ``make bench-mends-before``
     - the same six runs on a copy of release 1.5.1's RTL
       (``MEND_BEFORE_DIR``). Each must fail,
       with an ERROR line that names its fault (Directed runs that fail on
       release 1.5.1), and the target passes only when all six do
   * - ``make bench-bad``
     - the pass rule on ``tests/unit/checks/bench_bad.sv``, which prints
       BENCH PASS after an ERROR line, after a failed ``$error``, or never;
       and ``sweep_refresh`` on a copy of the RTL with the PREpb sequence
       change taken back (``tests/cases/prepb_seq.patch``).
       Each must fail; the target is in CI

The whole sign-off list took 10 s with ``make -j4`` on four cores, and a
chain of two or three tests 1 to 2 s.

In Verilator, through the sign-off's bench check, the first version of
this change failed ``+test=host1n,cancel +seed=1`` with ``the host could
not close its rows before test cancel`` (cycle 5,428): the random traffic
of ``host1n`` kept the host's scheduler from placing its PREab. The host
now stops its random traffic before it closes the ranks, and all 12
sign-off runs pass in Verilator (run bench_chk2, and release_3).

``refresh_guard`` then ``refresh_skip``. The bench keeps the host's
refreshes of a guard run in ``guard_done`` and the case count in
``guard_cases``. Nothing cleared them at a test's start, and
``core_reset`` resets only the bench's view of the block, so
``refresh_skip`` began with the 16 refreshes of ``refresh_guard`` in the
list. Its ``guard_skipped`` waits for the first refresh of its own test
with ``wait (guard_done.size() == 1)``, which could no longer come true.
The test started in cycle 15,400, waited from cycle 15,494, and its
watchdog ended the run in cycle 35,401 (35,398 in Verilator in the
earlier record).

``late_banks``, ``late_group`` then ``released``. ``late_group`` opens a
host row in bank 3 of every rank 1 group (banks 35 to 63 in steps of 4)
for its host RDs and leaves them open. The DRAM keeps those rows across
``rst_n``, and so does the host's own bank state (``u_host.st.open``).
``released`` makes every bank but the window NDP, so the block's sweep
closes the rows, and the checker sees them closed. The host's state, which
sees only the host's own commands, still held them open, so the host took
the REFab of rank 1 in ``released`` for a REF with an open bank and never
sent it (due in cycle 17,243). Every later scripted command queued behind
it: the window row was never opened, the four result reads after the
refresh never went out (``result reads did not return (0 of 4)`` in cycle
18,561), and ``BURSTS`` 16 was judged against rows that the bench never read
back. ``late_group`` then ``released`` alone fails the same way at seed 18.
``late_banks`` leaves no host row open and does not.

Both were faults of the bench, not of the block. The probes of
``guard_done`` and ``u_host.st.open`` were put into a copy of the bench
outside the repository. With either half of the fix taken out of such a
copy, its own chain fails again and the other passes. The fix is the start
of a chained test described in Runs: ``test_start`` clears the bench's
state of one test, and ``close_banks`` has the host close both ranks and
waits out every timing. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - earlier bench
     - bench now
   * - ``chain_refresh``
     - BENCH FAIL, ``watchdog: 20000 cycles`` in cycle 35,401
     - BENCH PASS, 24,351 cycles
   * - ``chain_released``
     - BENCH FAIL, result reads unanswered and ``BURSTS 16, the partial
       sums hold 0 bursts``
     - BENCH PASS, 18,518 cycles
   * - sign-off list in the simulator
     - all 12 pass
     - all 12 pass (``make bench-list``: ``bench-list: 12 passed, 0
       failed``)

The pass rule was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - result
   * - ``make bench-chains`` on the earlier bench
     - the two chains above
     - ``bench-chains: 0 passed, 2 failed``, make exits with an error
   * - ``make bench-chain_refresh BENCH_SECONDS=0.2``
     - a time-out
     - ``chain_refresh: fail, no closing line``
   * - ``make bench-chain_released BENCH_FILES=tb/missing.sv``
     - a missing file
     - ``chain_released: fail, no closing line``
   * - ``make bench-chains BENCH_ARGS=+max_cycles=2000``
     - a watchdog in each chain
     - ``bench-chains: 0 passed, 2 failed``
   * - ``make bench-bad``
     - BENCH PASS after an ERROR line, after ``$error``, a run that never
       ends (10 s limit), and ``sweep_refresh`` on the RTL without the
       PREpb sequence change
     - ``bench-bad: 4 of 4 bad inputs failed``; the last ends ``BENCH FAIL
       (1 errors)``, op 4 (sequence 0) aborted

Unit benches
------------

Every unit bench under ``tests/unit`` runs in the simulator from its own
file list with ``make unit`` (``tests/unit/unit.mk``), or alone with ``make
unit-NAME``. A bench passes only if the simulator exits 0 within 600 s,
the last line of its log that counts passes reads N passed and 0 failed
with N above 0, and no line says FAIL. ``make unit`` runs all 36 benches (20 unit benches and the
16 runs of the gating comparison, section Clock-gated register banks at the top) and ends with a
line of the same form for them: ``unit: 36 passed, 0 failed`` in run unit_int. The register bench
reads ``CAPABILITY`` field by field, the metal revision in [31:24] at 01, and runs a second time
(``regs_rev_fe``) with every tie of the revision moved by a parameter to its other value (FE), so
that each bit is seen to follow its ties. The write rule's bench ``regs_released`` is described in
section The register write rule.

Three command benches hold the command path to rules of the interface note
that release 1.5.1 breaks. Each drives the snoop port of the unit harness
and judges the block's commands, or the bank table's outputs, against the
rule:

.. list-table::
   :header-rows: 1

   * - bench
     - drives
     - checks
   * - ``split_act`` (12 checks)
     - a host ACT of rank 1 on clock 1 of a word whose clock 0 ends a
       two-clock ACT of rank 0 carried in from clock 3 of the word before,
       and controls with the ACT on clock 2 and behind a split RD
     - a result read of the clock-1 ACT's bank hits the result window on
       that ACT's row and misses it on the split ACT's row, the split
       ACT's bank keeps its own row, and an NDP bank opened that way gives
       a lookup hit for the queue head's row alone
   * - ``timer_range`` (303 checks)
     - every timing field from 250 to 255, one at a time, with host
       commands on clocks 0 and 2 before the block's ACT or RD, two vectors
       in one bank, the sweep's PREpb before the first ACT, and ``NDP_EN``
       cleared just after an RDA, and then tRTP and tRAS at 255 with tRP
       at 255
     - tRFC, tRP, tRRD_S, tRRD_L, tFAW, tCCD_S, tCCD_L, tWTR_S, tWTR_L,
       tRCD, tRAS and tRTP kept by the block's commands, and ``RELEASED``
       no earlier than tRP after the RDA's precharge
   * - ``late_clock`` (41 checks)
     - host PREsb, PREab, REFsb and REFab on clocks 0 to 3 on both sides
       of tRAS after the block's ACT, tRTP after its RDA and tRP after the
       RDA's precharge, a fifth ACT on either side of tFAW (the oldest ACT
       the block's or a host ACT on clock 2), and a host REFab inside and
       after tRP of the block's PREpb, with and without a host PREsb of the
       bank between
     - a late conflict exactly where 4(H - T) + k DRAM clocks break the
       rule, and none where they do not

``make unit-before`` runs the three benches on the unit sources of an
earlier ``rtl/`` (``UNIT_BEFORE_RTL``). On release 1.5.1's RTL each must
fail on its own rule, with failures in its closing line and its
own failure line (``FAIL ACT on clock 1 behind a split ACT: result read``,
``FAIL tRFC 255, host REFab on clock 0: block ACT`` and ``FAIL PREsb on
clock 3 of slot ACT + 25``), not by a crash or a missing file. The target
is not in CI.

``late_conflict`` expects a late conflict for a PREab on clock 2 of the
slot before tRTP ends, which lies two DRAM clocks inside tRTP.

``tb_refresh_guard`` holds the command path units, in the unit harness at 8
lanes (S = 4), to the ACT and RD bounds. Its host sends a NOP in every slot
but the free ones, a first PREab and REFab that set the window, and a PREab
16 slots before W and a REFab tRP after it. The cases are those of the top
bench without the PREpb and RDA cases, with the ACT bounds at 65 + 4 B.
The bench prints one ``FIGURE`` line for each bound:

.. list-table::
   :header-rows: 1

   * - case
     - W - T
     - result
   * - ACT on its bound, past it (4 bursts)
     - 81 claimed, 80 and every free slot after it unclaimed
     - pass
   * - ACT of entry 1 on its bound, past it (2 and 3 bursts)
     - 85 claimed, 84 unclaimed
     - pass
   * - RD on its bound, past it
     - 39 claimed, 38 and every free slot after it unclaimed
     - pass

The command checker of the unit benches closes the banks that a host PRE
or REF covers, and holds the block's ACT to tRFC after a host REF.

Checks seen to fail
-------------------

Each new check was run once on a bad input, the top bench in Verilator and
the unit benches in the simulator. ``+guard_shift=N`` moves every bound that
the top bench expects by N slots, and ``+shift=N`` does the same in
``tb_refresh_guard``.

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - result
   * - ``+test=refresh_guard +seed=15 +guard_shift=1``
     - every bound one slot too high
     - BENCH FAIL: a command in the first refused slot of each past-bound
       case (PREpb at W - 33, ACT at W - 97, ACT of entry 1 at W - 105, RD
       at W - 39)
   * - ``+test=refresh_guard +seed=15 +guard_shift=-1``
     - every bound one slot too low
     - BENCH FAIL: each on-bound case finds its free slot unclaimed
   * - ``+test=refresh_guard +seed=15 +guard_shift=-17``
     - the PREpb probe on the slot of the host's PREsb
     - BENCH FAIL: the free slot carries a host word
   * - ``+test=refresh_skip +seed=16 +guard_shift=1``, ``+guard_shift=-1``
     - every bound one slot too high, or too low
     - BENCH FAIL: 2 errors (RD at W - 39, ACT at W - 97 in the refused
       runs), or 1 error (the RD slot W - 38 unclaimed)
   * - ``tb_refresh_guard +shift=1``, ``+shift=-1``
     - as above
     - 27 passed, 3 failed each: the three past-bound cases, or the three
       on-bound cases
   * - ``tb_refresh_guard +t_rfc=100``
     - the block programmed with a tRFC shorter than the checker's
     - 29 passed, 1 failed: the checker reports ACT inside tRFC
   * - ``make unit UNIT_ARGS=+shift=1``
     - one failing bench
     - ``unit: 13 passed, 1 failed``, make exits with an error (run when
       the unit list held 14 benches)
   * - ``make unit-regs UNIT_FILES_regs="-f tests/unit/regs/missing.f"``
     - a missing file list
     - ``regs: fail, no closing line``, make exits with an error
   * - ``make unit-lane_rdlane UNIT_SECONDS=0.2``
     - a time-out
     - ``lane_rdlane: fail, no closing line``, make exits with an error
   * - ``make unit-bad`` (``rdlane_gate_open``)
     - a FIFO whose entry 3 gate is always open
     - ``FAIL 1 FIFO entries changed at rclk edge 5, with no valid capture``
   * - ``make unit-bad`` (``rdlane_gate_idle``)
     - a FIFO whose gates leave out the valid bit
     - the same failure; the release 1.2 bench passes this input

Spare cells, decap and the metal revision
-----------------------------------------

The checks of the spare cells and the decap read each level's DEFs. Each
check below was seen to fail on a bad input that its make
target builds from the built layout or from a fixed case (``make
checks-bad``, ``make unit-bad``).

.. list-table::
   :header-rows: 1

   * - check
     - what it judges
     - bad input and result
   * - ``make spares``
     - every spare gate's inputs on its group's tie and its output unread;
       every spare flip-flop's data on the tie, clock on a ``core_clk``
       leaf below no clock gate, scan enable on ``scan_en``'s tree and scan
       pins on a chain; every row site within the specification's spacing
       of a complete group; each metal revision bit read from its own tie,
       the other tie within 3 um
     - a lane spare with one input off its tie fails on that input; the top
       without the group nearest the core's lower left corner fails on the
       sites beyond the spacing
   * - ``make decaps``
     - every decap cell of the detailed route stage's DEF in the final DEF
       with the same master, place, orientation and fixed status, none new,
       and no M1 or V1 shape of a signal or clock net touching one
     - the lane's first decap moved three sites, and an M1 wire laid over
       it, each fail for that reason
   * - ``make decap-spice``
     - a measurement: every decap cell's capacitance and leakage at TT and
       SS in ngspice
     - a cell that the netlist lacks, a folder without model cards and
       empty model cards each stop the script before it writes the table
   * - the register bench (``regs``, ``regs_rev_fe``)
     - ``CAPABILITY`` [31:24] at 01, and at FE with every tie moved
     - ``metal_rev_bit0`` (bit 0 on its low tie at revision 01) fails with
       ``FAIL CAPABILITY metal revision reads 00, want 01``

``make spare-reach`` is a measurement too: the delay that a spare NOR2
adds between a register and its load, each about the spacing away, at SS.

The register write rule
-----------------------

The register file takes a write of ``TIMING0`` to ``TIMING3``,
``BANK_MASK_LO`` or ``BANK_MASK_HI`` only while ``STATUS.RELEASED`` is 1
(*Tianguis-NDP interface*, section Registers). The bench's register model
keeps the rule: a write of the six registers is dropped and sets
``REFUSED`` unless a ``STATUS`` read has shown ``RELEASED`` since ``NDP_EN``
last rose, ``rst_n`` and ``CONTROL`` writes clear it, every ``STATUS`` read
is checked on bit 5, and ``CAPABILITY`` [31:24] must read 1. Every other
test writes these registers after reset or after it has read ``RELEASED``
as 1, so only ``guarded_writes`` makes writes that the rule drops. A probe
of release 1.5's register block over the twelve runs of its list found none
of 299 such writes made while ``RELEASED`` was 0 (probe_writes_1).

``guarded_writes``, chained last in the directed entry of the sign-off
list, programs slow timings legally, writes fast values to each of the six
registers with ``NDP_EN`` at 1 and again in the wind-down (``STATUS`` read
before the last write shows ``RELEASED`` still 0), runs traffic that the
DDR5 checker judges against the slow values, checks ``REFUSED`` set and
cleared by a ``CONTROL`` write, and ends with legal writes that are taken
and an operation on the fast timings. A write made after ``RELEASED`` rose
but before the bench has read it would be predicted as refused; no test
makes one.

.. list-table::
   :header-rows: 1

   * - check
     - what it judges
     - bad input and result
   * - ``guarded_writes`` in the bench
     - the rule at the top, against the bench's model and the DDR5 checker
     - on release 1.5's RTL the run gives ``BENCH FAIL (118 errors)``
       (guarded_rel15_1): the timing read back changed, ``REFUSED 0, expected 1``, ACTs breaking
       tRRD_S and RDs breaking tRCD on the fast values, a PREpb outside the
       mask
   * - unit bench ``regs_released`` (``make unit``), 707 checks in unit_int
     - each guarded register refused with ``NDP_EN`` 1 and in the wind-down,
       taken with ``RELEASED`` 1, ``REFUSED`` cleared by ``CONTROL`` and by
       ``rst_n``, untouched by a legal write, ``CAPABILITY`` [31:24] at 1
     - ``write_rule_reversed`` (``make unit-bad``, ``make unit-regs-bad``): a
       copy of ``rtl/`` with the RTL part of ``eco/write_rule.patch`` taken
       back, which must fail with ``FAIL NDP_EN 1, after TIMING0: STATUS
       ..., REFUSED 0, want 1``

The metal-only stage that made the rule on release 1.5's layout, and its
own checks (``make metal-eco-gds``, ``make metal-eco-paths``, the spare
check with the edit list and the base's hashes), are not part of the build
or of CI. They run at release 1.5.1's commit ``178e69e``.

Output words during rst_n
-------------------------

``rst_n`` clears ``cmd_claim`` and ``res_valid`` directly, and ``cmd_out``
and ``res_data`` change only on ``core_clk`` edges, so that the buffer
never samples a partly cleared command or result word (*Tianguis-NDP
interface*, section Resets, and *Tianguis-NDP design review*, finding L5). The bench judges the outputs only
from the third cycle of the reset (see Decisions), and a simulation without
delays cannot show a torn word, so ``make reset-outputs``, in the checks,
holds the rule on sign-off's netlist and extraction of the top, with the
lane's timing views, at SS and FF in functional mode:

- No path from ``rst_n`` reaches a bit of ``cmd_out`` or ``res_data``
  without a ``core_clk`` register between, and every path into those 320
  outputs starts at the clock pin of a ``core_clk`` register.
- ``rst_n`` reaches ``cmd_claim`` and ``res_valid``, within the SDC's bound
  of one period less the output budget at both corners.
- Every driver with a load carries parasitics. A pass without parasitics
  says so and does not count for the target.

.. list-table::
   :header-rows: 1

   * - bad input (``make reset-outputs-bad``, in ``checks-bad``)
     - result required
   * - a netlist that ANDs ``rst_n`` into ``cmd_out[0]`` and
       ``res_data[0]``
     - ``reset outputs: FAIL rst_n reaches 2 data outputs without a
       register``
   * - a netlist with clean data outputs whose qualifier clear hangs on a
       400 fF wire
     - ``reset outputs: FAIL rst_n to cmd_claim at slow, ... over the SDC's
       bound``

Release 1.5.1's RTL, which gates every ``cmd_out`` and ``res_data`` bit
with ``rst_n``, fails the check once synthesized.

Layouts of the own checks
-------------------------

``make signoff`` builds both levels from the checkout, runs each level's
sign-off, and then the own checks (``make own-checks``: the groups
``checks``, ``xcheck-netlist``, ``checks-bad`` and ``unit``, each run even
when one before it fails, and a closing line that counts them). The
variables in the Makefile's ``SIGNED_VIEWS`` point the checks at these
layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - checks
   * - the top built from ``rtl/``: its final DEF and database
       (``build/tianguis_ndp``) and its sign-off run's netlist and
       extraction (``build/signoff/tianguis_ndp``), with the lane's
       sign-off run
     - the four-state check on the netlists, the reset outputs, scan
       shift, flat timing and the hold report, the top's hold-delay cells,
       the clock trees and the per-lane table, the PHY budget, the gate
       enables of the top, the gated nets, SLVT, spares and decaps
   * - each level's placed DEF and synthesized netlist
     - floorplan
   * - the read lane's own layout and sign-off run
     - the lane's PHY hold cells and gate enables, its spares and decaps
   * - no layout
     - the four-state check on the RTL, the unit benches and the bad
       inputs made from fixed cases

Directed runs
-------------

These runs close gaps that the mutant check of the top left open. Each one
is written from a rule of the interface note or the command path and
datapath notes, and each fails on the RTL change that it was aimed at.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - survivor caught
   * - ``+test=late_banks`` (seed 18)
     - tRTP 12, tRFC 32; every bank but bank 0 is NDP, in random order,
       each twice in a row with a one-burst operation; a PREab of the
       bank's rank 6 slots after the block's RDA
     - one late conflict per operation by the checker, every operation
       aborted with cause late conflict, nothing added
     - ``ndp_bank_table.sv:479``, the entry's sequence number of bank 35
       taken from every block command
   * - ``+test=late_group`` (seed 19)
     - tCCD_L 20, tRRD_L 18, read-to-write 20; NDP banks 0 to 2 of every
       rank 1 group; per group, op A reads bank 0, op B activates bank 1
       after A's read, and a host RD on bank 3 of the group follows B's
       ACT while still inside tCCD_L of A's read
     - op A aborted, op B completed with exact sums
     - ``ndp_issue.sv:785``, the group's sequence number taken from any
       block command
   * - ``+test=released`` (seed 17)
     - every bank but bank 0 read once with an RDA, NDP_EN cleared, then
       REFsb of every bank of rank 0 and REFab of rank 1 with all rows
       closed; NDP_EN set again and an operation on the refreshed banks
     - ``LATE_CONFLICTS`` 0 and no late conflict by the checker after the
       refresh, tRFC kept by the next ACTs
     - ``ndp_bank_table.sv:491``, a REF counted late on bank 46 when the
       block's row there is closed
   * - ``+test=predictor`` (seed 20)
     - NDP banks of bank groups 4 to 7 of both ranks; a host WR in group 0
       of each rank 6 slots after a block RD; then tRRD_S 0, tRAS 14 and
       tRP 8, and a host word with two ACTs of the rank 4 slots before the
       block's next ACT, on each rank
     - no block RD of the rank in the 8 slots after the WR, no block ACT
       of the rank in the tFAW - 1 slots after the two ACTs
       (*Command path*, "Predictor and refresh guard")
     - ``ndp_slot_pred.sv:41``, the write run of rank 0 cut to 4 cycles;
       ``ndp_slot_pred.sv:73``, a word with two host ACTs not counted
   * - ``+test=held_half`` (seed 21)
     - tCCD_L 9 and read-to-write 9; per case, op A with a 4-burst vector
       on base r, then op B (ACCUMULATE) with a 1-burst vector in the same
       bank group on base r + 7
     - exact sums of rows r to r + 8
     - ``ndp_psum.sv:350``, the held half of macro 4 not following a write
       of its row

At 4 lanes the RD spacing of 9 cycles in ``held_half`` makes op B read row
r + 7 five cycles after op A did, so that A's write of the row lands
between B's read and B's use of the held half (*Tianguis-NDP datapath*,
"Partial-sum loop"). At 8 or 16 lanes the run still checks exact sums but
does not reach that case.

The two ACTs of ``predictor`` share one host word only with tRRD_S of 0,
because tRRD counts DRAM clocks and two ACTs of one word start two clocks
apart. With any tRRD_S of 1 or more the host cannot put two ACTs of a rank
into one word, and that branch of the predictor is never taken.

Directed runs that fail on release 1.5.1
----------------------------------------

These runs hold the block to rules of the interface note that release
1.5.1 breaks at its ports. The sign-off list chains them at the end of its
last entry (seeds 24 to 29), and ``make bench-mends`` runs each alone at seed 29.
``make bench-mends-before`` runs them on a copy of release 1.5.1's RTL,
where each must fail with the ERROR line given below.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - ERROR on release 1.5.1
   * - ``abort_waiting``
     - NDP banks 33, 42 and 53 of rank 1. Op A reads bank 33 (4 bursts)
       and two rows of bank 42 (1 and 5 bursts); op B, queued 6 cycles
       later, reads a third row of bank 42 (2 bursts) and bank 53 (4
       bursts). A double-bit error in one beat of lane 1 in burst j (0 to 3)
       of A's first vector, at PHY latencies 0 to 4 on both lanes (20
       cases), aborts A about when the block activates A's second row of
       bank 42
     - ``STATUS`` idle within 1,500 cycles after op B is queued, A aborted
       and B completed, with the rows that the model gives for both
     - ``BUSY still 1``
   * - ``host_act_waiting``
     - NDP banks 24 and 28. Op A reads two 16-burst vectors of bank 24, op
       B waits with one 4-burst vector of bank 28. When the block opens
       bank 28 for B while A reads, the host sends an ACT of another row of
       bank 28 6, 8 or 10 slots later
     - the host ACT in exactly that slot, ``STATUS`` idle within 1,200
       cycles after it, A aborted with cause protocol error, B completed
       or aborted, and a following operation completed with exact sums
     - ``BUSY still 1``
   * - ``reset_released``
     - every bank but the window's is NDP. An operation holds bank 36 open
       on row 83101 when ``rst_n`` comes. 300 cycles later the host writes
       the same mask, sets ``NDP_EN`` and clears it with the next register
       write, while the sweep is on the low banks of the mask
     - bank 36 still open when ``NDP_EN`` falls, ``RELEASED`` only with
       every NDP row closed and tRP passed after the last close, and an
       operation of 8 vectors on the banks afterwards with exact sums
     - ``RELEASED with N NDP rows still open``
   * - ``released_last_act``
     - NDP bank 4 alone, tRFC 48. Per case a host REFab of rank 0, then an
       operation whose ACT of bank 4 waits for tRFC. A first case finds the
       ACT's slot, and 13 more clear ``NDP_EN`` with a request from 10
       cycles before that slot to 2 after it, one cycle apart
     - wherever the ACT goes out, ``RELEASED`` only with every NDP row
       closed and tRP passed after the block's last PREpb, each operation
       aborted by the fall of ``NDP_EN``
     - ``RELEASED with N NDP rows still open``
   * - ``refresh_bursts``
     - ``REFRESH`` interval and offset 900 slots; every bank of rank 0 but
       bank 0 is NDP, and the host refreshes rank 0 at each window at its
       earliest (PREab at W - 16, REFab tRP later). An operation is queued
       about 85 slots before a window with vectors of 15 and 12 bursts, and
       one about 120 slots before the next with vectors of 12 and 16
     - no block ACT less than tRAS + tRTP + tRP + E + 3 + S x B(0) slots
       before the window, B(0) being the head vector's bursts (185 and 161
       slots at 4 lanes with the reset timing), each operation completed
       with exact sums after the window, no late conflict
     - ``slots before the window in slot``
   * - ``late_rrd_history``
     - tRRD_S 2 and tRRD_L 12; NDP banks 1, 4 and 30 of rank 0 (bank groups
       0, 1 and 7), one operation of three 4-burst vectors. The host
       activates bank 0 (bank group 0) 10 or 11 slots after the block's ACT
       of bank 1, with the block's ACTs of banks 4 and 30 between
     - the host ACT in that slot with two block ACTs between, at least 4
       slots before it, ``LATE_CONFLICTS`` raised by the host ACT, the
       operation aborted with cause late conflict
     - ``LATE_CONFLICTS unchanged``

``host_act_waiting`` accepts an abort of op B without a cause of its own,
although the interface note has the queued operation go on and complete
(section Registers, Operations), so it does not hold the block to B's
completion. The ERROR lines of the two hangs come from the idle limits
above. After such a case ``abort_waiting`` and ``host_act_waiting`` clear
``NDP_EN``, so that the next case starts on a working block.

Survivors without a test
------------------------

Three survivors change nothing at the ports under any use that the
interface note allows. In the ``late``, ``results``, ``random``,
``timing`` and ``held_half`` runs the block's commands and every register
value read were the same, cycle by cycle, as with the unchanged RTL, and
the result port passed its checks.

- ``ndp_bank_table.sv:75``, bit 4 of ``own_ccd_l_value`` inverted where it
  is the smaller operand of ``write_both_load``. The host operand is tCCD_L
  or tWTR_L plus 1 or 2 and the block operand is tCCD_L less 1, so the
  host operand is always the larger and the inverted value is never
  selected. The two differ only for the cycle after a write of
  ``TIMING1``, when the load pipelines disagree, and the register file
  takes a timing write only while ``RELEASED`` is 1, when the block has no
  row open and issues no RD. The change is equivalent.
- ``ndp_issue.sv:266``, any block command taken as in flight for
  ``unopen``. A window entry whose row the host closed is marked unopened
  only in a cycle without a block command, which delays the mark by the
  length of a run of block commands. The entry's new ACT must wait for the
  ACT timer that the host's PREab or REF loaded (tRFC, or tRP plus the
  larger of tRTP and tWR), which outlasts any such run at the reset values.
  With very small timing values the ACT may come a few cycles later, which
  is still a legal schedule, and *Command path*, "Predictor and refresh
  guard", gives no slot for it. A test would need a specified time from the
  host's close to the block's new ACT.
- ``ndp_psum.sv:240``, macro 0 also read in step 1 at 4 lanes. The extra
  read is of the same row one cycle later. Its data only reloads the held
  half of macro 0 with the same value, because a write in between is taken
  from the write stage, and it is stalled by a result read exactly as the
  step 0 read of the other macros is. The change is equivalent.

Read lane survivors
-------------------

The read lane's mutant check left five survivors in release_1, four in the
reset synchronizers' test-mode bypass, which no run entered, and one in
the FIFO's read enable during the lane-reset hold. ``capture_mode``,
chained last onto the directed run, enters capture (``test_mode`` = 1,
``scan_en`` = 0, ``scan_clk`` on every clock multiplexer, *Tianguis-NDP
specification*, sections Resets and Modes and scan) with ``rst_n`` low,
holds it for 72 ``scan_clk`` cycles and drives the lane pins itself, one
word a ``scan_clk`` cycle with one flipped code bit in every beat. It then
reads ``CORRECTED``:

- 4 words at lane 0 and 1 at lane 1 give ``CORRECTED`` 20.
- ``rst_n`` low for one ``scan_clk`` edge right after 8 words at lane 0
  gives 0, since the bypassed reset acts in that edge.
- 2 words at lane 0 and 1 at lane 1 then give 12, since the lanes run again
  at once.

Lane 1 gets at most one word between resets, because the merge asserts that
a whole burst of both lanes never comes without a tag.

.. list-table::
   :header-rows: 1

   * - survivor
     - under the mutant
   * - ``ndp_rst_sync.sv:24``, the core side's bypass inverted in the OR
     - ``CORRECTED 0, expected 20``, BENCH FAIL
   * - ``ndp_rst_sync.sv:22``, the rclk side's ``rst_n_in`` stuck at 0 in
       the bypass
     - ``CORRECTED 0, expected 20``, BENCH FAIL
   * - ``ndp_rst_sync.sv:22``, the core side's ``rst_n_in`` stuck at 1 in
       the bypass
     - ``rst_n for one edge behind 8 words at lane 0: CORRECTED 8,
       expected 0``, BENCH FAIL
   * - ``ndp_rst_sync.sv:22``, the core side's bypass inverted
     - ``CORRECTED 0, expected 20``, BENCH FAIL
   * - ``ndp_rdlane_fifo.sv:89`` (``:103`` since release 1.3), ``!rd_hold``
       stuck at 1 in the read enable
     - not caught

The two inverted bypasses made no difference in functional mode, because
the read side is also held from the lane's read-reset synchronizer, whose
two flip-flops on ``core_clk`` give the same two-edge delay. The third
caught mutant shows only with a reset shorter than three ``scan_clk``
edges, below the 64-cycle minimum of a functional reset. The one-edge
pulse is a capture-mode use of the bypass, which drives the reset straight
from the pin.

In release_2, with ``capture_mode`` in the run list, the read lane's
check catches 30 of 30 drawn mutants and 19 of 20 control mutants.

The FIFO survivor cannot be seen at the ports. During the hold the read
pointer, the read select and the read valid bit are cleared first, so only
the read data register can load, and the valid bit rises only after an
edge at which that register loads again outside the hold. Every valid word
therefore carries the same data as without the mutant, and lane outputs
with valid at 0 reach nothing.

Clock-gated FIFO storage
------------------------

Since release 1.3 each of the read lane's eight FIFO entries is clocked
through its own gate, enabled when the entry is written (capture valid and
the one-hot write select) and held open by ``scan_en | test_mode``. The
lane's mutant check in release_5 catches 30 of 30 drawn mutants and 19 of
20 in control logic, and its only survivor is the read enable above. It
drew these on the gates, all caught by the workload run: a gate's test
enable inverted, an enable stuck at 1, an entry's write inverted, a write
select stuck at 0 in an enable, and the valid bit inverted in an enable.

Eight more changes to the gate enables were run by hand, each on the lane's
unit bench with and without its entry hold check and on the twelve sign-off
runs of the top bench:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - valid inverted, select inverted, select stuck at 1, enable stuck at
       0, test enable stuck at 1
     - caught by the unit bench without the new check and by all twelve
       sign-off runs
   * - valid bit dropped from the enable
     - caught only by the entry hold check (20 failures); the lane's ports
       are the same, cycle by cycle, over 23,846 cycles of the unit bench
   * - test enable without ``test_mode``, or without ``scan_en``
     - not caught; no difference at any port in any run

Dropping the valid bit only rewrites the entry under the write pointer,
which no read reaches before a valid write, so that mutant is equivalent
at the ports; the entry hold check is what shows the lost gating. The test
enable's two terms differ only with ``scan_en`` at 1 and ``test_mode`` at 0,
which is no mode of the block, or in capture mode (``test_mode`` 1,
``scan_en`` 0), where the storage then takes a word only when it is written,
as in functional mode. No test holds capture mode to the open gates; the
scan shift simulation runs shift mode, where ``test_mode`` alone opens
them.

The entries' words are registers of their own generate blocks. Written as
one unpacked array with eight write clocks, the storage is a memory that
the sign-off's synthesis for mutant proofs refuses to map, and the proof of
every survivor then fails: in a trial of that form the top's check fell to
26 of 30, exactly its bar, with four survivors that release_4 had proved
equivalent.

Clock-gated register banks at the top
-------------------------------------

Release 1.4 adds 226 clock gates to eight top units (*Clock gates of the
top's register banks*). Equivalence of the netlist with the gated RTL
cannot see a wrong enable, since both carry it, so each unit's gates are
checked against a reference without working gates:

- ``make unit-gating`` runs each gated unit beside its reference, on the
  same random inputs every cycle, with random resets and test enable and
  bit densities that change every 256 cycles, idle stretches included. In
  half of those stretches inputs of up to 32 bits are drawn in their low 2
  to 10 bits only, so that register addresses and other decoded values are
  hit. Every output is compared every cycle for 20,000 cycles: 16 runs, the
  eight units at 4 lanes and issue, merge, psum and regs at 8 and 16. The
  reference takes one of two forms:

  - for the four units whose function is still release 1.3's
    (``ndp_snoop``, ``ndp_slot_pred``, ``ndp_merge``, ``ndp_psum``), a
    generated copy of their release 1.3 RTL, which has no gates
    (``tests/unit/gating/make_reference.py``);
  - for the four whose function has changed since (``ndp_bank_table``,
    ``ndp_opq``, ``ndp_issue``, ``ndp_regs``, listed in
    ``GATING_OPEN_UNITS``), a second instance of the unit with
    ``test_enable`` tied to 1, which holds every gate open. In the units
    ``test_enable`` reaches only the gates, so that instance has the
    unit's function without its gates. This comparison judges only what
    the gates change, and the benches judge the function.

  A monitor bound into every gate counts the cycles in which it was
  closed. All 16 runs pass in unit_int. ``make unit-gating-bad`` (in
  ``unit-bad``) runs two bad inputs, each of which must fail on a
  difference from its reference: psum with the adder gate's enable term
  dropped, against release 1.3, and regs with its write gate opening one
  cycle after the write access, against its own gates held open
  (``regs_write_gate_late``). The second passes without the draws of the
  low bits, since random 16-bit addresses seldom name a register.
- ``make equiv-gates-units`` proves each unit of the first kind,
  synthesized alone, against its release 1.3 RTL with the clock gates read
  as enables and scan held off: 4 of 4 equivalent in equiv_units_1. The
  units of the second kind have no formal reference and rest on the unit
  comparison with their gates held open and on the benches. The whole top
  (``make equiv-gates``) cannot be proved against release 1.3's RTL either,
  since four of its units differ from it in function (``tools/README.rst``).
- ``make gate-mutants`` draws enable mutants (each term of an enable
  dropped in turn, and each enable cut to its reset term) and runs the unit
  comparison, four of the sign-off runs of the locked bench and every
  unit bench of the mutated unit on each. Of 134 mutants, 25 survive
  every bench and one ends without a verdict; the table and the reasons
  are in ``tests/unit/gating/README.rst``.
- The reset tests ran again over the new gates: ``make xcheck`` (four
  states, from X, at the shortest reset) and ``make xcheck-netlist`` (the
  routed netlists from all ones) pass, and the scan shift simulation shifts
  all eight chains through the gated registers.

Sign-off's own mutant check draws its mutants over the whole design; its
figures for release 1.4 are in the results below.

Release 1.4 survivors
---------------------

The mutant check of sign-off run record_8 met both bars (93.3% of the
mutants drawn over all modules caught, 75% of the control mutants) and left
seven survivors in the top's RTL. Four of them change the unit's ports
under inputs that the locked testbench never applies, and a unit bench now
catches each of them. Three are the release 1.3 survivors of *Survivors
without a test* at new line numbers, and their arguments still hold.

Three of the four caught survivors show only while the clock gates are held
open or at a lane count other than the top's. In capture mode
(``test_mode`` = 1) every gate of the core is open, so a register that
relies on its gate to hold a value loses it. The locked testbench enters
capture mode only to check the read lanes, with no operation running.

- ``ndp_regs.sv:366``, ``op_done`` stuck at 1 where it clears the abort
  cause. The status gate opens only for an abort or a completion, so the
  mutant clears ``ABORTED`` and ``ABORT_CAUSE`` only with the gate held
  open. The register bench now holds ``test_enable`` for four cycles after
  an abort and reads ``STATUS``.
- ``ndp_slot_pred.sv:149``, bit 1 of the rank mask of clock 1 stuck at 1
  for a refresh. A REFab of rank 0 on clock 1 also starts the refresh
  window of rank 1, which then limits the block's ACTs and RDs in rank 1.
  The snoop bench now carries the predictor, sends a REFab of each rank on
  each clock after a reset, and checks that only that rank's guard room is
  limited.
- ``ndp_bank_table.sv:503``, the own-command hit of bank 35 stuck at 1 in
  the sequence register. A bank's state is clocked by its host and block
  hits, and on each of them the mutant takes the sequence of whatever block
  command is current. In functional mode the only such clock without a block
  command to the bank is a host command that is a conflict or a protocol
  error in itself. With the gates held open the bank takes the sequence of
  every block command. The snoop bench now issues a block ACT to bank 35
  for sequence 1 and one to bank 12 for sequence 2, then a host PREab of
  rank 1 inside tRAS, and expects the late conflict on sequence 1 alone,
  with the gates following their enables and held open.
- ``ndp_psum.sv:127``, the stall term of lane 3's S0 row enable stuck at 0.
  During a stall the merge holds its element registers, so S0 takes the
  row of the next element. At 4 and 8 lanes a stall needs a first-half step
  in S0, whose next element is in the same row, so the change is
  equivalent at the top's 4 lanes. At 16 lanes every step reads a whole row
  and the second step of a burst is in the next row. The datapath bench now
  also runs at 16 lanes (``datapath_lanes16``), where the mutant gives
  wrong result beats.

.. list-table::
   :header-rows: 1

   * - survivor
     - bench
     - under the mutant
   * - ``ndp_regs.sv:366``
     - ``regs``
     - ``STATUS keeps the abort cause with the gates open reads 00030004,
       want 0003040c``
   * - ``ndp_slot_pred.sv:149``
     - ``command_snoop``
     - ``REFab of rank 0 on clock 1: guard room 533 and 533 by rank``
   * - ``ndp_bank_table.sv:503``
     - ``command_snoop``
     - ``gates held open: late PREab charged to sequence 1 alone (mask
       0100)``
   * - ``ndp_psum.sv:127``
     - ``datapath_lanes16``
     - ``cycle 32: result beat ...``, 620 of 5789 checks failed

Each row is a bad input of ``make unit-survivors-bad``, which patches a
copy of the unit and expects the bench's own failure line. The unit benches
pass on the unchanged RTL (``make unit``, 31 of 31).

Three survivors have no test:

- ``ndp_bank_table.sv:76``, bit 4 of ``own_ccd_l_value`` inverted where it
  is the smaller operand of ``write_both_load``. This is the release 1.3
  survivor at line 75, equivalent for the reason given there.
- ``ndp_issue.sv:268``, any block command taken as in flight for
  ``unopen``. This is the release 1.3 survivor at line 266. It delays the
  unopened mark, which gives a later but legal ACT, and no slot is
  specified for that ACT.
- ``ndp_psum.sv:257``, the macro group test of slice 0's row read stuck at
  1. At 4 lanes macro 0 is also read in step 1, which is the release 1.3
  survivor at line 240 and equivalent for the reason given there. At 8 and
  16 lanes the group test is always true, so the mutant changes nothing.

Other registers may still rely on their gate to hold a value in capture
mode, since only these two were looked for. The new tests are unit benches,
which the top's mutant check does not run, so its figures are unchanged
from record_8.

Results
-------

The sign-off list in the bench check of release_2 (Verilator, as the
sign-off builds the bench, with ``+period_ns=1.25``). Every run printed
BENCH PASS. The cycles are those of the whole run, chained tests
together, and the seconds its wall time, 13.4 s over all twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - seconds
   * - ``+test=workload``
     - pass
     - 3,036
     - 0.13
   * - ``+test=host1n,cancel +seed=1``
     - pass
     - 8,937
     - 0.46
   * - ``+test=late,ownership +seed=3``
     - pass
     - 5,904
     - 0.30
   * - ``+test=results,ecc +seed=5``
     - pass
     - 8,574
     - 0.29
   * - ``+test=core_reset,lane_reset +seed=7``
     - pass
     - 10,848
     - 0.38
   * - ``+test=random +seed=9``
     - pass
     - 18,726
     - 1.09
   * - ``+test=random,random,random,random +seed=11``
     - pass
     - 76,016
     - 3.59
   * - ``+test=timing +seed=10``
     - pass
     - 61,248
     - 3.09
   * - ``+test=timing +seed=1``
     - pass
     - 65,066
     - 2.20
   * - ``+test=refresh_guard +seed=15``
     - pass
     - 15,334
     - 0.64
   * - ``+test=refresh_skip +seed=16``
     - pass
     - 8,688
     - 0.50
   * - ``+test=released,late_banks,late_group,predictor,held_half,capture_mode +seed=17``
     - pass
     - 26,726
     - 0.77

The refresh phase of each random test in release_2, from its ``NOTE
refresh`` line. The PREab comes 14 slots before the window, so an RD 25
slots before the PREab lies on the RD bound of 39. In that bench the
refresh counts ran on over the chain of seeds 11 to 14: the windows were
counted from the run's start, and the closest ACT and RD were the closest
so far, so the rows of seeds 12 to 14 are not figures of their own test.

.. list-table::
   :header-rows: 1

   * - test
     - windows (while operations ran)
     - closest block ACT before a PREab
     - closest block RD before a PREab
   * - ``random``, seed 9
     - 11 (10)
     - 89
     - 29
   * - ``random``, seed 11
     - 12 (11)
     - 132
     - 25
   * - ``random``, seed 12, second in its chain
     - 24 in the run (11)
     - 107
     - 25
   * - ``random``, seed 13, third
     - 34 in the run (9)
     - 107
     - 25
   * - ``random``, seed 14, fourth
     - 43 in the run (8)
     - 84
     - 25

The bench now clears these records at each test's start. The same runs in
the simulator after that change, from ``make bench-list`` (logs
``build/chains/list_6.log`` and ``build/chains/list_7.log``), give each
test its own figures. They cannot be compared row by row with release_2,
which ran in Verilator on the earlier bench: the two simulators draw
different random streams, and a chained test now draws the host's traffic
from its own seed.

.. list-table::
   :header-rows: 1

   * - test
     - windows (while operations ran)
     - closest block ACT before a PREab
     - closest block RD before a PREab
   * - ``random``, seed 9
     - 11 (10)
     - 181
     - 30
   * - ``random``, seed 11
     - 9 (8)
     - 150
     - 25
   * - ``random``, seed 12, second in its chain
     - 11 (10)
     - 166
     - 25
   * - ``random``, seed 13, third
     - 11 (10)
     - 122
     - 26
   * - ``random``, seed 14, fourth
     - 12 (11)
     - 163
     - 25

Decisions
---------

The interface note leaves these points open, or the bench checks less than
the note states, as follows.

- A write clears an RC counter and a read leaves it as it is. The bench
  reads each counter once after clearing it, so it does not check the
  second half.
- A late conflict is counted once per host command, however many of the
  block's commands it breaks.
- A late conflict against the block's RD spoils that read. One against the
  block's ACT (tRAS, tRCD, REF over the row) spoils the reads of that
  activation from four slots before the host command on, because the data
  already read was sound. A tFAW or tRRD conflict is counted but spoils no
  read. An abort after any late conflict is accepted.
- tRFC is held against ACT, RD and WR to the refreshed banks only; a PRE
  during tRFC is not judged.
- The outputs are judged from the third cycle of ``rst_n``, since the reset
  reaches the registers through a two-stage synchronizer. The direct clear
  of ``cmd_claim`` and ``res_valid`` before that is held by ``make
  reset-outputs`` (section Output words during rst_n). For the same reason
  a block ACT or RD is allowed in the first 5 cycles of a lane reset and
  the first 4 cycles after NDP_EN falls (the write's acknowledge).
- After ``rst_n`` the block does not know the host's open rows, so the host
  precharges and activates the window row again before result reads.
- A result read is identified by the cycle of the RD's first clock. The
  host never sends a result read that starts on clock 3.
- Two late host commands that share one host word may count as a single
  late conflict, where the interface note counts each host command. The
  bench allows for this and prints a note when it happens. With
  ``+late_per_command`` it holds the block to one count per command, and
  late seeds 1 to 20 passed with it (see Faults found).
- The cause bits of ``STATUS`` are judged only while ABORTED is 1, and
  only the last operation's own bit: the bench checks that it is set, not
  that the others are clear, so a wrong extra cause bit, or the OR of two
  operations aborted in one cycle, passes unjudged. The fall of NDP_EN has
  no cause bit.
- A descriptor may name a bank outside ``BANK_MASK``. The block never sends
  that bank a command, so the bench expects its operation to stop there
  until NDP_EN falls, which aborts it.
- Two result reads need the two cycles of ``res_data`` each, which the
  interface note leaves to tCCD_L. The bench keeps tCCD_L at 4 or more.
- Between phases of a timing run, the timing registers change only after
  NDP mode is off, the banks are released and 260 cycles have passed, so
  that no command is judged by values written after it.
- A ``CONTROL`` write that sets NDP_EN ends the check of no block command
  after ``RELEASED`` from the start of its handshake, since the block may
  take NDP_EN before the handshake ends. The refresh guard run meets this
  when its sweep precharges unknown banks at once.

Faults found
------------

The timing runs found three departures of the block from the interface
note, the refresh phase of the random run a fourth and the refresh guard
runs a fifth. All five are now fixed in the RTL. The first three have a
directed unit test as well, and the last two rest on the refresh guard
runs and ``tb_refresh_guard``.

- Two late host commands in one host word raised ``LATE_CONFLICTS`` by one.
  The count now adds each late command; ``+late_per_command`` makes the
  bench strict about it, and late seeds 1 to 20 pass with it.
- A host ACT on clock 0 of a word that also carried a command on a later
  clock kept its tFAW window one slot too long, so a host ACT exactly tFAW
  after it was counted as a late conflict (``+test=timing +seed=20`` and
  ``+seed=54`` failed; timing seeds 1 to 60 now pass).
- A late conflict against a block ACT aborted the operation of sequence 0,
  whichever operation the ACT served. The ACT now carries the sequence of
  its descriptor's operation. The bench still accepts an abort after any
  late conflict, so this fix rests on the unit bench.
- The refresh guard budgeted 4 slots a burst for the reads behind an ACT,
  the rate of 8 lanes with every slot free, and had no bound for RD or
  PREpb. In the refresh phase of ``+test=random +seed=9`` the block's ACT of
  rank 1 bank group 0 bank 3 went out in slot 10929, 354 slots before the
  window, and its last read, an RDA in slot 11264, 5 slots before the host's
  PREab in slot 11269, which broke tRTP. The REFab in slot 11283 then fell
  inside tRP of that row's precharge, and the operation was aborted
  (``STATUS`` 0x000C0208). The guard now keeps the RD, PREpb and ACT bounds
  of the command path note, and seed 9 passes. Seeds 11 to 14 also reach
  the refresh phase and pass (see Results).
- After a window in which the host did not refresh, the block counted the
  next window one slot late, where the command path note has the windows
  follow every interval (``REFRESH`` bits 15 to 0) until a REF comes. On
  the RTL before the fix, ``+test=refresh_skip +seed=16`` failed in
  Verilator: the block issued an RD in slot 5110, 38 slots before the
  window in slot 5148, where the bound is 39, and the ACT of a 4-burst
  vector in slot 7050, 96 slots before the window in slot 7146, where the
  bound is 97. In the simulator the same run with ``+guard_shift=-1``
  passed on that RTL (an RD on W - 38, none from W - 37, no ACT from
  W - 95), so the block acted as if the window came one slot later. Windows
  that follow a host REF were exact. No DDR5 rule broke and the checker saw
  no late conflict. The count now takes the slot in which it runs out as
  the first of the interval, and the run passes.

A sixth departure was found by reading the RTL, and fixed after release
1.1 by a functional ECO. The block sends a PREpb only from its precharge sweep, and
the choice of a PRE in ``ndp_issue`` sets no sequence number, so the
command goes out with ``claim_q.seq`` and ``own_seq`` at 0, and the bank
table keeps 0 in that bank's ``seq_q``. A host REFab or REFsb inside tRP
of the PREpb is a late conflict (*Tianguis-NDP interface*, section Slots),
and it sets bit 0 of ``late_seq_mask``. The abort therefore goes to
whichever started operation has sequence 0, or to none, and never to the
active operation unless that one has sequence 0.

``+test=sweep_refresh`` shows it. Three operations on rank 0 take the
sequence numbers round to 3. The host opens rows in bank group 0 of rank 1
with NDP mode off, every bank but the window's is made NDP, and op A
(sequence 3) and op B (sequence 0) are queued behind NDP_EN while the sweep
precharges the banks in ascending order. A host REFab of rank 1 7 slots
after the sweep's PREpb of bank 35 breaks tRP, while banks 36 to 63 are
still unknown, so no operation has opened a row. The run checks that the
checker counts one late conflict, ``LATE_CONFLICTS`` 1, ``STATUS``
ABORTED with the late conflict cause after the REFab, op A aborted before
any read and op B completed with exact sums. On the release RTL, before the
fix, seeds 1 to 10 and 23 fail in the same way (seed 23,
``build/chains/sweep_refresh_release.log`` of ``make bench-bad``):

.. code-block:: text

   ERROR 2049375 ns cycle 1639: sweep refresh: op 3 (sequence 3) read 2 bursts and was completed, op 4 (sequence 0) was aborted; expected the active op aborted and the queued one completed
   NOTE sweep refresh: PREpb in slot 1287, REFab in slot 1294, OP_START writes done in cycle 1220, op 3 completed, op 4 aborted

The change (``020e71e``; as a patch ``tests/cases/prepb_seq.patch``, in
``eco/`` in release 1.2) adds an output
``active_seq`` to ``ndp_opq``, the sequence of ``op_q[0]``, or
``next_seq_q`` when no operation is active, and makes it the sequence of
the sweep's PRE in ``ndp_issue``. The registers whose next state changes
are ``claim_q.seq`` of a PRE in ``ndp_issue``, and through it ``own_seq``
and ``seq_q`` of the precharged bank in ``ndp_bank_table``; no register is
added. With it, ``sweep_refresh`` passes on seeds 1 to 10 and 23, both
chains and the sign-off list pass, and the six command unit benches pass
once their harness declares ``active_seq``, which its ``.*`` connections
need. On the release RTL (the patch taken back) the test still fails, and
``make bench-bad`` requires that it does. The layout takes the change as
a functional ECO on the routed top (*Functional ECO on the routed top*),
and the run is not in the sign-off list.

The bench accepts an abort after any late conflict (see Decisions), so no
run before this one could tell which operation the abort named. One edge
of the case stays open: the rule names the operation active when the
PREpb was sent, not when the REF arrives, and ``sweep_refresh`` uses a
bank that the host had open.

What is not covered:

- REFsb windows while the block holds rows (the REFsb windows meet only
  the PREpb cases), and rank 0's windows other than in ``refresh_bursts``,
  which meets only the ACT bound
- the ACT bound of window entries 2 and 3, and of entry 1 while entry 0
  reads, where the bursts still to be read change from one slot to the next
- two or more skipped windows in a row
- the refresh guard with timing values other than the reset ones, and at 16
  lanes (the top bench runs at 4 lanes, ``tb_refresh_guard`` at 8)
- scan and test mode (the interface note specifies no behaviour at the
  ports with ``test_mode`` = 1)
- a CL other than its reset value
- descriptor counts that wrap past descriptor 255
- in a chain, the random streams of the DRAM model and the register port,
  which run on from the test before, and the clock phases, which follow the
  chain's first seed
- a late REF inside tRP of a PREpb when the active operation ends between
  the PREpb and the REF, or when the PREpb closes a row after NDP_EN falls
- the two chains, ``sweep_refresh`` and the single runs of ``make
  bench-mends`` in the sign-off (they run with ``make bench-chains``,
  ``make bench-sweep_refresh`` and ``make bench-mends``)
- the completion of the queued operation in ``host_act_waiting``, which
  accepts its abort (see Directed runs that fail on release 1.5.1)
