Models
======

The block has one bit-exact reference model of its data path and two
Murphi models of its protocols. The reference model gives the expected
values for the testbenches. The Murphi models check the rules of slot
ownership and of the partial-sum pipeline before the RTL that implements
them is written.

.. code-block:: text

   python3 model/ndp_model.py cases        # writes tests/cases/*.hex
   python3 -m unittest discover -s model   # the reference model's own tests
   make -f model/model.mk model            # rumur on each Murphi model

The ``model`` target needs ``rumur`` (Debian package ``rumur``). It compiles
each verifier with ``-O2 -mcx16``, runs it with four threads and a limit of
five minutes, and fails when a model finds an error or runs past the limit.

Reference model
---------------

``model/ndp_model.py`` uses the Python standard library only. It follows
the interface note's sections "Read data" and "Elements and partial sums":

- ``secded_encode`` and ``secded_decode`` implement the (39,32) extended
  Hamming code with the bit positions and the outcome table given there.
- ``fadd`` adds a BF16 element to an FP32 partial sum in integer arithmetic.
  Both operands are scaled to integers in units of 2^-149, added exactly and
  rounded once to nearest even.
- ``run_operation`` applies descriptors in order, bursts in order, with the
  start-value rule, the row mapping (BASE + 2j + e div 16) mod 128 and the
  abort rule. ``run_operation_on_words`` does the same from lane words
  through the decoders.
- ``Psum.result_read`` gives the two result beats of a row.
- ``dram_element`` and ``burst_lane_words`` give the DRAM content of the
  workload and its lane words (spare bit random).

The models take the following decisions where the interface note leaves room:

- The data of an uncorrectable beat is the uncorrected data field. The
  design may return anything there, and the vectors mark it don't-care.
- A subnormal result never needs rounding before the flush, because every
  exact sum of a BF16 and an FP32 number is a multiple of 2^-149. The flush
  is therefore decided on the exact sum, and its sign is the exact sum's.
- A row is cleared at the first burst of the operation that adds into it,
  row by row. A row that an aborted operation had not reached keeps its
  value. The ``tag_first`` signal of the unit note must give the same
  result, so the clear cannot be done for all rows of an operation at its
  first burst.

The unit tests compare ``fadd`` with host single-precision floats over
40,000 random normal pairs (a double sum rounded to single is correctly
rounded, since 53 >= 2 x 24 + 2), recompute the workload with host floats,
and check that the case files on disk match the model. One test corrupts a
copy of ``workload_expected.hex`` and checks that the comparison reports
exactly that word. The suite was also run once against a corrupted
``tests/cases/workload_expected.hex`` and failed as expected.

Case files
----------

Each file starts with a ``//`` comment line naming its generator, which
``$readmemh`` skips. All values are hexadecimal without a prefix.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - one line
   * - ``workload_expected.hex``
     - 256
     - one FP32 partial sum, rows 0 to 15 of the workload, row-major, row 0
       element 0 first
   * - ``fadd_vectors.hex``
     - 4,151
     - 80 bits: ``{bf16[15:0], fp32[31:0], sum[31:0]}``
   * - ``secded_vectors.hex``
     - 1,056
     - 148 bits: ``{data[31:0], beat[39:0], error[39:0], decoded[31:0],
       flags[3:0]}``

In ``secded_vectors.hex`` the beat is the encoded data with a random spare
bit 39, and the decoder's input is ``beat ^ error``. ``flags`` bit 0 is
corrected and bit 1 uncorrectable. ``decoded`` is compared only when bit 1
is 0. The file holds every single-bit error at every position for 16 data
values, spare-bit flips alone, 200 double errors and 200 triple errors.

``fadd_vectors.hex`` holds every pairing of zeros, infinities, NaNs,
subnormals and extreme normals, subnormal inputs of both signs, ties to
even and near ties, carries into the exponent, cancellation to zero and
near it, results in the subnormal range, overflow, sums over exponent
differences from -30 to 30, and random words.

The workload's sums start from +0 and add the BF16 elements of descriptors
0 to 31, burst 0 to 7, in that order. Operation A clears the rows and
operation B accumulates, so this is the same as one sum in that order.

Slot ownership model
--------------------

``model/slot.m`` steps one slot at a time. In each step the block's command
for slot c goes out, the host's word for slot c + LOOK + 1 arrives, and the
block may claim that slot. One NDP bank is modelled, with two operations of
two bursts, two credits and two sequence numbers.

The host's word is one of five kinds, with or without a two-clock command
that starts on clock 3 and ends in the next slot. Several commands in one
word are covered by the union of their effects, so the kinds are enough:

.. list-table::
   :header-rows: 1

   * - kind
     - stands for
     - effect in the model
   * - ``W_EMPTY``
     - four deselects
     - none
   * - ``W_OTHER``
     - commands to other banks that the block's command does not depend on
     - occupies the slot
   * - ``W_CONFLICT``
     - a command to another bank that breaks tRRD, tFAW, tCCD or a bus
       turnaround against the block's ACT or RD
     - cancels, or is a late conflict
   * - ``W_ALLBANK``
     - PREab, PREsb, REFab, REFsb
     - closes the NDP bank, cancels a claim of any kind, and is a late
       conflict for ACT and RD
   * - ``W_NDPBANK``
     - a per-bank command to the NDP bank (protocol error)
     - opens a host row, conflicts with every command, aborts the active
       operation

The block claims a slot only when its host part is empty, offers one
candidate command at a time (PRE when the bank state is unknown or not its
own, ACT when closed, RD when open for the operation), takes a credit at the
claim of an RD and returns it at a cancel, and pushes the tag when the RD
goes out. A read's words enter the two lanes only when the read has left the
late window, which holds in the design because a conflict window (at most
tRTP, 6 cycles) is shorter than CL. The lanes deliver in order and lose
words while in reset. The merge starts a burst only with a tag and a word
on each lane, discards bursts of dead sequence numbers, and may find an
uncorrectable beat.

Checks: two commands in one slot; ACT to an open bank; RD to a row that the
operation did not open; a misaligned burst, a read touched by a late
conflict or a lane reset, or a read of another operation added; read buffer
overflow and a read word without a tag; credits plus tags plus a claimed RD
equal to the credit count; a bank view that is wrong (the block sees the
bank closed while it is open, or open for an operation whose row is not the
open one); and, as a liveness property, that from every state a state with
no operation, tag, claim or hold can be reached.

Refresh windows
~~~~~~~~~~~~~~~

The model runs twice from one file. ``model/model.mk`` sets the constant
``REFRESH_WINDOWS`` for each run:

.. list-table::
   :header-rows: 1

   * - run
     - ``REFRESH_WINDOWS``
     - host refresh
     - faults
   * - ``slot``
     - false
     - ``W_ALLBANK`` in any slot
     - late conflicts, protocol errors, lane resets, ``rst_n`` and
       uncorrectable beats
   * - ``slot_refresh``
     - true
     - ``W_ALLBANK`` only in a window that the guard counts to
     - late conflicts from ``W_CONFLICT``

The ``slot`` run is the block with its guard open, as it is before the
guard has seen a host refresh after ``rst_n`` and with a refresh interval of
0. A host PREab or REF after the look-ahead is then a late conflict and
aborts the operation.

In ``slot_refresh`` the rule "refresh window nears" can fire in any state in
which no window is pending. It sets ``to_window``, the number of slots from
the step's host word to the earliest slot of the window, to ``GUARD_SPAN``
(5), and the count falls by one in every slot until it reaches 0. The host
may send ``W_ALLBANK`` only from that slot on, and the first one ends the
window. The host can take any share of the slots before the window, and it
may send its refresh any number of slots after the earliest one.

Each command has a reach, the number of host words after it in which a
PREab or REF would cut it off. A host word d slots after the block's
command cancels the claim for d up to LOOK, and cuts the command for d from
LOOK + 1 up to the reach. The guard claims a command only while
``to_window`` is greater than its reach:

.. list-table::
   :header-rows: 1

   * - command
     - reach
     - stands for
     - claimed only while
   * - ACT
     - 4
     - tRAS
     - no window is pending (``to_window`` > 5)
   * - RD
     - 4
     - tRTP + tRP of the RDA
     - ``to_window`` > 4
   * - PRE
     - 3
     - tRP
     - ``to_window`` > 3

The bounds of the command path note (section "Predictor and refresh guard")
are abstracted as follows:

- The count runs to W - E, the earliest slot of the window, so E is part of
  the count.
- The model decides on the host word of the claimed slot itself, so the 3
  slots from the guard's decision to the command's slot are 0 in the model.
- A reach cannot be longer than LOOK + LATE, so tRAS and tRTP + tRP both
  take that value.
- The ACT bound closes one slot before the RD bound. Its S x B(k) term only
  keeps the block from opening rows that it cannot read in time, which the
  model does not check. The reads behind an ACT can take any number of
  slots, in the model as with a busy host in the design.

Checks of the refresh run:

- "host refresh inside tRAS, tRTP or tRP of the block's command" is raised
  when a ``W_ALLBANK`` arrives while one of the block's commands is in the
  late window within its reach. As long as it is not raised, a host that
  keeps the contract makes no late conflict with its PREab or REF.
- The bank view check above holds after every PREab, which leaves the
  bank closed, so the block never takes the row for open after a window.
- The rule "faults stop" can fire in any state. No ``W_CONFLICT`` comes
  after it, and the liveness property must then be met with the faults
  stopped. Nothing can abort an operation from then on, so every operation
  has to finish by its own reads, across any number of windows.

A vector that the RD bound stops keeps its row open. The window's
``W_ALLBANK`` closes the row, the block's view becomes closed, and the block
opens the row again and reads the remaining burst. The merge checks that
every burst is added exactly once and that the last one ends the
operation. The run is seen to reach this case. A copy of the refresh
run with an error on a ``W_ALLBANK`` that finds the operation's row open
with one of its two bursts issued stopped after 780 states.

Results of ``make model`` with four threads, on a machine shared with
other jobs:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``slot``
     - 1,715,824
     - 37,954,240
     - 79 s
     - no error found
   * - ``slot_refresh``
     - 509,192
     - 5,392,348
     - 20 s
     - no error found

Decisions taken in writing the model, beyond the interface note:

- The credit of an RD is taken at the claim and returned at a cancel. The
  tag is pushed when the RD goes out on ``cmd_out``.
- A late conflict against the block's ACT (tRRD or tFAW broken) leaves the
  bank's state unknown, so the block precharges it before its next ACT.
- A host PREab or REF in the look-ahead cancels a claimed PRE as well as an
  ACT or RD, as the issue unit cancels any command to a bank that a host
  command covers.
- The operation aborted by a protocol error is the oldest one in the queue.
- An aborted operation's reads keep their credits until their data has
  arrived and been discarded. The queue can be empty while credits are
  still out, so a test that checks for full credits must wait for the
  discards.

Counterexamples and the rules they forced. Each rule has a constant in the
model; setting it to false brings the counterexample back.

.. list-table::
   :header-rows: 1

   * - constant
     - counterexample
     - rule
     - directed test
   * - ``CHECK_CARRY``
     - the host's word for slot T - 1 carries a two-clock command that
       starts on clock 3; the block claims slot T, whose own word is
       empty, and its PRE goes out on the clock that carries the host's
       second half
     - a claim needs no command carried in from the slot before (as the
       interface note's "Slots" section says)
     - host two-clock command on clock 3 followed by an all-deselect word,
       with an operation waiting for a slot; ``cmd_claim`` stays 0 in the
       second slot
   * - ``MERGE_HOLDS``
     - a lane reset falls while a burst's four words are in the read
       buffer, and the merge adds it during the hold although its
       operation is then aborted. With that check removed, the model finds
       the real damage: lane 1 loses the word of read n in its reset and
       delivers read n + 1, and the merge adds lane 0's word of read n with
       lane 1's word of read n + 1
     - the merge adds nothing from the rise of either ``lw_rrst`` until
       ``rd_flush``
     - rrst0_n at minimum length in each cycle of a burst's arrival with
       more bursts in flight; ``BURSTS`` and the partial sums equal the
       model cut at the bursts added before the reset
   * - ``SEQ_GUARD``
     - an operation with a read in flight is aborted by a protocol error;
       a later operation receives the same sequence number, which clears
       its dead flag, and the stale burst is added to the new operation
     - a sequence number is given to a new operation only when no live
       operation and no tag holds it; the waiting operation waits until then
     - abort an operation with reads in flight by a host per-bank command,
       then start and abort further operations within one round trip
       until the number recurs; the last operation's sums equal the model's
   * - ``FLUSH_AFTER_DRAIN``
     - the flush comes while a read is still on its way; its words are
       then in flight without a tag and would be paired with the next
       read's tag
     - the hold lasts until every read issued before it has reached the
       read buffer (48 cycles cover the round trip)
     - the lane-reset test with reads in flight on the other lane arriving
       after the reset ends; no word arrives after ``rd_flush``
   * - ``CHECK_REFRESH``
     - in ``slot_refresh``: after a window the block claims its ACT 6 slots
       before the next window's earliest slot, which the ACT bound allows,
       and its RD 3 slots before it. The host's PREab and REFab come in
       the earliest slot, the first after the RD's look-ahead, and cut the
       RD's tRTP and tRP. A run of ``slot_refresh`` with the constant
       false stopped after 508 states, in under a second
     - RD and PREpb each keep their own room to the window. The ACT bound
       alone does not protect the reads behind the ACT, because the host
       can take any share of the slots between them
     - the refresh guard runs (Tianguis-NDP verification, section
       "Refresh guard"), with the RD and PREpb cases on both sides of
       their bounds

The cancel, the late-conflict abort and the unknown bank
state after ``rst_n`` were each taken out of the model in turn, and each was caught
(RD to a row that the operation did not open, read touched by a late
conflict added, ACT to an open bank). In the refresh run the RD
and PRE rooms were moved one slot closer to the window and, in another copy, the
guard was made to ignore ACT. Both gave the refresh error. Leaving the block's view
open over the PREab broke the bank view check, and keeping the guard
closed after the refresh broke the liveness property.

Until the guard has seen a host refresh after ``rst_n``, it is open, and a
host that keeps the contract can still cut off one of the block's rows or
reads with its first window. The ``slot`` run shows that this costs only
the operation, which the late conflict aborts, and never adds wrong data.
The interface note's host contract does not mention this case.

What the model leaves out:

- the timing of the block's commands against host commands in earlier
  slots, which is the bank table's and is checked by the testbench's DDR5
  timing checker. This includes tRFC after the host's REF;
- more than one NDP bank, rows, and more than one candidate in flight;
- the synchronizer delays of ``lw_rrst`` and of the FIFO pointers. A lane
  reset in the model stops the merge at once. In the design ``lw_rrst``
  reaches the merge two or three cycles after ``rrst_n`` falls, and the
  write pointer's reset crosses by its own synchronizer. The read lane must
  make sure that no word read from the FIFO after its write side was reset
  reaches the merge before ``lw_rrst`` does;
- ``NDP_EN`` falling, ``RELEASED`` and the predictor's histories;
- the refresh count itself (the ``REFRESH`` register, the first REF that
  sets the window, and the reload after a window without a refresh). The
  model's guard counts to every window exactly, and every window ends with
  the host's refresh, so the model cannot show the count that runs one
  slot late after a skipped refresh (Tianguis-NDP verification, section
  "Faults found");
- in ``slot_refresh``, lane resets, ``rst_n``, uncorrectable beats and
  protocol errors. A window that meets a lane reset's hold is not checked.
  A trial of the refresh run with lane resets, on an earlier version of
  the model with a ``GUARD_SPAN`` of 4, explored 5.1 million states in
  213 s, too close to the limit to keep;
- the change from the open guard to a known window at the first refresh.
  The ``slot`` run never learns a window, and ``slot_refresh`` knows it
  from the start;
- in the ``slot`` run, a liveness check that rules out aborts. A protocol
  error can abort any operation there, so the property holds even for an
  operation that could not finish on its own;
- the counters, which are updated at the points the model marks but are
  not checked.

Partial-sum model
-----------------

``model/psum.m`` is one psum slice at 8 lanes, cycle by cycle. A row
operation reads both halves of a row in cycle t, adds half 0 in cycle t + 1
and the held half 1 in cycle t + 2. An addition that enters the adder in
cycle c is in the sum register in cycle c + D, where D is the adder depth.
Half 0 waits one cycle in a pair register, and both halves are written in
the cycle in which half 1 is in the sum register. The macro returns old
data when a row is read and written in one cycle. A result read takes the
read port in its cycle, and a row operation that wants the port then waits.
The addition is a count per element modulo 4, with two rows.

Forwarding takes the operand, newest first, from:

- the sum register in the cycle in which the half enters the adder;
- the sum and pair registers at the read, for sums whose write is in that
  cycle or later;
- the sum register into the held half 1 during the cycle in which half 0
  enters the adder.

Checks: every operand equals the number of additions already started for
its element (so every element is added exactly once), every write equals
the number of additions written, and a result read returns, for each
element, exactly the additions whose write was complete before its access.
Liveness: every waiting row operation can be read.

Results, with ``make model`` running both depths: D = 2 has 1,056 states
and D = 3 has 1,632, each in well under a second, no error.

.. list-table::
   :header-rows: 1

   * - constant
     - counterexample
     - rule
     - directed test
   * - ``FORWARD_AT_READ``
     - D = 2: row r is read in the cycle in which its previous sum is
       written; the macro returns the old value
     - at the read, sums in the sum and pair registers for that row
       replace the memory data
     - one-burst vectors repeated on one base, so that a row recurs every
       4 cycles, with the host idle
   * - ``FORWARD_HELD``
     - D = 2: a result read shifts a row operation by one cycle, so row r
       recurs after 3 cycles; the previous half-1 sum reaches the sum
       register while half 1 is held
     - the held half 1 takes a sum for its row and half that arrives
       during the hold
     - as above, with result reads of another row placed in each of the
       four cycles of the pattern
   * - ``INTERLOCK``
     - D = 3: row r is read two cycles after the previous read of row r
       (operation B's first row equals operation A's last row, bursts back
       to back); the half-0 sum arrives one cycle after it is needed
     - at depth 3 a read waits one cycle while an addition to its row
       would reach the sum register after the cycle that uses it; at
       depth 2 this never happens
     - operation A (one descriptor, one burst, base 0) and operation B
       (base 1) queued back to back, so rows 0, 1, 1, 2 follow each other

What the model leaves out: 4 and 16 lanes (at 16 lanes both halves enter
in one cycle and a row can recur after one cycle, so the interlock is
needed at every depth); the other slices, which repeat this one; the clear
of a first-touched row, which must replace the operand after forwarding;
aborts; and the result path after the read port.
