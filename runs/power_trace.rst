Power and enable trace of release 1.3
=====================================

Release 1.3's top draws 75.18 mW at TT in release_5's sign-off, on the workload run of its own
final netlist. The top's own cells take 16.49 mW of it. The rest is the nine SRAMs, counted twice,
and the two read lanes. Most of the cells' power is the registers' clock pins, and most of those
registers sit on no clock gate. This record traces where the power goes and which registers could
be gated, with the budget that each enable would have, before release 1.4 changes anything.

Every figure comes from release_5 (release 1.3's signed-off build and its sign-off run) through::

    make -f Makefile -f scripts/power.mk power-trace BUILD=FOLDER CPUS=0-1

with ``FOLDER/signoff`` and ``FOLDER/tianguis_ndp/final.def`` taken from release_5. The script
checks that the sign-off run was made on that DEF. The target runs three steps:

- Power at TT, in OpenROAD, as sign-off's own power session (its libraries, layout, typical
  extraction, port loads and workload activity). Each register's data, scan and output pins then
  keep their duty but get no toggles, so that the register's internal power is what its clock pin
  draws. 3.5 minutes.
- Arrivals at SS in functional mode, in the layout tool, on the flat design as the flat timing
  checks load it. Every pin of the top's cells, and the check of each clock gate's enable.
  10 seconds.
- ``scripts/power_trace.py``, which reads sign-off's instance table, activity, report and
  netlist with the tables of the two steps above and writes ``checks/power_trace.txt``. 10 seconds.

The power step runs in OpenROAD because sign-off's activity script calls
``sta::set_power_pin_activity``, which the layout tool does not have (``invalid command name``).

Where the power goes
--------------------

.. list-table:: Top at TT, release_5
   :header-rows: 1

   * - part
     - mW
     - share
   * - cells of the top (71,589, fill and taps aside)
     - 16.493
     - 21.9%
   * - SRAM rows of the instance table (8 fakeregfile_128x64, 1 fakeram_256x64)
     - 37.899
     - 50.4%
   * - SRAM power that sign-off adds from ``power.macro_mw``
     - 17.500
     - 23.3%
   * - read lanes, 2 x 1.6463 mW from the lane's own run
     - 3.293
     - 4.4%
   * - total
     - 75.185
     - 100%

The instance table adds up to 54.392 mW, which is exactly sign-off's internal, switching and
leakage figures (48.219, 4.965 and 1.208 mW). Sign-off's ``power_mw`` adds two things that the
table does not hold. The lanes count at their own run, as its note says. The 17.5 mW enters from
the top's limits file, which sets::

    [power]
    macro_mw.fakeregfile_128x64 = 2.0  # two-port psum macro
    macro_mw.fakeram_256x64 = 1.5      # single-port descriptor macro

and ``signoff help layout`` (section power) states what it does with it::

    macro_mw.core = 1.2         # added to each instance of this macro; default for a hardened block: its own run's

The SRAMs' rows already carry their Liberty power (4.45 mW for each psum macro, 2.28 mW for the
descriptor macro, ``macro0.lib`` and ``macro1.lib`` being the kit's views with the clocked arcs
made combinational). The plan's 2.0 and 1.5 mW come on top, so each SRAM counts twice. Sign-off's
macro group (58.692 mW) is the SRAM rows, the 17.5 mW and the lanes. The top's own figure of
71.89 mW in *Release run release_5* is the table and the 17.5 mW. The static IR drop reads the
same per-instance power, so it is computed with the SRAMs counted twice too.

The top's cells by group
------------------------

The clock network is traced forward from the ports that carry a clock in the mode's SDC or in the
workload (``core_clk``, ``rclk0``, ``rclk1``, ``scan_clk``) through every cell that passes it on, up
to the 13,999 register and macro clock pins. Clock gates pass it from their clock pin only. Cells
are told apart by their Liberty functions, not by their names. Hold-delay cells are the flow's
``hold_cells``.

.. list-table:: Cells of the top at TT, release_5
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - clock buffers and inverters
     - 575
     - 3.882
     - 23.5%
   * - clock gates
     - 31
     - 0.015
     - 0.1%
   * - clock multiplexers (``u_core_mux``, ``u_rclk0_mux``, ``u_rclk1_mux``)
     - 3
     - 0.011
     - 0.1%
   * - registers
     - 13,978
     - 10.062
     - 61.0%
   * - of which internal power at their clock pins
     -
     - 9.076
     - 55.0%
   * - hold-delay cells
     - 5,411
     - 0.131
     - 0.8%
   * - combinational
     - 51,591
     - 2.392
     - 14.5%

A register's row holds its internal power, the switching power of its output net and its
leakage. The clock-pin line is the internal power of the same registers in the second power pass,
where only the clock pins toggle and every other pin keeps its duty, so that the state-dependent
tables of the clock pin are weighted as in the workload. The switching power of the leaf clock nets
sits with the clock buffers that drive them. Sign-off's own groups agree (clock 3.907, sequential
10.062 mW). Its clock group has one cell fewer, the ``scan_clk`` input buffer ``input7552``, since
``scan_clk`` carries no clock in functional mode.

Cells named after an RTL unit belong to it. Clock-tree, repair and synthesized cells count in the
unit that all their loads belong to, traced forward, and in tree/repair where they drive several.

.. list-table:: Cells by unit at TT, release_5 (mW)
   :header-rows: 1

   * - unit
     - clock network
     - registers
     - of which clock pins
     - combinational and hold
     - total
   * - u_bank_table
     - 0.987
     - 4.547
     - 4.441
     - 0.168
     - 5.702
   * - u_psum
     - 0.596
     - 1.852
     - 1.509
     - 0.776
     - 3.224
   * - tree/repair
     - 1.811
     - 0
     - 0
     - 0.124
     - 1.936
   * - u_reduce
     - 0.364
     - 0.867
     - 0.604
     - 0.503
     - 1.735
   * - u_issue
     - 0
     - 0.705
     - 0.674
     - 0.046
     - 0.751
   * - u_regs
     - 0.032
     - 0.630
     - 0.626
     - 0.022
     - 0.684
   * - top cells at the two lanes' pins
     - 0
     - 0
     - 0
     - 0.626
     - 0.626
   * - u_merge
     - 0.016
     - 0.305
     - 0.261
     - 0.125
     - 0.447
   * - u_rdbuf
     - 0.078
     - 0.205
     - 0.072
     - 0.064
     - 0.347
   * - u_snoop
     - 0
     - 0.322
     - 0.319
     - 0.017
     - 0.339
   * - u_opq
     - 0
     - 0.314
     - 0.311
     - 0.006
     - 0.319
   * - u_slot_pred
     - 0
     - 0.239
     - 0.231
     - 0.017
     - 0.256
   * - u_result
     - 0.014
     - 0.073
     - 0.024
     - 0.018
     - 0.104
   * - ports, clock multiplexers, reset synchronizers
     - 0.011
     - 0.004
     - 0.004
     - 0.010
     - 0.025

The registers' clock pins toggle 0.690 times per ``core_clk`` toggle, averaged over the top's
13,978 registers from the workload's activity. Every register takes every edge but the 5,054
behind the gates of ``u_rdbuf``, ``u_reduce`` and ``u_result``, whose clock pins toggle 0.142
times per ``core_clk`` toggle on average.

Registers and their enables
---------------------------

Synthesis names a register with an enable ``$_DFFE_PP_``, and the final netlist puts the enable
into the cells in front of D. For each such register the script takes the cells on the loops from
its own output back to its data pin, evaluates them as truth tables over their other inputs and the
register's state, and takes as the enable the function under which the register would not keep its
state for both values of that state. The net that carries this function, or its complement, is the
select of hold over load. Registers of a unit that share that net form a group. The activity of an
enable is the share of cycles in which it loads, from the net's duty in the workload (the duty when
the register loads on a high net, one less the duty when it loads on a low net).

.. list-table:: Registers by unit, release_5
   :header-rows: 1

   * - unit
     - registers
     - behind a gate
     - with an enable
     - enable on one net
     - groups of 8+
     - in those groups
     - clock pins (mW)
   * - u_bank_table
     - 4,656
     - 0
     - 1,284
     - 1,284
     - 64
     - 1,152
     - 4.441
   * - u_psum
     - 1,679
     - 0
     - 1,544
     - 1,534
     - 29
     - 1,474
     - 1.509
   * - u_rdbuf
     - 3,132
     - 3,096
     - 20
     - 2
     - 0
     - 0
     - 0.072
   * - u_result
     - 1,028
     - 1,025
     - 0
     - 0
     - 0
     - 0
     - 0.024
   * - u_reduce
     - 933
     - 933
     - 0
     - 0
     - 0
     - 0
     - 0.604
   * - u_issue
     - 706
     - 0
     - 163
     - 125
     - 7
     - 86
     - 0.674
   * - u_regs
     - 653
     - 0
     - 456
     - 428
     - 14
     - 418
     - 0.626
   * - u_opq
     - 334
     - 0
     - 264
     - 166
     - 10
     - 140
     - 0.311
   * - u_snoop
     - 330
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.319
   * - u_merge
     - 281
     - 0
     - 274
     - 128
     - 4
     - 126
     - 0.261
   * - u_slot_pred
     - 242
     - 0
     - 74
     - 0
     - 0
     - 0
     - 0.231

59 enable registers were not resolved, 21 of which load in every cycle after all
(``u_slot_pred.column_run_q`` among them) and 38 whose loop has more than 16 inputs (in
``u_opq.op_q``, ``u_opq.entry_q`` and ``u_merge.queue``). The others whose enable rests on several
nets (``u_merge.touched``, some ``u_opq.entry_q`` bits) fall into groups below 8.

Groups of the same registers in several banks, slices or lanes share a line below. Activity is the
mean over those groups, the slack the least among them.

.. list-table:: Enable groups of 8 or more registers, release_5
   :header-rows: 1

   * - unit
     - registers
     - flops
     - enable net (loads when)
     - activity
     - clock pins (mW)
     - slack (ps)
   * - u_bank_table
     - ``row_q``, 64 banks of 18
     - 1,152
     - 64 nets, host or own ACT to the bank, ``_084201_`` (low) for bank 0
     - 0.02%
     - 1.102
     - 356.9
   * - u_psum
     - ``g_slice[].w1_data``, ``w1_row``, 8 slices of 71
     - 568
     - 8 nets, ``_064466_`` (low) for slice 0
     - 16.86%
     - 0.511
     - 768.1
   * - u_psum
     - ``g_slice[].hold_data``, ``hold_row``, 8 of 39
     - 312
     - 8 nets, ``_074881_`` (high)
     - 16.86%
     - 0.281
     - 752.0
   * - u_psum
     - ``g_slice[].g_held.held_high``, 8 of 32
     - 256
     - 8 nets, ``_075276_`` (high)
     - 16.89%
     - 0.230
     - 406.1
   * - u_psum
     - ``add_operand``, ``add_element`` and one more, 4 lanes
     - 231
     - ``u_psum.g_lane[k].s1_valid`` (QN low)
     - 67.45%
     - 0.207
     - 854.2
   * - u_psum
     - ``g_lane[].s0_element``, ``s0_row`` and 4 more
     - 107
     - ``_076693_`` (high)
     - 100%
     - 0.096
     - 823.6
   * - u_regs
     - 12 configuration and command registers of 24 to 49
     - 386
     - one net each, ``_080124_`` (low) for the command registers
     - 0.07% to 8.63%
     - 0.370
     - 439.6
   * - u_regs
     - ``rdata_q``, two copies of the enable
     - 32
     - ``remap6770``, ``remap8827`` (high)
     - 8.30%
     - 0.030
     - 162.5
   * - u_opq
     - ``entry_q`` in 8 groups, ``op_q`` in 2
     - 140
     - ``remap6889`` and others, copies made by repair
     - 2.47% to 39.07%
     - 0.130
     - 110.0
   * - u_issue
     - ``tag_mem_q``, 6 of 12, ``act_history_q`` 14
     - 86
     - ``_104130_`` and others
     - 1.41%, 3.43%
     - 0.080
     - 178.6
   * - u_merge
     - ``el_data``, ``el_row`` and 4 more
     - 77
     - ``_090135_`` (low)
     - 67.45%
     - 0.068
     - 489.4
   * - u_merge
     - ``recent_row``, ``recent_valid``, ``burst_*``, ``queue``
     - 49
     - three nets
     - 8.4% to 100%
     - 0.045
     - 328.2

Registers that load in every cycle and could hold under an RTL enable do not show as groups. The
trace lists them by array with the share of cycles in which any bit changes, between the most
active bit and the sum of all bits. Among the largest are ``u_issue.rd_group_wait_q`` (128
registers, never changing in the workload, 0.124 mW at the clock pins), the bank table's eight hit
flag arrays (512 registers, at most 2.1%, 0.50 mW), ``u_issue.need_pre_q`` (at most 2.1%) and
``u_snoop.word_q`` (at most 48%). The bank table's timers are taken by bank below.

The bank table
--------------

Each bank holds 48 state registers: the act, rd and pre timers (8 bits each), ``open_q``,
``known_q``, ``act_by_block_q``, ``pre_by_block_q``, ``row_q`` (18) and ``seq_q`` (2). Only
``row_q`` and ``seq_q`` have an enable. The timers decrement in every cycle until they reach zero,
so they reload in every cycle. The share of cycles in which a bank's state changes was estimated
from each register's output toggles per cycle (toggles per second over 800 MHz). A bank changes
in at least as many cycles as its most active register, and in at most the sum of all its
registers. A timer that counts flips its bit 0 in every cycle in which it changes, so counting
each timer once by its bit 0 gives a tighter upper figure.

.. list-table:: Share of cycles in which a bank's state changes, mean over 64 banks, release_5
   :header-rows: 1

   * - estimate
     - share
   * - at least (the most active register)
     - 9.7%
   * - each timer by its bit 0, the other registers apart
     - 27.6%
   * - every register apart
     - 54.4%

Bit 0 of the act, rd and pre timers toggles 0.090, 0.087 and 0.097 times per cycle. Most of that
is the countdown from 255 after reset, which takes 255 of the workload's 3,036 cycles (8.4%). A
longer workload would give lower shares, so the savings below that rest on this workload are low
rather than high. One bank's 48 registers draw 0.0455 mW at their clock pins.

Enable budgets at SS
--------------------

The top's 31 clock gates give the measured figures for a new gate. All arrivals are SS, functional
mode, late, from the flat timing of release_5's netlists and extraction.

.. list-table:: Existing clock gates of the top, release_5 at SS
   :header-rows: 1

   * - unit
     - gates
     - registers
     - gate delay (ps)
     - tree below the gate (ps)
     - ENA setup (ps)
     - enable slack (ps)
   * - u_rdbuf
     - 24
     - 3,096
     - 35.7
     - 72.7
     - 83.6
     - 556.6
   * - u_reduce
     - 4
     - 933
     - 33.9
     - 63.4
     - 64.5
     - 291.1
   * - u_result
     - 3
     - 1,025
     - 32.1
     - 78.1
     - 78.0
     - 446.5

A new gate must leave its registers' clock arrival where it is, so its own clock pin sees that
arrival less the gate's delay and the tree below it. The enable must arrive at the gate by the
period plus that clock arrival, less the gate's setup, the SDC's setup uncertainty and the setup
repair margin of the flow settings. With the means over the 31 gates::

    required = 1250 + clock arrival - 35.1 - 72.0 - 80.6 - 35.0 - 20 = clock arrival + 1007.3 ps

The registers of the units take their clock at 272 to 286 ps, so an enable has until about 1280
ps. Applied to the existing gates, the same arithmetic without the margin comes within 8.4 ps of
the timer's own enable slack. The remainder is the reconvergence credit and the early capture
clock, which the budgets leave out.

The enable's arrival is taken at the net that selects hold over load, or, where there is no such
net, at the signals that would form the enable.

.. list-table:: Enable terms without an enable in the netlist, release_5 at SS (ps)
   :header-rows: 1

   * - unit
     - term
     - arrival
     - slack
   * - u_bank_table
     - host hit flags, registered (``hit_act_q``, ``hit_col_q``, ``hit_close_q``)
     - 468.8
     - 811.6
   * - u_bank_table
     - block command ``own_valid``, ``own_bank`` (registers of ``u_issue``)
     - 383.6
     - 896.8
   * - u_bank_table
     - own-bank decode at each bank (the ``seq_q`` enables)
     - 548.5
     - 731.8
   * - u_bank_table
     - host or own ACT at each bank (the ``row_q`` enables)
     - 928.3
     - 352.1
   * - u_bank_table
     - snoop fan-out to the 64 banks (D pins of the hit flags)
     - 1146.7
     - 133.7
   * - u_bank_table
     - bank timers, any bit
     - 479.8
     - 800.6
   * - u_slot_pred
     - ``u_snoop.cl_col``, ``cl_wr``
     - 460.5
     - 823.8
   * - u_slot_pred
     - column and write run counters
     - 400.9
     - 883.4
   * - u_slot_pred
     - the column run counters' own load-or-count enables
     - 644.9
     - 639.5
   * - u_snoop
     - ``snp_valid`` at its input buffer
     - 883.4
     - 400.4

.. list-table:: Least enable slack by unit, release_5 at SS (ps)
   :header-rows: 1

   * - unit
     - enable groups
     - terms
   * - u_bank_table
     - 356.9 (``row_q``)
     - 133.7 (snoop fan-out)
   * - u_psum
     - 406.1 (``held_high``)
     -
   * - u_issue
     - 178.6 (``tag_mem_q``)
     -
   * - u_regs
     - 162.5 (``rdata_q``)
     -
   * - u_opq
     - 110.0 (``entry_q``)
     -
   * - u_snoop
     -
     - 400.4 (``snp_valid``)
   * - u_merge
     - 328.2 (``queue``)
     -
   * - u_slot_pred
     -
     - 639.5 (counter enables)

No enable term misses its budget. The narrowest are the snoop fan-out, which a gate on the hit
flags would need and which has 133.7 ps before the cells that would combine it with a bank's other
terms, and the ``u_opq.entry_q`` enables at 110.0 ps, which repair had already copied for their
loads. A bank gate's enable ORs the registered hit flags, the own-bank decode and the timers'
running state, whose latest term, the ACT decode, arrives at 928.3 ps.

The psum loop needs care of another kind. Its worst setup path of release 1.3 (+69.3 ps in
sign-off, +63.8 ps flat) starts at ``u_psum.add_element``. The enable of that group,
``s1_valid``, has 854 ps to spare, but a gate that lengthens the launch clock misses. Put below the
present leaf, it would add about 107 ps (gate and tree below it) to that launch and leave the loop
at about -38 ps. A gate there must sit higher in the tree, so that ``add_element`` keeps its
272.7 ps clock arrival.

Expected saving for release 1.4
-------------------------------

Each saving is the clock-pin power of the gated registers times the share of cycles in which they
hold, less one gate's own power (0.0005 mW, the mean of the top's 31 gates at TT). These figures
are stated before any change.

.. list-table:: Expected saving at TT, from release_5's workload
   :header-rows: 1

   * - change
     - registers
     - clock pins (mW)
     - loads in
     - saving (mW)
   * - bank table, one gate a bank on its 48 state registers
     - 3,072
     - 2.912
     - 9.7% to 54.4%, 27.6% taken
     - 2.08 (1.30 to 2.60)
   * - bank table, a gate on each hit flag array
     - 512
     - 0.505
     - at most 2.1%
     - 0.50
   * - u_psum enable groups
     - 1,367
     - 1.229
     - 16.9% to 67.5%
     - 0.90
   * - u_regs enable groups
     - 418
     - 0.401
     - 0.07% to 8.6%
     - 0.38
   * - u_opq, u_issue and u_merge enable groups
     - 327
     - 0.301
     - 1.4% to 67.5%
     - 0.20
   * - ``u_issue.rd_group_wait_q`` under an RTL enable
     - 128
     - 0.124
     - 0%
     - 0.12
   * - total
     - 5,824
     - 5.472
     -
     - 4.18

That is about a quarter of the cells' 16.49 mW, and would take sign-off's figure from 75.2 to
about 71.0 mW. The bank gate covers the ``row_q`` and ``seq_q`` groups, which are not counted a
second time. Groups that load in every cycle (``s0_element``, ``recent_row``) save nothing and are
left out.

Correction to the specification
-------------------------------

*Tianguis-NDP specification*, section Power, IR drop and threshold voltages, says that the
difference in signoff_7's macro group has not been traced. It should read:

    Sign-off takes the macros' power from their typical view and adds to each copy the figure of
    ``power.macro_mw`` in the top's limits file, the plan's 2.0 mW for each two-port macro and
    1.5 mW for the single-port one. In signoff_7 the macro group of 61.5 mW is the nine macros'
    typical views (37.9 mW), the plan's 17.5 mW and the two lanes at 3.05 mW each. In release_5
    the same parts give 37.9, 17.5 and 3.29 mW, 58.7 of its 75.2 mW. The SRAMs are counted
    twice, once from their views and once from the plan, and the static IR drop at the top is
    computed at that power.

Not checked
-----------

- The workload is 3,036 cycles. Its timer activity is mostly the countdown after reset, and its
  enable activities hold for this workload only.
- The activity comes from a simulation without cell delays, so glitches are left out, as in
  sign-off.
- Savings count the registers' clock pins only. The leaf clock nets below a new gate would save
  too (0.987 mW of leaf buffers sit in the bank table alone), and an enable multiplexer that a
  gate replaces would go, so the figures are low rather than high.
- The budgets take the mean gate delay, tree and setup of the existing gates, whose trees fan out
  to about 130 registers. A gate for 48 registers has a smaller tree. Reconvergence credit is left
  out. Hold on the new enables and the shift mode were not looked at.
- Where no one net carries an enable, its activity is estimated with its nets taken as
  independent. No group of 8 or more is of that kind in release_5.
- 59 enable registers were not resolved (above). The bank table's terms and the snoop and
  slot-predictor terms are named by hand in the script, for this design.
- The checkout's RTL of several units has changed since release 1.3. This trace reads release
  1.3's netlists only.
