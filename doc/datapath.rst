Tianguis-NDP datapath
=====================

The datapath takes decoded words from the two read lanes, joins them into
bursts, adds the BF16 elements into FP32 partial sums and returns finished
rows on the result port. It is made of ``ndp_rdbuf``, ``ndp_merge``,
``ndp_reduce`` (``NUM_LANES`` x ``ndp_fadd``), ``ndp_psum`` (eight
``ndp_psum_ram``) and ``ndp_result``. Everything runs on ``core_clk`` and
resets synchronously from the top's synchronized ``rst_n``. Cycle numbers
below count ``core_clk`` cycles, and a signal "in cycle n" is driven by a
register that was loaded at the end of cycle n - 1.

Read buffer
-----------

Each read lane has its own buffer of decoded words in ``ndp_rdbuf``. A burst
is two words on each lane, so the buffer is organized as pairs of words, and
a lane is ready when it holds at least one complete pair. The depth is
2 x ceil(Rs x NUM_LANES / 32) words a lane, from the sizing round trip
Rs = 36 + 32 / NUM_LANES cycles of the specification and one burst consumed
every 32 / NUM_LANES cycles:

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - words a lane
     - bursts (credits)
   * - 4
     - 12
     - 6
   * - 8
     - 20
     - 10
   * - 16
     - 38
     - 19

A word is stored with one flag that is set when any of its four beats is
uncorrectable. Each word entry sits behind its own clock gate, enabled only by
the write to that entry. The entries have no reset, because the pair counts
qualify them. The credits held by ``ndp_issue`` keep the buffer from
overflowing, and an assertion checks it.

Corrected and uncorrectable beats are counted as words arrive, not when their
burst is consumed (*Tianguis-NDP interface*, section Read data).

Merge
-----

``ndp_merge`` starts a burst only when both lanes hold a complete pair and its
tag is at hand. It keeps two tags of its own, prefetched from the tag FIFO, so
that ``tag_pop`` depends on registers and ``tag_valid`` alone. At the start it
decides one of three things:

- discard, when ``seq_dead`` is set for the tag's sequence, or the merge has
  itself seen an uncorrectable beat in that sequence since the sequence's last
  ``tag_first``. Both lanes' pairs and the tag are popped in one cycle and the
  credit is returned.
- discard with ``uncorr_abort``, when a word of the burst has an
  uncorrectable beat. None of the burst is added.
- add. The burst is fed to the lanes over 32 / NUM_LANES cycles, and its
  pairs are popped and its credit returned in the last of them.

The merge also holds the first-touch map and the read-spacing check described
below, and it stops starting bursts while ``rd_hold`` or ``stall`` is 1.

Cycle k of a burst carries burst elements k x NUM_LANES to
k x NUM_LANES + NUM_LANES - 1 to lanes 0 to NUM_LANES - 1. Lane i therefore
always works on the same macro and half:

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - cycles a row
     - lane i works on
   * - 4
     - 4
     - macro i in steps 0 and 2, macro i + 4 in steps 1 and 3, half 0 in steps
       0 and 1
   * - 8
     - 2
     - macro i, half 0 in step 0 and half 1 in step 1
   * - 16
     - 1
     - macro i mod 8, half i div 8

Adder
-----

``ndp_fadd`` adds a BF16 element to an FP32 partial sum in three stages, with
the result registered at its output:

#. Unpack, special cases, order the operands by magnitude and shift the
   smaller significand right by the exponent difference, with guard, round
   and sticky bits.
#. Add or subtract the 28-bit significands and count the leading zeros.
#. Normalize, round to nearest even, and pack.

Format rules, as the interface specification states them:

- subnormal inputs are read as zero of the same sign;
- NaN on either input, or infinities of opposite sign, give 0x7FC00000;
- a single infinity passes through;
- a zero input returns the other operand unchanged, and two zeros give -0
  only when both are -0;
- an exact zero sum of nonzero operands is +0;
- overflow after rounding gives infinity of the sum's sign;
- a result below 2^-126 is flushed to zero of the sum's sign.

A sum of two normal numbers that lies below 2^-126 is always exact, since both
operands are multiples of 2^-149, so the flush never meets a rounding.

The three stages set the forwarding distance of the loop: a sum leaves the
adder five cycles after its row was read.

Partial-sum loop
----------------

A slice is one macro with its write logic, its forwarding registers and the
reduction lane or lanes that serve it, and it is placed as a unit. Each lane
has three registers in front of its adder:

- S0, a copy of the merge output in the slice. A row read is presented to the
  macro from S0.
- S1, in the cycle after the read, when the read data is valid. The operand is
  chosen here.
- the adder input register, which holds the element, the operand and the tag.

A row is read once for both halves, when its half 0 is in S0. Half 1 uses a
held copy of the upper 32 bits of the read data. The row is written once, when
the half 1 sum leaves the adder, with the half 0 sum kept in a hold register
until then. At 16 lanes both halves are added in the same cycle and no hold is
needed. At 8 lanes the read port is busy in two cycles of every four.

The operand of S1 is the youngest of these sources, all compared by registered
row addresses:

#. the lane's own adder output, when it carries a sum of the same macro, row
   and half;
#. the slice's hold register, for half 0;
#. the write presented in the previous cycle (the write stage), for half 0,
   and at 16 lanes for half 1;
#. the read data, or for half 1 the held half.

The held half is loaded from the current write, the write stage or the read
data, in that order, and follows every later write to its row until it is used.

Forwarding covers two reads of one row that are at least four cycles apart.
The merge keeps the rows read in the last three cycles and delays the start of
a burst whose rows would come closer. At 8 lanes this happens only when an
operation starts on the row after the previous burst's second row, and costs
two cycles. At 16 lanes it also holds one-burst vectors that repeat on the
same rows to one burst per four cycles.

Cycle by cycle at 8 lanes, with burst A on rows 10 and 11 followed by burst B
on the same rows, and a result read of row 10 with ``res_req`` in cycle 6
(host RD at the snoop pins in cycle 4):

.. list-table::
   :header-rows: 1

   * - cycle
     - merge output
     - S0 and read port
     - S1 operand
     - adder output
     - write port
     - ``res_data``
   * - 1
     - A r10 h0
     -
     -
     -
     -
     -
   * - 2
     - A r10 h1
     - A r10 h0, read row 10
     -
     -
     -
     -
   * - 3
     - A r11 h0
     - A r10 h1
     - A r10 h0 from memory
     -
     -
     -
   * - 4
     - A r11 h1
     - A r11 h0, read row 11
     - A r10 h1 from held half
     -
     -
     -
   * - 5
     - B r10 h0
     - A r11 h1
     - A r11 h0 from memory
     -
     -
     -
   * - 6
     - B r10 h1
     - B r10 h0 stalls, result read of row 10
     - A r11 h1 from held half
     -
     -
     -
   * - 7
     - B r10 h1
     - B r10 h0, read row 10
     - empty
     - A r10 h0
     -
     -
   * - 8
     - B r11 h0
     - B r10 h1
     - B r10 h0 from hold register
     - A r10 h1
     - A row 10
     -
   * - 9
     - B r11 h1
     - B r11 h0, read row 11
     - B r10 h1 from held half, which took A's write in cycle 8
     - A r11 h0
     -
     -
   * - 10
     -
     - B r11 h1
     - B r11 h0 from hold register
     - A r11 h1
     - A row 11
     - beat 0 of row 10
   * - 11
     -
     -
     - B r11 h1 from held half, which took A's write in cycle 10
     -
     -
     - beat 1 of row 10

Without the result read, B would read row 10 in cycle 6 and take A's half 0
and half 1 straight from the adder output in cycles 7 and 8. The result read
returns row 10 as it was before A's write in cycle 8.

Result reads and stalls
-----------------------

``res_req`` arrives in cycle S + 2 for a host RD at the snoop pins in cycle S,
and it takes the read port of all eight macros in that cycle. A write
presented in cycle S + 2 or later is not in the result, and nothing is
forwarded into it. When S0 holds a row read in that cycle, ``stall`` is raised:
S0 and the merge hold for one cycle and S1 gets an empty slot. Ops already past
S0 go on, so a stall only ever lengthens the distance between two reads of a
row. An assertion in each slice checks that a macro never sees a result read
and a row read in one cycle.

First touch
-----------

The merge keeps a 128-bit map of the rows touched by the running operation.
The map is cleared by a burst with ``tag_first`` that is added, and each added
burst sets its two rows. A row op whose row was not in the map (or any row op
of the first burst) adds onto +0 instead of the memory, unless the burst has
``tag_accum``. The flag travels with the row op as ``el_zero`` and overrides
every forwarding source. The map is kept across a lane-reset flush, because an
operation with no read in flight goes on after it.

Lane-reset flush
----------------

``ndp_rdbuf`` watches ``lw_rrst`` of both lanes. ``rd_hold`` is the OR of
both flags and a registered hold, so it rises in the cycle in which either
flag rises. With c0 the first cycle in which both are 0, ``rd_hold`` stays up
to cycle c0 + 48, and ``rd_flush`` is 1 in that last cycle. At the end of the
flush cycle both buffers and the merge's tag queue are emptied. The merge
starts no burst while ``rd_hold`` is 1, so words of the two lanes that a
reset has put out of step are never joined, and a burst already started is
finished. The bursts that were not started are the reads in flight, whose
operations the flush aborts (see *Command path*, "Lane
reset"). A lane reset
also raises the hold for about 50 cycles after ``rst_n``, because the lanes'
``lw_rrst`` stays up for a few cycles after the core leaves reset.

Result path
-----------

``ndp_psum`` returns the eight macros' read data in cycle S + 3 with
``res_rvalid``. ``ndp_result`` captures the row at the end of that cycle,
loads beat 0 (elements 0 to 7, the macros' half 0) into the output register
at the end of S + 5 and moves beat 1 into a second register at the same edge,
then loads beat 1 at the end of S + 6. Beat 0 is at the pins in S + 6 and beat
1 in S + 7. ``res_data`` is 0 in every other cycle. Result reads two cycles
apart follow each other without a gap. The capture, second-beat and output
registers each sit behind a clock gate, and the output gate's enable includes
the reset. At the top, ``res_valid`` and ``res_data`` are also forced to 0 by
the output reset synchronizer, so that they are 0 from the second edge after
``rst_n`` falls, and ``rst_n`` clears ``res_valid`` at once
(*Tianguis-NDP specification*, section Resets).

Signals
-------

The unit signals that *Tianguis-NDP units* does not give:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - timing
   * - ``buf_ready``
     - ``ndp_rdbuf``
     - ``ndp_merge``
     - level: both lanes hold a complete pair
   * - ``buf_data[511:0]``, ``buf_uncorr``
     - ``ndp_rdbuf``
     - ``ndp_merge``
     - head pairs, lane 0 word 0 in bits 127 to 0; valid with ``buf_ready``
   * - ``buf_pop``
     - ``ndp_merge``
     - ``ndp_rdbuf``
     - pulse, same cycle: pop one pair from each lane
   * - ``burst_inc``
     - ``ndp_merge``
     - ``ndp_regs``
     - registered pulse, one cycle after a burst starts to be added
   * - ``el_valid``, ``el_data``, ``el_row[6:0]``, ``el_step[1:0]``,
       ``el_zero``, ``el_last``, ``el_seq[1:0]``
     - ``ndp_merge``
     - ``ndp_psum``
     - registered, one step of a burst a cycle; held while ``stall`` is 1
   * - ``stall``
     - ``ndp_psum``
     - ``ndp_merge``
     - same cycle: ``res_req`` and a row read in S0
   * - ``add_valid``, ``add_element``, ``add_operand``, ``add_tag``
     - ``ndp_psum``
     - ``ndp_reduce``
     - registered, adder input
   * - ``sum_valid``, ``sum``, ``sum_tag``
     - ``ndp_reduce``
     - ``ndp_psum``
     - three cycles after ``add_valid``
   * - ``res_rvalid``, ``res_rdata[511:0]``
     - ``ndp_psum``
     - ``ndp_result``
     - cycle S + 3, macro m in bits 64m + 63 to 64m
