Release 1.6: recording run record_13 and release run release_10
==============================================================

Release 1.6 lays both levels out anew from ``rtl/`` with the mends of ten faults seen at release
1.5.1's ports and with release 1.5.1's write rule in the RTL. The recording run decided the figures;
the release run repeats it from a clean clone.

Runs before the record
----------------------

- lane_bar_1: ``signoff run signoff/ndp_rdlane.toml --only sdc,timing`` on the lane built from this
  tree (its final DEF and GDS equal release 1.5's SHA-256 in ``eco/release_1.5.sha256``) with the
  ``phy_*`` bar at 0.080 ns: sdc 21 of 21, timing passes, setup +357.8 ps, hold +8.5 ps.
- rule_trial_1: the top from ``rtl/`` with the write rule alone (3fcb678), flow only: final setup
  +41.3 ps, hold +7.6 ps on the flow's extraction, the worst path in the register file's read
  decode. Its partial sign-off passed lock to bench (18 items) and was stopped once the mends landed.
- mend_flow_1: the top with the mends (c46983b): flow final setup +87.0 ps, hold +6.1 ps.
  Synthesis counts 64,219 cells and 14,377 registers against 60,170 and 13,987 with the rule alone
  (+4,049 cells, +390 registers, 11,785 to 12,273 um2).
- new_top_1: sign-off without the bench checks on mend_flow_1's layout. ``design`` failed with
  ``bench/runs: 13 runs (at most 12)``: the mends' directed tests stood in a thirteenth list entry.
  They now close the twelfth; the run was stopped.
- unit_int: ``make unit`` 36 passed, 0 failed, after ``late_conflict``'s expectation for a PREab on
  clock 2 of the slot before tRTP ended was changed to a late conflict.
- int2: ``make bench-list`` 12 of 12 and ``make bench-mends`` 6 of 6 on c46983b's RTL with the
  bench of a8fdb6f; ``core_reset`` at seeds 1, 6 and 7 passes.
- probe_allones_1: the checker's window after ``rst_n`` falls is seen to close: on a copy of the RTL
  whose ``cmd_out`` bit 0 flips while ``rst_n`` is low, ``core_reset`` fails with 446 errors from
  cycle 3 on (``cmd_out 0xfffffffffffffffe without cmd_claim``).
- mends_before: ``make unit-before`` (3 of 3 benches fail on release 1.5.1's RTL, e.g. ``FAIL tRFC
  255, host REFab on clock 0: block ACT 254 slots after it, 255 needed``) and ``make
  bench-mends-before`` (6 of 6 fail on their fault, e.g. ``BUSY still 1 1503 cycles after op B was
  queued``, ``RELEASED with 1 NDP rows still open (bank 36 row 0x1449d)``, ``ACT ... only 86 slots
  before the window (bound 185)``, ``LATE_CONFLICTS unchanged``). ``make reset-outputs`` on release
  1.5.1's RTL, synthesized: ``FAIL rst_n reaches 320 data outputs without a register``.
- equiv_units_1: ``make equiv-gates-units``: ``ndp_snoop``, ``ndp_slot_pred``, ``ndp_merge`` and
  ``ndp_psum`` EQUIVALENT to release 1.3's RTL with the gates read as enables.
- gate_mutants_1: ``make gate-mutants``: 138 mutants, 83 caught by the unit comparison, 97 by the
  top-level bench, 88 by the unit benches, 22 survive all, 0 errors.

Recording run record_13
-----------------------

``make signoff SIGNOFF_FLAGS="--record -j 8" CPUS=0-7`` in the development checkout on e77dab1 (the
layout of mend_flow_1, whose stages the run found up to date). Verdicts::

    SIGNOFF PASS ndp_rdlane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tianguis_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off took 84 minutes beside ``make gate-mutants``, most of it in bench (1,583 s),
power and gatesim; the twelfth list entry now chains thirteen directed tests. The worst setup path
is the float adder's stage 1 to 2 in lane 1 of the reduce unit, logic that the mends do not touch::

    Startpoint: u_reduce.g_lane[1].u_fadd.s1_small[2]$_DFF_P_
    Endpoint: u_reduce.g_lane[1].u_fadd.s2_zeros[2]$_DFF_P_
                                            0.0922   slack (MET)

The own checks on record_13's layout (the top's from ``rtl/``), from the run's log::

    reset outputs: rst_n to cmd_claim at slow: 253.0 to 322.2 ps, bound 690.0 ps
    reset outputs: rst_n to res_valid at slow: 277.8 to 344.3 ps, bound 750.0 ps
    reset outputs: rst_n to cmd_claim at fast: 133.6 to 159.0 ps, bound 690.0 ps
    reset outputs: rst_n to res_valid at fast: 142.0 to 164.4 ps, bound 750.0 ps
    reset outputs: PASS rst_n reaches no data output but through a core_clk register, and reaches cmd_claim and res_valid within the SDC's bound at slow and fast
    clocktree func slow: PASS core_clk insertion: 310.8 ps at u_rdbuf.g_lane[0].g_pair[5].g_word[1].stored[40]$_DFF_P_/CLK over 15479 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 53.0 ps (limit 80 ps)
    flat timing func slow: PASS setup: 92.1 ps, u_reduce.g_lane[1].u_fadd.s1_small[2]$_DFF_P_/QN to u_reduce.g_lane[1].u_fadd.s2_zeros[2]$_DFF_P_/D
    flat timing func fast: PASS hold: 7.6 ps, u_regs.desc_lo_q[27]$_DFFE_PP_/QN to u_regs.u_desc_ram.u_macro/wd_in[27]
    flat timing shift fast: PASS hold: 6.6 ps, scan_in[1] to u_rdbuf.g_lane[0].g_pair[2].g_word[0].stored[111]$_DFF_P_/SI
    top hold: PASS none of 656 hold-delay cells can go or shrink in both modes at SS and FF (margin 10 ps, 30 ps on shift-mode paths from input ports)
    spares tianguis_ndp: PASS 97 groups, 1,843 spare cells, worst site 18.2 um from a group (limit 20 um) at (92.205, 128.115)
    decaps tianguis_ndp: PASS 8,851 decap cells in final.def, 8,851 in routed.def, 1,276.27 um2, no M1 or V1 shape of a signal or clock net on a decap
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3619

The run ended with ``own checks: 4 passed, 0 failed`` (checks, xcheck-netlist, checks-bad with
``unit-bad: 12 of 12 bad inputs failed``, and ``unit: 36 passed, 0 failed``), then drew the layout
pictures that the README shows.

Before and after
----------------

Release 1.5.1 (release_9, the edited top) against release 1.6 (record_13), top level:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.6
     - cause
   * - synthesized cells
     - 60,159
     - 64,208
     - the mends: wider timers, a second row register, ACT wait counts, burst sums
   * - registers
     - 13,987
     - 14,377
     - the same
   * - cell area
     - 10,889.2 um2 (release 1.5's layout)
     - 11,462.3 um2
     - the same, with their repair and hold cells
   * - setup, func SS
     - +150.2 ps
     - +92.2 ps
     - the float adder's stage 1 to 2, unchanged logic, placed anew
   * - hold, func FF
     - +6.0 ps
     - +5.2 ps
     - new layout; the margins are those of release 1.5
   * - flat hold (worst)
     - +7.4 ps (shift FF)
     - +6.6 ps (shift FF)
     - the same
   * - hold-delay cells at the top
     - 320
     - 656
     - new layout and 390 more registers; ``top-hold`` finds none that both modes can do without
   * - core_clk insertion, skew (SS)
     - 309.3 ps, 51.4 ps
     - 310.8 ps, 53.0 ps
     - 15,479 sinks against 15,088
   * - wire
     - 605,652.8 um
     - 630,106.8 um
     - more cells
   * - power (workload)
     - 69.2209 mW
     - 69.2187 mW
     - within rounding; the SRAMs dominate
   * - IR drop
     - 1.91%
     - 1.94%
     - more cells
   * - coverage, lines and branches
     - 98.0%, 96.4%
     - 98.2%, 96.9%
     - the new directed tests
   * - mutants, drawn and control
     - 93.3%, 75%
     - 90%, 70%
     - a new draw over the mended RTL (bars 85% and 70%)
   * - spares, worst site
     - 27.1 um (groups 43 and 44 taken)
     - 18.2 um
     - every group complete again
   * - decap cells
     - 8,881
     - 8,851
     - new placement

The read lane's layout is release 1.5's, byte for byte; its figures are unchanged except the
workload power, 1.72065 to 1.7204 mW, which follows the bench's activity.

Mutant survivors
----------------

Sign-off's mutant check drew 30 mutants over all modules and 20 in control logic on the mended RTL
and left nine survivors. Four are the mutants of the existing survivor tests (``make
unit-survivors-bad``: abort cause, refresh rank, bank sequence, s0 row; the s0 row mutant shows only
at 16 lanes). Two got new tests after the record (3849afb: block ACTs in tFAW in ``late_clock``,
late tRRD_L on sequence 1 in ``late_conflict``). Two are argued equivalent at the top (the
``own_ccd_l_value`` side of the write-load maximum is never selected while a TIMING1 write is
refused in NDP mode; slice 0's extra read at 4 lanes reloads the same row). One, the issue logic's
``unopen`` with ``own_now.bank == bank`` stuck at 1, only delays the reopen of an entry while the
block issues to other banks, and has no test.

Release run release_10
----------------------

``make signoff SIGNOFF_FLAGS="--release -j 7" CPUS=8-14`` in a fresh clone of eb71efd, the commit
that holds record_13's figures in ``runs/signoff.csv``, with ``build/`` linked to an empty folder.
It rebuilt both levels from ``rtl/`` and ran both sign-offs with the release bars in 124 minutes
(08:38 to 10:42), beside CI and the end of record_13. Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files read ``"release": true``; the record check passed at both levels (31
items at the top), so every main figure lies within 2% of record_13's. Both levels' final DEF and
the top's GDS have record_13's SHA-256 (``c42f256e...`` and ``abc37961...``), and the lane's final DEF
is release 1.5's (``f6a0d113...``). The run's own checks then passed as record_13's did::

    own checks: 4 passed, 0 failed

and it drew the layout pictures with the bytes that 38fb7eb committed from record_13. ``make
handoff`` followed in the same clone beside the own checks (30 minutes, 10:42 to 11:12). Its
manifest names commit eb71efd and reads ``tree 2 tracked files changed since the commit``: the two
layout pictures, which eb71efd still held at release 1.5's and which the run had just drawn anew
(the same bytes as 38fb7eb's). The package's top GDS is ``abc37961...``, the lane's release 1.5's
``7617bf00...``. ``make -j3 handoff-libcheck`` followed (28 minutes): the top's Liberty passes at every corner and the
lane's fails, the pending row::

    libcheck top: PASS build/handoff/tianguis_ndp/tianguis_ndp.v is build/tianguis_ndp/final.v
    libcheck tianguis_ndp slow: PASS 2804 arcs compared, 0 optimistic by more than 2.0 ps, worst optimism +0.3 ps at res_data[138] min rise
    libcheck ndp_rdlane slow: FAIL 2360 arcs compared, 62 optimistic by more than 2.0 ps, worst optimism +7.4 ps at u_rdlane0/lw_data[66] min rise
    libcheck ndp_rdlane typical: FAIL 2360 arcs compared, 44 optimistic by more than 2.0 ps, worst optimism +4.6 ps at u_rdlane0/lw_data[66] min rise
    libcheck ndp_rdlane fast: FAIL 2360 arcs compared, 23 optimistic by more than 2.0 ps, worst optimism +3.1 ps at u_rdlane0/lw_data[66] min rise

The lane's views are release 1.5's, byte for byte; the top's nets to the lane pins are new, and more
of them are long enough for the table model to miss (16 arcs up to 8.0 ps on release 1.5's layout).
