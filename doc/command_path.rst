Command path
============

The command path watches the host's command bus, keeps the state and timing
of all 64 banks, and puts the block's own ACT, RD and PREpb commands into
slots that the host leaves empty. It is five units: ``ndp_snoop``,
``ndp_bank_table``, ``ndp_slot_pred``, ``ndp_opq`` and ``ndp_issue``. The
rules it keeps are those of the interface specification (sections "Command
words" and "Slots").

Pipeline
--------

A host word at the snoop pins in cycle S is slot S+5. The block's word for
slot T is at the ``cmd_out`` pins in cycle T, so it is decided in cycle T-1.
Every stage is counted from the slot it works on.

.. list-table::
   :header-rows: 1

   * - cycle
     - host word of slot X
     - block command of slot T
   * - X-5
     - at the snoop pins
     -
   * - X-4
     - port register, decoded combinationally (``raw_*``)
     - second stage reads slot T+3 = X here
   * - X-3
     - claim copy (``cl_*``) and table copy (``bt_*``) registered
     - first stage reads slot T+1, second stage slot T+2
   * - X-2
     - predictor updated, bank table hits registered
     -
   * - X-1
     - bank table updated
     -
   * - T-2
     -
     - first stage: choose the command, check the bank table
   * - T-1
     -
     - second stage: check slots T+2 and T+3, commit or cancel
   * - T
     -
     - ``cmd_out``, ``cmd_claim`` at the pins, bank table takes the command

When the block commits slot T it has seen the host's slots up to T+3. The
path from the snoop port register through the decode and the conflict check
into ``cmd_out`` is the one-cycle cancel. A host word reaches the pins in
cycle T-2 at the latest and can still cancel slot T, which meets the
requirement of 5 cycles from the snooped command to the issued command.

The command registers reset one edge after the core's reset synchronizer
falls, which is one edge too late for a claim to end with ``rst_n``. The top
therefore forces ``cmd_out`` to all ones and ``cmd_claim`` to 0 from a
second synchronizer (``u_out_rst_sync``) with a small load, two edges after
``rst_n`` falls, and ``rst_n`` clears ``cmd_claim`` directly
(*Tianguis-NDP specification*, section Resets).

Decode
------

``ndp_snoop`` registers ``snp_cmd`` (all ones when ``snp_valid`` is 0) and
decodes the four DRAM clocks of the word in one short chain: a clock starts
a command when exactly one chip select is low and it is not the second
clock of the command before it. A two-clock command that starts on clock 3
sets a carry, and its first clock is held for the next word. The slot is
empty when all eight chip selects are high and no carry comes in.

The decode has two registered copies, kept apart so that each drives a short
local load:

- the claim copy keeps every command on the clock it starts on, including a
  split command, so that distances to the block's commands are never
  overstated. Issue and the predictor read it, and the bank table reads
  its clock 3 to mark a split ACT.
- the table copy moves a split command to position 0 of the next word, where
  both of its clocks are known, which is also the slot the timers count it
  in. The tFAW window alone takes a split ACT in its own slot, on clock 3.
  It carries the bank decode as masks (rank, 8 bank groups, 4 banks), so
  that each of the 64 entries sees a command through a three-input AND.

Both chip selects low on one clock is flagged as ``cl_cs_error``.

Bank table
----------

Each of the 64 entries holds the open flag, the open row (18 bits), a known
flag and three timers: earliest ACT (tRP, tRFC, auto-precharge), earliest RD
(tRCD) and earliest PRE (tRAS, tRTP, tWR). In a bank that the block closed,
the RD timer counts tRP of the block's own precharge instead, for the late
REF check, since no RD can follow before the next ACT. Each bank group has
timers for tCCD_L and tWTR_L and for tRRD_L, each rank for tRRD_S and tWTR_S
and a window of the last four ACTs (tFAW), and the data bus one for tCCD_S.
A timer holds the number of cycles until the command becomes legal. It
counts down every cycle and is loaded with the larger of its present value
and the new constraint. The timers are wide enough for every load that the
8-bit timing fields can give, so no distance is cut short.

The host word of the table copy is first decoded into per-bank, per-group
and per-rank hits, which are registered, so that every entry sees its host
commands as registered bits. The table therefore takes the host's commands
of slot c+2 and the block's command of slot c in cycle c. Host values are
counted from slot c+2 and block values from slot c, so the load values
differ by two cycles. A word with any command on clock 1 to 3 adds one more
cycle to all of its host values, which is the conservative rule for later
clocks. The ACT timers are the exception, because the tFAW window also
decides late conflicts, which are judged in DRAM clocks (see Late
conflicts). Each host ACT enters the tFAW window in its own slot together
with the clock it starts on, and the tRRD timers of a rank or bank group
take the extra cycle only when one of their ACTs in the word is on a later
clock. Where a
word holds several commands that set the same timer of one bank, the entry
takes the largest of their values. For the ACT timer the
host value is the largest of tRFC and tRP plus the larger of tRTP and tWR,
which is exact for the refresh that closes NDP banks and costs nothing
elsewhere, because the block opens NDP banks only.

A timer takes a load only when the load is at least its present value, so
the decrement is never in the compare. The block's command touches one
bank, and its load is compared once against that bank's timer, outside the
entries.

Every load value is registered from the timing fields, up to three stages
deep, so no sum of fields is in a timing path. After ``rst_n`` every timer
is at 255 and every bank is unknown.

The table registers ``act_ok``, ``rd_ok`` and ``pre_ok`` for every bank,
meaning legal in slot c+2, and ``faw_count``. A timer is ready two slots
ahead when its present value is at most 3 and no larger value is loaded in
the same cycle, which is exact and needs no compare on the next state. These
vectors cover the host up to slot T-1 and the block up to slot T-3. The
issue unit checks the block's commands of slots T-2 and T-1 itself. Host
slot T is not needed, because every candidate requires an empty host slot T
(``slot_free_q``), and a command carried into slot T makes it non-empty.
``bank_open`` and ``bank_known`` follow the host one cycle later in the same
way, and ``rd_ok`` and ``act_ok`` cover the host slot that ``lookup_hit``
and the precharge sweep have not yet seen.

The table also compares the open row of the window head (``lookup_bank``,
``lookup_row``) and registers ``lookup_hit``, does the same for the result
window (``window_hit``), and it finds the late conflicts that need per-bank
state (see below).

The precharge of an RDA starts at the later of tRTP after the RD and tRAS
after the bank's ACT. The ACT timer load of the block's RDA is therefore the
larger of tRTP and the bank's PRE timer, plus tRP. The PRE timer is read one
cycle ahead through the bank of the committing candidate (``claim_bank``)
and the load is registered as ``rda_act_wait``, so the lookup stays out of
the timer update. Issue takes the same value, limited to 255, for
``released``. A larger value is still covered, because issue also waits
tRTP + tRP after each RDA and tRAS + tRP after each ACT of the block.

Predictor and refresh guard
---------------------------

``ndp_slot_pred`` keeps three short histories of the host's commands from
the claim copy:

- a write run per rank: a host WR starts an 8-slot count. While it runs the
  block claims no RD on that rank, because a write burst in progress makes a
  WR inside tRTW of the block's RD likely.
- activate density per rank: when two host ACTs fall inside one tFAW window
  the block claims no ACT on that rank, to leave room for the host's next
  ACT.
- a column stream per bank group: a host RD or WR starts an 8-slot count,
  and the block claims no RD in that bank group meanwhile.

The predictor defers the block's commands for at most 32 cycles in a row
in which work is pending (a window entry or a sweep bank) and the block
commits no command. After that the issue unit ignores the predictor until
its next commit, so a busy host cannot starve an operation.

The refresh guard keeps the block's commands clear of the host's refresh.
Each rank has a count of slots to the next window. A host REFab or REFsb
loads it with ``REFRESH`` bits 31 to 16, and when it runs out it is loaded
with the interval in bits 15 to 0 less one, since the slot at zero is the
first of the next interval. Windows without a host REF then follow exactly
every interval. Before the first host refresh is seen,
or with an interval of 0, the guard is open.

Let W be the slot of the rank's next window, E = 16 the slots by which the
host's precharge may come before it (*Tianguis-NDP interface*, section
Slots, host contract), and S = 32 / ``NUM_LANES`` the slots that one burst
takes at the lanes' rate. A command of the block in slot T needs:

.. list-table::
   :header-rows: 1

   * - command
     - allowed only while
     - why
   * - RD, RDA
     - W - T >= tRTP + tRP + E + 3
     - its read, and the RDA's own precharge, end before the earliest PREab
       or REF of the window
   * - PREpb
     - W - T >= tRP + E + 3
     - the precharge ends before the earliest REF of the window
   * - ACT for window entry k
     - W - T >= tRAS + tRTP + tRP + E + 3 + S * B(k)
     - tRAS ends before the window, with time for the reads of entries 0
       to k (B(k) bursts) at the lanes' rate

The 3 slots are the distance from the guard's decision to the command's
slot (the claim register, the commit and the pin register). In RTL the
guard holds ``guard_room`` = W - T - (tRAS + tRTP + tRP + E + 3) for the
next decision, and the flags ``rd_room`` and ``pre_room``. B(k) is the
burst count of the window as it stands in the cycle of the decision, also
in the first cycle in which entry k shows, so the ACT bound is met exactly
on both sides.

The RD and PREpb bounds are what make the guard safe. They hold whatever
share of the slots the host takes. The ACT bound only keeps the block from
opening rows whose reads it cannot expect to finish, because with a busy
host the reads behind an ACT can take any number of slots. When the RD
bound stops a vector part-way, its row stays open. Its ACT lies at least
tRAS + 3 slots before the earliest window, so the host's PREab or PREsb at
the start of the window closes it legally. The bank table then shows the
bank closed, the window entry goes back to unopened, and the block opens
the row again after the refresh and reads the rest of the vector. No slot
of the block's own is needed before a window.

With the reset values of ``TIMING0`` and ``TIMING1`` (tRAS 26, tRTP 6, tRP
14) the bounds are:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - S
     - RD
     - PREpb
     - ACT, one vector of B bursts
   * - 4
     - 8
     - 39
     - 33
     - 65 + 8 B
   * - 8
     - 4
     - 39
     - 33
     - 65 + 4 B
   * - 16
     - 2
     - 39
     - 33
     - 65 + 2 B

Operation queue and look-ahead
------------------------------

``ndp_opq`` holds the active and the queued operation and a window of four
fetched descriptors. Descriptors are fetched through ``desc_req`` and
``desc_addr`` while the window has room, and the queued operation starts
fetching once the active one has fetched all of its own. Each window entry
keeps its bank, row, first column, burst count, burst index, sequence
number, base row, the bursts left in it and in the entries ahead of it,
and an ``opened`` flag. The flag is set when the block's ACT for the entry
commits. It is cleared when the bank closes, and for the head entry also
when the bank holds another row (after a host ACT), so that the sweep
closes the bank and the entry is activated again.

RDs go out strictly in order, descriptor by descriptor and burst by burst,
all from the window head. ACTs run ahead: any entry whose bank is closed and
known, and that no older entry in the window also uses, may be activated.
The first eligible entry wins.

This is what meets 32/NUM_LANES cycles a burst at 8 lanes. With 8-burst
vectors in different banks and the host idle, the RDs of one vector are
tCCD_L = 4 cycles apart. With only the head as candidate, the next vector's
ACT would wait for the last RD (slot 29) and its first RD would follow tRCD
later (slot 43), 5.4 cycles a burst. With the window, the next vector's ACT
goes into a free slot while the head is still reading, more than tRCD ahead
of its first RD, so that RD follows the head's last RD after tCCD_L (or
tCCD_S in another bank group). The unit bench measures 4.00 cycles a burst
in one bank group and 3.89 with bank groups in turn, at 8 lanes.

At 16 lanes the requirement is 2 cycles a burst. In-order RDs of vectors that
each lie in one bank group are limited by tCCD_L to 4 cycles a burst. Reaching
2 needs RDs of two descriptors in different bank groups interleaved (burst j
of descriptor n ahead of burst j of descriptor n+1), which keeps the sequence
of additions of every element unchanged but is not built.

The window needs tRCD / (4 x bursts) entries beyond the head to hide the
ACT, so four entries cover vectors of 2 bursts or more at 8 lanes. Vectors
of one burst lose rate.

Issue
-----

The first stage (cycle T-2) picks one command for slot T, in this order:

1. RD of the head burst: the head is opened, ``lookup_hit`` holds, ``rd_ok``,
   a credit is free, no RD is in the slot before, and tCCD against the
   block's RD two slots before.
2. PREpb of the sweep bank (below), when ``pre_ok``.
3. ACT of the first eligible window entry: ``act_ok``, tRRD against the
   block's ACT two slots before, no ACT in the slot before, at most two ACTs
   of the rank in the tFAW window with this one, the refresh guard, and no
   unknown NDP bank left.

Every candidate also needs an empty host slot T, no back-off, no host
command in slot T+1 that conflicts, and, for ACT and PRE, no block command
to the same bank in slots T-4 to T-1, because the table and the window see
the block's commands up to four cycles late.

The second stage (cycle T-1) checks the host's slots T+2 (claim copy) and
T+3 (port register) and commits or cancels. A host command conflicts at a
distance d of 1 to 3 slots when:

.. list-table::
   :header-rows: 1

   * - block command
     - host command
     - conflict when
   * - any
     - any command that covers the block's bank
     - always
   * - ACT
     - ACT on the same rank
     - d < tRRD_S, or same bank group and d < tRRD_L, or the tFAW window
       would hold more than 4 ACTs
   * - RD
     - RD or WR
     - d < tCCD_S, or same bank group and d < tCCD_L, or WR and d < tRTW

The second stage also drops a candidate that the queue has moved under (an
abort or a new head) without counting it. An ACT candidate stays valid only
while its window entry holds the same bank, row and sequence. A cancel
counts in ``CANCELS`` and starts a back-off of 1, 2, 4, 8 and then 16
cycles for repeated cancels, during which no candidate is chosen. A commit
clears it.

A commit drives ``cmd_out`` with the command on clocks 0 and 1 and
deselects elsewhere, raises ``cmd_claim``, and registers the command for the
bank table. An RD pushes a tag and takes a credit. The tag FIFO and the
credit count both hold ceil(Rs x NUM_LANES / 32) bursts with
Rs = 36 + 32 / NUM_LANES: 6, 10 and 19 at 4, 8 and 16 lanes.

Late conflicts
--------------

A host command beyond slot T+3 can still break a rule against a block
command. Every rule is judged in DRAM clocks, as *Tianguis-NDP interface*
gives it (section Slots). The block's commands sit on clock 0, so a host
command of slot H breaks a rule of n cycles against a block command of
slot T exactly when H - T < n, on whichever clock it starts. Only tFAW
needs the clocks themselves, since its window can begin with a host ACT on
a later clock.

The issue unit checks every host command of the claim copy against the
block's RDs (tCCD_S, tCCD_L, tRTW) and against every ACT of the block on
the same rank that is still within tRRD_S or tRRD_L. Both are kept as wait
counts, loaded with the rule less four slots: RDs one per sequence for
tCCD_S and tRTW and one per bank group for tCCD_L, ACTs one per rank for
tRRD_S and one per bank group for tRRD_L. The block keeps these rules
among its own commands, so a host command that breaks one against an older
RD or ACT of a sequence, group or rank breaks it against the newest as
well, whose operation is aborted.

The bank table checks host PREs and REFs against tRAS and tRTP of the
block's ACTs and RDs, REFs against tRP of the block's PREpb or of an RDA's
precharge and against a row that the block holds open, and host ACTs that
would be the fifth in a tFAW window holding a block ACT. A host precharge
between the block's PREpb and the REF does not end the REF's check,
because DDR5 takes a precharge of a precharging bank as no operation. A
host PRE that meets tRAS and tRTP is not a conflict, even when it closes a
row that the block holds open. Each hit names the sequence number of the
block command it touched (for tFAW, the rank's newest block ACT), and the
issue unit aborts those sequences at once.
The table finds its late conflicts from the registered hits, one cycle after
the table copy, which is still far ahead of the read data of the touched
command, because that data returns no earlier than CL after the RD.

``LATE_CONFLICTS`` counts host commands, not host words. Both units also
flag each late host command by its position in the word (``late_command``
from the table). The table sees a word two cycles after the claim copy, so
issue delays its own flags by two cycles and merges them with the table's
before it counts them into ``conflict_inc`` (0 to 4). A flag on clock 3 is
delayed one cycle more and merged at position 0, because a command that
starts on clock 3 is a split ACT, RD or WR, which the table copy holds at
position 0 of the next word. A host ACT that breaks both tRRD and tFAW thus
counts once.

Protocol errors
---------------

A host ACT, RD, WR or PREpb to an NDP bank, or a clock with both chip
selects low, while NDP mode is on, counts one protocol error for the word and
aborts the active operation.

Bank ownership and release
--------------------------

A precharge sweep closes banks that the block must not leave as they are.
In NDP mode it takes every NDP bank that is unknown, or open without an
opened window entry for it (a row left by an aborted operation, or one
that the host opened). Out of NDP mode, until ``released`` rises, it takes
every NDP bank that is open or unknown. The first such bank is found in two
levels of eight and registered. No ACT is chosen while any NDP bank is
unknown, so every unknown bank is precharged before the first row is opened.

When NDP_EN falls, the queue aborts both operations (with no cause bit) and
the sweep closes the NDP banks. ``released`` rises as *Tianguis-NDP
interface* defines ``STATUS.RELEASED`` (section Registers, bank ownership).
Its wait counts tRP from each PREpb of the block and from the precharge of
each RDA (see Bank table). A command that the block commits in the last
cycles of NDP mode reaches the bank table a few cycles later, and
``released`` waits for it. ``released`` is 1 after reset and then stays 1
until NDP_EN rises again. While it is 1 the sweep takes no bank and nothing
is committed, so rows that the host opens in the released banks are left
alone.

Descriptors for banks outside ``BANK_MASK`` are never activated, so such an
operation waits until it is aborted.

Lane reset
----------

While ``rd_hold`` is 1, the block chooses and commits no ACT or RD. PREs go
on. Issue takes ``rd_hold`` through a register, which keeps the read lanes'
outputs off the commit path, so an RD can still commit in the cycle in which
``lw_rrst`` rises. Its tag is live at the flush and its operation is aborted.
A tag stays live from its RD until the merge returns its credit, which
comes back in tag order once the burst is added or discarded. The live tags
are thus the reads in flight, including tags that the merge has already
taken into its own queue. On ``rd_flush`` the tag FIFO is emptied, every
credit is restored and ``flush_seq_mask`` names the sequences of the live
tags, which the queue aborts with cause lane reset. An operation without
reads in flight goes on.

The same live tags give ``seq_busy``, so a sequence number is reused only
when no burst of it is left anywhere in the read path. A number that a
flush, a late conflict or an uncorrectable burst names can still belong to a
queued operation that has fetched nothing, so the queue aborts by sequence
only operations that have started fetching.

Result read
-----------

``ndp_snoop`` decodes the result window. The bank table already keeps the
open row of every bank, so it compares the row of the window bank with
``RESULT_WINDOW.ROW`` and registers ``window_hit``. A host RD to the window
bank while ``window_hit`` and the enable are set gives ``res_req`` with
``res_psum_row`` = C[10:4] in cycle S+2. A split RD counts as at the pins
with its second clock, so its ``res_req`` comes one cycle later.

The window therefore follows the host's open row whatever the enable was
when the row was opened, and a write of ``RESULT_WINDOW`` takes effect two
cycles later, also for a row that is already open. ``window_hit`` sees a
host ACT four cycles after the snoop port register does, which tRCD always
covers.

Signals
-------

Signals added to or changed from the unit interfaces. All are on
``core_clk``. "Cycle c" refers to the slot numbering above.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - timing
     - meaning
   * - ``raw_act``, ``raw_col``, ``raw_wr``, ``raw_cover``, ``raw_pb`` [3:0],
       ``raw_rank_mask`` [3:0][1:0], ``raw_bg_mask`` [3:0][7:0],
       ``raw_ba_mask`` [3:0][3:0]
     - snoop
     - issue
     - combinational from the port register, slot c+4
     - per start clock: ACT, RD or WR, WR, PRE or REF of any form,
       per-bank command, and the banks it covers
   * - ``cl_empty``, ``cl_act``, ``cl_col``, ``cl_wr``, ``cl_cover``,
       ``cl_ref``, ``cl_pb``, ``cl_cs_error`` [3:0], ``cl_bank`` [3:0][5:0],
       ``cl_rank_mask``, ``cl_bg_mask``, ``cl_ba_mask``
     - snoop
     - issue, predictor, bank table
     - registered, slot c+3
     - claim copy (``cl_ref`` to the predictor only, ``cl_act`` [3] to
       the bank table to mark a split ACT)
   * - ``bt_act``, ``bt_rd``, ``bt_wr``, ``bt_auto``, ``bt_pre``,
       ``bt_ref`` [3:0], ``bt_rank_mask``, ``bt_bg_mask``, ``bt_ba_mask``,
       ``bt_row`` [2:0][17:0]
     - snoop
     - bank table
     - registered, slot c+3
     - table copy, split command at position 0
   * - ``own_valid``, ``own_act``, ``own_rd``, ``own_auto``, ``own_pre``,
       ``own_bank`` [5:0], ``own_row`` [17:0], ``own_seq`` [1:0]
     - issue
     - bank table
     - registered with ``cmd_out``, slot c
     - the block's command
   * - ``act_ok``, ``rd_ok``, ``pre_ok`` [63:0], ``faw_count`` [1:0][2:0]
     - bank table
     - issue
     - registered, legal in slot c+2
     - per-bank legality, ACTs per rank in the tFAW window
   * - ``bank_open``, ``bank_known`` [63:0]
     - bank table
     - issue
     - registered state
     -
   * - ``lookup_bank`` [5:0], ``lookup_row`` [17:0], ``lookup_hit``
     - queue head, bank table
     - bank table, issue
     - ``lookup_hit`` one cycle after the head
     - the head's row is open
   * - ``window_hit``
     - bank table
     - snoop
     - registered
     - the host holds ``RESULT_WINDOW.ROW`` open in the window bank
   * - ``claim_bank`` [5:0]
     - issue
     - bank table
     - from registers, cycle T-1
     - bank of the candidate for slot T
   * - ``rda_act_wait`` [7:0]
     - bank table
     - issue
     - registered, cycle T
     - ACT timer load of the block's RDA of slot T
   * - ``late_seq_mask`` [3:0]
     - bank table
     - issue
     - registered
     - sequences touched by a late conflict
   * - ``late_command`` [3:0]
     - bank table
     - issue
     - registered, with ``late_seq_mask``
     - late host commands of the word by position in the table copy
   * - ``conflict_inc`` [2:0]
     - issue
     - regs
     - registered
     - late host commands to add to ``LATE_CONFLICTS``
   * - ``rd_worth``, ``act_worth`` [1:0], ``bg_busy`` [15:0],
       ``guard_room`` [1:0][15:0]
     - predictor
     - issue
     - registered
     - see "Predictor and refresh guard"
   * - ``win_valid``, ``win_opened``, ``win_clash`` [3:0],
       ``win_bank`` [3:0][5:0], ``win_row`` [3:0][17:0],
       ``win_bursts`` [3:0][8:0]
     - queue
     - issue
     - registered (``win_clash`` from registers)
     - window entries, head first
   * - ``head_col``, ``head_last_burst``, ``head_psum_row``, ``head_seq``,
       ``head_accum``, ``head_first``, ``head_op_last``, ``head_fresh``
     - queue
     - issue
     - from registers, ``head_fresh`` in the cycle after the head changed
     - the head burst and its tag
   * - ``rd_commit``, ``act_commit``, ``act_entry`` [1:0], ``unopen`` [3:0]
     - issue
     - queue
     - combinational, cycle T-1
     - head burst read, entry opened, entry's row lost
   * - ``seq_busy`` [3:0]
     - issue
     - queue
     - registered
     - sequences with live tags; a sequence is reused only when clear
   * - ``conflict_seq_mask`` [3:0]
     - issue
     - queue
     - registered with ``conflict_abort``
     - sequences to abort for a late conflict
   * - ``ndp_en``
     - regs
     - queue
     - level
     - the queue aborts both operations on its fall
