Release run release_6
=====================

``make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14`` in a fresh clone of 47fb6ab beside the
development checkout, with ``build/`` linked to an empty folder. It built both levels from the RTL
as it stands, ran the read lane's whole sign-off and then the top's with the release bars, then the
project's own checks, and drew the layout pictures. It took 67 minutes. ``make handoff`` and
``make -j3 handoff-libcheck`` followed in the same clone (13 and 14 minutes). The
manifest names commit 47fb6ab and reads ``2 tracked files changed since the commit``: the two
layout pictures of the top, which ``make signoff`` draws again and which were committed after the
run with the same bytes (cb3d473). No input of the package differs from the commit.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 4 passed, 0 failed

Both ``report.json`` files read ``"release": true``, and the record check compared every figure with
``runs/signoff.csv`` as the recording run record_8 wrote it. Every figure of both
reports equals record_8's (29 items at the lane, 31 at the top), and both levels' final DEFs have
the same SHA-256 as record_8's; the read lane's is also release_5's.

Some lines of the own checks::

    clocktree func slow: PASS core_clk insertion: 295.9 ps at u_bank_table.g_bank[20].pre_timer[6]$_DFF_P_/CLK over 14955 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 49.6 ps, u_psum.g_slice[0].u_ram.u_macro/wclk at 246.2 to u_bank_table.g_bank[20].pre_timer[6]$_DFF_P_/CLK at 295.9 (limit 80 ps)
    clocktree func fast: PASS core_clk skew: 34.6 ps, u_psum.g_slice[0].u_ram.u_macro/wclk at 157.2 to u_psum.g_lane[2].adder_operand[11]$_DFFE_PP_/CLK at 191.9 (limit 80 ps)
    gate enables top func slow: PASS setup of enables: worst 202.6 ps at u_snoop.u_word_gate.u_icg over 257 gates (margin 0 ps)
    gate enables top func fast: PASS hold of enables: worst 63.8 ps at u_opq.u_bursts_gate.u_icg over 257 gates (margin 0 ps)
    top hold: PASS none of 315 hold-delay cells can go or shrink in both modes at SS and FF (margin 10 ps, 20 ps on shift-mode paths from input ports)
    flat timing func slow: PASS setup: 144.7 ps, u_reduce.g_lane[3].u_fadd.s1_subtract$_DFF_P_/QN to u_reduce.g_lane[3].u_fadd.s2_zeros[4]$_DFF_P_/D
    flat timing shift fast: PASS hold: 6.8 ps, snp_cmd[49] to u_snoop.word_q[49]$_DFF_P_/D
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3497
    slvt all levels: PASS 3.7% SLVT (2835 of 76143 cells, limit 35%)

Release 1.3 against release 1.4
-------------------------------

Each release's figures come from its own release run (release_5, release_6): sign-off's report,
``make power-trace`` on its sign-off results (power at TT from the workload run on that release's
own final netlist with its own activity), ``make hold-classes`` and ``make clocktree``. The lanes are
the same layout in both, so the top with both lanes differs from the top alone by the same two
lanes (4,395 cells, 955.72 um2 and 1.646 mW each).

.. list-table::
   :header-rows: 1

   * - figure
     - release_5
     - release_6
     - cause
   * - cells, top alone / with both lanes
     - 71,589 / 80,379
     - 67,353 / 76,143
     -
   * - cell area, top alone / with both lanes (um2)
     - 10,704.07 / 12,615.51
     - 10,667.53 / 12,578.97
     -
   * - flip-flops behind a clock gate, top
     - 5,054 of 13,978
     - 12,635 of 13,986
     -
   * - clock gates, top / lanes
     - 31 / 8 each
     - 257 / 8 each
     -
   * - ``core_clk`` tree cells at the top (buffers and inverters)
     - 575
     - 1,033
     - each gate drives its own leaves, and 199 small gates get one before the build
   * - hold-delay cells at the top
     - 5,411
     - 315
     -
   * - of them on scan hops that change gate branch
     - 3,946
     - 4
     - the chains are stitched by gate group (336 hops change branch, 7,435 in location order)
   * - on scan hops within one branch
     - 523
     - 14
     -
   * - on SRAM inputs (data, address, enables)
     - 558
     - 191
     - the SRAM clock leaves hang up to three nets earlier
   * - on registers fed by ``snp_cmd``
     - 181
     - 97
     -
   * - on other register inputs
     - 178
     - 0
     -
   * - on ports and lane pins (``scan_in``, ``rd*``, outputs)
     - 25
     - 9
     -
   * - leakage, top at TT (mW)
     - 1.208
     - 1.253
     - the 257 gates are ICGx8DC (SLVT), and the tree has 458 more buffers
   * - power at TT, top with both lanes (mW)
     - 75.18
     - 68.73
     -
   * - of it: the top's cells / SRAM rows / added SRAM power / lanes (mW)
     - 16.49 / 37.90 / 17.50 / 3.29
     - 10.04 / 37.90 / 17.50 / 3.29
     -
   * - the cells' power: clock tree / gates / registers (clock pins) / hold cells / other (mW)
     - 3.88 / 0.02 / 10.06 (9.08) / 0.13 / 2.39
     - 3.08 / 0.51 / 3.89 (2.88) / 0.02 / 2.53
     - the gates' own clock power (0.5 mW), far below what they save
   * - registers' clock-pin toggles per ``core_clk`` toggle
     - 0.690
     - 0.220
     -
   * - ``core_clk`` insertion / skew at SS (ps)
     - 297.5 / 32.0
     - 295.9 / 49.6
     - skew: the SRAM leaves are hung earlier for their inputs' hold (up to 55 ps ahead of the
       registers' latest at the clock-tree stage), and the earliest sink is now an SRAM pin
   * - ``core_clk`` insertion / skew at FF (ps)
     - 194.2 / 20.0
     - 191.9 / 34.6
     - as at SS
   * - setup slack, func / shift at SS (ps)
     - +69.3 / +912.9
     - +144.8 / +1,015.0
     -
   * - hold slack, func / shift at FF (ps)
     - +17.5 / +16.4
     - +4.5 / +9.3
     - 4,841 fewer delay cells: hold is now repaired to the margin and spare cells taken back,
       down to 2 ps under it, so paths sit near the 10 ps margin rather than above it; the worst
       is ``scan_in[6]`` to lane 1's scan input, in functional mode at FF, then the adder's tag
       into the reduction lane (+9.3 ps)
   * - flat setup / hold over both levels (ps)
     - +63.8 / +9.1
     - +144.7 / +6.8
     - hold: the snoop inputs in shift mode at FF, as in release_5; their margin rose from 15 to
       20 ps after record_7 read 2.6 ps there
   * - static IR drop, top
     - 1.92%
     - 1.93%
     -
   * - wire length, top (um)
     - 536,238
     - 579,996
     - scan wires 94,051 to 124,367 um (chains ordered by gate group), clock nets 26,957 to
       40,377 um (the gated branches); other nets unchanged (415,230 and 415,252 um)
   * - sign-off mutants, drawn / control
     - 96.7% / 90%
     - 93.3% / 75%
     - a new draw over the changed RTL; of its seven survivors four now have a unit test, two are
       equivalent and one delays a legal ACT (*Tianguis-NDP verification plan*)

Registers of the gated units, behind a gate, and the internal power at their clock pins (``make
power-trace``; release 1.3 had no gate in these units):

.. list-table::
   :header-rows: 1

   * - unit
     - registers, release_5
     - clock pins, release_5 (mW)
     - registers, release_6
     - behind a gate, release_6
     - clock pins, release_6 (mW)
   * - ``u_bank_table``
     - 4,656
     - 4.441
     - 4,657
     - 4,048
     - 0.882
   * - ``u_psum``
     - 1,679
     - 1.509
     - 1,679
     - 1,423
     - 0.633
   * - ``u_issue``
     - 706
     - 0.674
     - 709
     - 479
     - 0.298
   * - ``u_regs``
     - 653
     - 0.626
     - 653
     - 640
     - 0.050
   * - ``u_opq``
     - 334
     - 0.311
     - 335
     - 312
     - 0.054
   * - ``u_snoop``
     - 330
     - 0.319
     - 333
     - 330
     - 0.020
   * - ``u_merge``
     - 281
     - 0.261
     - 281
     - 245
     - 0.100
   * - ``u_slot_pred``
     - 242
     - 0.231
     - 242
     - 104
     - 0.137

The eight new flip-flops hold gates open for one to three cycles after an event: three in
``issue``, three in ``snoop``, one in ``opq`` and one in the bank table.

The design target for the cells' power is met: 10.04 mW against 16.49 mW, 39.2% lower. The power
trace of release 1.3 had expected about 4.2 mW from the register groups alone, before the leaf
buffers under each gate; the tree's own power fell by another 0.8 mW. The hold-delay cells are 5.8%
of release 1.3's, against the target of half.

The wire lengths by kind come from a parse of both final DEFs (nets with ``USE CLOCK``, nets that
reach a scan input, and the rest).

Runs before the release
-----------------------

record_7, the first recording run on the integrated flow, passed sign-off at both levels and failed
one own check: ``top-hold`` found two delay cells on snoop inputs spare on sign-off's extraction
(``hold11331``, ``hold11349``), which the flow's extraction had kept by 0.05 and 0.2 ps under the
shift margin. Over all 356 cells sign-off's extraction left up to 1.6 ps more room at a cell's
binding corner than the flow's did (extraction_probe_1). The ECO stage now takes a cell out down to 2 ps under each
margin, and the shift margin on paths from input ports rose from 15 to 20 ps, since flat timing
read those paths 12.4 ps below the top alone (2.6 ps flat). On the next layout, with sign-off's
parasitics (``signoff run --only parasitics``, parasitics_probe_1), ``top-hold`` passed over 315 cells and flat shift
hold at FF read +6.8 ps; record_8 then recorded the figures.

The shift-mode gap between each lane's clock pins, measured again on this layout with sign-off's
extraction (``make shift-gap``), is 144.7, 116.0 and 101.3 ps at SS, TT and FF (141.2, 116.3 and
103.5 ps on release_5). The lane's SDC keeps the 136, 112 and 99 ps of route_20, and the lane's
shift-mode checks pass with either.

Not checked: the top's power at SS; each gated group's saving one by one.
