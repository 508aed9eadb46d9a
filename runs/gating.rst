Clock gates of the top's register banks
=======================================

Release 1.4 puts the register banks of eight top units behind ``ndp_clk_gate`` instances in the
RTL, the form that the reduction lanes, the read buffer and the result registers already had and
that sign-off's equiv and rtl checks and the project's equivalence already followed at the top. The
power trace of release 1.3 (*Power trace of release 1.3's top*) gave the reason: 9.08 mW of the
top cells' 16.49 mW is the internal power of the registers' clock pins, and only the 5,054
registers behind the 31 existing gates toggled on fewer than every edge.

Every enable has the form ``!rst_n || condition`` and covers every cycle in which a register
behind the gate can change, so each register keeps its own next-state logic and the function is
unchanged. Registers behind a gate of their own index are registers of their own generate block,
joined to the old arrays by assignments, so that no array is written under several clocks. Eight
flip-flops were added that keep a gate open for one to three cycles after an event (``issue``'s
three ``claim_trail_q`` bits, ``opq``'s ``window_moved_q``, the bank table's ``host_word_q`` and the
snoop's ``word_active_q`` and its two history flags); the ones that reset to 1 hold their gates
open during reset, so that the registers without reset take their cleared inputs as before.

The duty is the share of cycles in which the enable is high in the bench's ``workload`` run, by a
monitor bound into the RTL (run gating_duty_1; the monitor is not part of the project). The enable
slack is from the clock-tree stage of the first trials (gating_trial_1 and gating_trial_2,
placement parasitics, SS, before repair).

Gated groups
------------

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
     - enable besides the reset
     - duty
   * - bank table
     - ``g_bank[b].u_state_gate`` (64)
     - 24 a bank: open, known, the two block flags, row, sequence
     - a host ACT, column or close hit of the bank, or the block's command to it
     - 0.2%
   * - bank table
     - ``g_bank[b].u_timer_gate`` (64)
     - 24 a bank: act, rd and pre timers
     - as the state gate, or any of the three timers above zero
     - 10.4%
   * - bank table
     - ``g_group[g].u_gate`` (16)
     - 16 a group: column and ACT timers
     - a host column or ACT of the group, ``own_valid`` with a bank in it, or a timer above zero
     - 11.4%
   * - bank table
     - ``g_rank[r].u_gate`` (2), ``u_bus_gate``
     - 58 a rank (ACT, write, tFAW timers), 8 (bus timer)
     - a host or block ACT or write of the rank, a column on the bus, or a timer above zero
     - 12.8%, 30.2%
   * - bank table
     - ``u_hit_gate``
     - 596 registered host hits
     - a command in the host word, or in the word before
     - 2.2%
   * - snoop
     - ``u_word_gate``, ``u_decode_gate``
     - 64 port word, 266 decode copies and carry
     - a valid word other than all ones, or one in the last one to three cycles
     - 2.2%, 3.4%
   * - slot predictor
     - ``u_run_gate``, ``u_act_gate``
     - 72 run counters, 32 ACT counters
     - a column, write or ACT bit, or a counter above zero
     - 4.6%, 0.3%
   * - merge
     - ``u_queue_gate``, ``u_burst_gate``, ``u_element_gate``
     - 24 tag queue, 144 burst state, 77 element output
     - a tag to take or a burst waiting; ``busy`` or waiting
     - 17.2%, 8.6%, 69.0%
   * - psum
     - ``g_lane[l].u_adder_gate`` (4)
     - 60 a lane: the adder's element, operand and tag
     - ``s1_valid``
     - 67%
   * - psum
     - ``g_slice[s].u_hold_gate``, ``u_w1_gate``, ``g_held.u_held_gate`` (8 each)
     - 39, 71 and 39 a slice
     - the slice's hold, write, or capture (and, narrow, any write)
     - about 17%
   * - issue
     - ``u_claim_gate``, ``u_command_gate``, ``u_history_gate``
     - 52 candidate, 96 command and own-command, 14 history
     - a candidate or the work that can make one; the last one to three candidates
     - -
   * - issue
     - ``g_tag[e].u_tag_gate`` (6), ``u_tag_state_gate``
     - 12 an entry, 21 pointers, live bits and credits
     - an RD candidate for the entry; a flush, RD, pop or credit return
     - under 10%
   * - issue
     - ``g_seq_wait[s].u_wait_gate`` (4), ``g_group_wait[g].u_wait_gate`` (16)
     - 16 and 10 each
     - the sequence's or group's RD, or its count above zero
     - under 10%
   * - regs
     - ``u_command_gate``, ``u_write_gate``, ``u_status_gate``, ``u_read_gate``
     - 49, 314 configuration and descriptor, 21 status, 64 read data
     - a command, a register write access, an abort or end, a read
     - under 9%
   * - regs
     - six counter gates
     - 32 each
     - an increment, or a register write access
     - under 9%
   * - opq
     - ``u_slot_gate``, ``u_window_gate``, ``u_bursts_gate``
     - 64, 212 and 36
     - a start, fetch, write or abort; a fetch, commit, open slot or abort; the window moved
     - 2.5% to 39%

226 gates were added to the 31 of release 1.3. With them 12,635 of the top's 13,986 registers sit
behind a gate. The worst enable setup slack in gating_trial_1 was +208 ps at SS (the snoop's word gate,
from the ``snp_cmd`` pins), the worst enable hold slack +63.7 ps at FF.

Groups left on the free clock
-----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - reason
   * - bank table
     - 300 load values derived from the timing fields, and the slot predictor's 48 span registers
     - they have no enable and are recomputed from the register file's timing fields every cycle;
       a gate would need a timing-field write strobe from ``ndp_regs`` through the top
   * - bank table
     - 212 ``act_ok``, ``rd_ok``, ``pre_ok`` and the other outputs
     - recomputed every cycle from all of a bank's timers and the shared ones
   * - bank table
     - 92 host masks and rows by position (``pos_*_q``, ``row_early_q``, ``row_late_q``)
     - they take every word, commands or not, and a closed gate would change their contents
   * - bank table
     - 8 ``rda_act_value_q``
     - recomputed every cycle
   * - slot predictor
     - 34 ``to_window_q``, ``learned_q``; 56 outputs
     - the window counter changes every cycle; the outputs follow their counters
   * - merge
     - 24 ``recent_valid``, ``recent_row``
     - enable ``!stall``, high in most cycles
   * - psum
     - 4 x 29 ``s0`` registers, 4 x 29 ``s1`` registers
     - enable ``!stall``, high in over 99% of cycles; ``s1`` loads every cycle
   * - issue
     - 71 timing flags, 66 ``need_pre_q`` and its flags, 30 ``act_history_q``, 8 ``seq_busy``
     - they load every cycle from the register file or the bank table, or age every cycle
   * - issue
     - 8 ``release_wait_q``
     - an enable (a claim, an auto-precharge or the count above zero) would serve; its duty was not
       measured and it was left out
   * - issue
     - 21 late-conflict and status flags
     - an enable would sit on the snoop decode path
   * - opq
     - 13 ``fetch_q``
     - its fields follow the slot selection and ``seq_busy`` every cycle
   * - every unit
     - groups under 8 registers (about 60 in all), single valid bits and the four new flags
     - below the group size of the plan

Checks
------

- The locked bench passes in the simulator (``make bench-list`` 12 of 12, ``make bench-chains``,
  ``make bench-sweep_refresh``) and in sign-off's build (design 14 of 14, bench 18 of 18).
- ``make unit-gating``: each gated unit against its release 1.3 copy, the same random inputs,
  resets and test enable every cycle, every output compared (*Tianguis-NDP verification plan*).
- ``make equiv`` proves the stitched netlist against the changed RTL (first trial and every build
  since), and sign-off's equiv and rtl checks pass in record_7 and record_8 (6 of 6 items each), so
  all three follow the chosen form, gates instantiated in the RTL.
- ``make equiv-gates-units`` proves six of the eight units against release 1.3's RTL with the gates
  read as enables; the bank table and issue end undecided, and so does the whole top (``make
  equiv-gates``), as *Tianguis-NDP verification* says.
- The enable mutants (``make gate-mutants``, runs gate_mutants_1 and gate_mutants_2): of 134, 25
  survive every bench and one ends without a verdict (``tests/unit/gating/README.rst``, and a row
  in ``signoff/pending``). Sign-off's own mutant check drew seven survivors in record_8, four of
  which now have unit tests (survivors_1, *Tianguis-NDP verification*).

Not measured: the duty of the issue and register-file enables other than those named; the gated
groups' saving one by one (the release record gives the power of the whole top).
