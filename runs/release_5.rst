Release run release_5
=====================

``make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=0-7`` in a fresh clone of 6500804 beside the
development checkout, with ``build/`` linked to an empty folder. It built both levels from the RTL
as it stands, ran the read lane's whole sign-off and then the top's with the release bars, then the
project's own checks, and drew the layout pictures. It took 50 minutes (00:40 to 01:31). ``make
handoff`` followed in the same clone (13 minutes, the top's views included). Its manifest names
commit 6500804 and reads ``tree clean``.

The Liberty check of that commit took a lane pin as a clock pin only if it drove one load inside
the lane; the lane's ``rclk`` pin now drives two root buffers, so on the development build every
PHY input failed with ``no lane entry on the path``. The check was mended (b66dd8a), and ``make -j3
handoff-libcheck`` ran with it on the release package in the same clone (13 minutes)::

    libcheck tianguis_ndp slow: PASS 2804 arcs compared, 0 optimistic by more than 2.0 ps, worst optimism +0.3 ps at res_data[167] min rise, ...
    libcheck tianguis_ndp typical: PASS ... worst optimism +0.2 ps ...
    libcheck tianguis_ndp fast: PASS ... worst optimism +0.1 ps ...
    libcheck ndp_rdlane slow: FAIL 2360 arcs compared, 46 optimistic by more than 2.0 ps, worst optimism +6.9 ps at u_rdlane1/lw_data[67] min rise, ...
    libcheck ndp_rdlane typical: FAIL ... 30 optimistic ..., worst optimism +4.2 ps ...
    libcheck ndp_rdlane fast: FAIL ... 12 optimistic ..., worst optimism +2.9 ps ...

The read lane's figure stays in ``signoff/pending`` (29 arcs and +7.5 ps in release_4).

A first start of this run, in a clone outside the folder that holds the locked files, was stopped
after the read lane's sign-off, which had marked its lock check not applicable; the run above
checked the lock at both levels.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 4 passed, 0 failed

Both ``report.json`` files read ``"release": true``; the record check compared the figures with
``runs/signoff.csv`` as record_6 wrote it, and every figure of both reports equals record_6's. The
release layout is record_6's: both levels' final DEFs have the same SHA-256 as the development
build's.

Some lines of the own checks::

    clocktree func slow: PASS core_clk insertion: 297.5 ps ... over 14947 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 32.0 ps ... (limit 80 ps)
    clocktree func slow: PASS rclk1 insertion: 141.6 ps at u_rdlane1/u_fifo.g_entry[1].word_q[128]$_DFF_P_/CLK over 1423 sinks (limit 150 ps)
    clocktree func slow: PASS rclk1 skew: 12.8 ps ... (limit 30 ps)
    flat timing func slow: PASS setup: 63.8 ps, u_psum.add_element[20]$_DFFE_PP_/QN to u_reduce.g_lane[1].u_fadd.s1_small[0]$_DFF_P_/D
    flat timing shift fast: PASS hold: 9.1 ps, snp_cmd[31] to u_snoop.word_q[31]$_DFF_P_/D
    phy budget func fast: PASS 2 lanes at least 10 ps above the lane's 82 ps
    phy hold func: hold-delay cells: 157 on the PHY inputs, 0 on capture-to-storage paths, 3 elsewhere
    phy hold func: PASS no PHY input keeps a hold cell that the 12 ps margin does not need, at SS and FF
    gate enables: PASS the enables of 8 clock gates meet setup and hold at SS and FF in functional mode
    slvt all levels: PASS 2.3% SLVT (1814 of 80379 cells, limit 35%)
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3495

Power and area, release 1.2 and release 1.3
-------------------------------------------

``make lane-power POWER_RELEASES=release_4=FOLDER`` on release_4's build and on this one. Each
release's power is sign-off's, at TT, from the workload run on that release's own final netlist
with its own activity; the SS figure is the same activity timed again at SS. The top's figures
count both lanes, each at the power of its own sign-off run, and the SRAMs at the 17.5 mW that the
specification gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, release_4
     - lane, release_5
     - top with both lanes, release_4
     - top with both lanes, release_5
   * - cells, fill and taps aside
     - 6,012
     - 4,395
     - 83,244
     - 80,379
   * - cell area (um2)
     - 1,154.65
     - 955.72
     - 12,994.05
     - 12,615.51
   * - rclk tree buffers / gates, each lane
     - 24 / 0
     - 41 / 8
     - 48 / 0
     - 82 / 16
   * - hold-delay cells on the PHY inputs
     - 356
     - 157
     - 712
     - 329 (15 of them the top's port buffers)
   * - on capture-to-storage paths / elsewhere
     - 0 / 2
     - 0 / 3
     - 0 / 5,272
     - 0 / 5,402
   * - leakage, TT / SS (mW)
     - 0.0023 / 0.0203
     - 0.0048 / 0.0372
     - 1.2131 / -
     - 1.2177 / -
   * - power, sign-off at TT (mW)
     - 3.053
     - 1.646
     - 78.05
     - 75.18
   * - power at SS, same activity (mW)
     - 2.438
     - 1.348
     - -
     - -
   * - storage clock-pin toggles per rclk toggle
     - 1.000
     - 0.021
     - -
     - -

The lane's power falls by 46%, and its cell area by 17%: the 1,248 AO22 cells in front of the
storage flip-flops went, and with them the storage clock pins' toggles on every ``rclk`` edge.
Leakage doubles in the lane (0.0025 mW more at TT), from the SLVT clock gates and leaves of the new
tree; it is 0.3% of the lane's power. The top's own figures barely move: its table gives 71.89 mW
against 71.95 mW.

Figures of the top, release_4 against release_5
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_4
     - release_5
     - cause
   * - setup slack, func SS
     - +148.7 ps
     - +69.3 ps
     - new layout (below)
   * - hold slack, worst
     - +15.2 ps (FF)
     - +16.4 ps (shift FF)
     -
   * - flat setup / hold
     - +148.6 / +14.1 ps
     - +63.8 / +9.1 ps
     - new layout: the worst hold is a snoop input in shift mode at FF, then a scan hop between
       two storage entries at FF (+11.3 ps); release_4's was a capture-register scan hop
   * - core_clk insertion / skew, SS
     - 301.0 / 28.8 ps
     - 297.5 / 32.0 ps
     - the tree builder's new tree
   * - rclk insertion / skew, SS
     - 135.8 / 6.3 ps
     - 141.6 / 12.8 ps
     - the storage gates (``runs/lane_tree.rst``)
   * - IR drop, top / lane
     - 1.94% / 0.46%
     - 1.92% / 0.35%
     -
   * - wire length, top
     - 535,822 um
     - 536,238 um
     -
   * - router violations
     - 0
     - 0
     -

The top was laid out anew, from the RTL with release 1.2's PREpb change and with the new lane's
views. Release 1.1's layout, which release 1.2 kept, took most of its setup slack from the sizing
pass of the global-route stage: it started at +22.3 ps, 2.3 ps above the repair's 20 ps margin,
and resized 1,452 cells (935 of them to another threshold voltage) for +128.3 ps. On this layout
the stage starts at +42.5 ps, finds no violation, tries one sizing step, ends worse and takes it
back (``RSZ-9930``), so the top keeps its placement's slack. The worst path runs from
``u_psum.add_element`` to ``u_reduce``'s adder against 44 ps of clock skew. The slack stays above
the repair's margin; no setting was changed to win it back.

The first recording run (record_5) failed the top's electrical check: the hold repair of the
global-route stage had put an HB1 delay cell on the write address of two psum macros, 382.7 ps of
slew against 320 ps. The ECO stage now runs electrical repair after its hold repair, which resized
that cell (route_21, c478be4).

The lane's shift-mode constraints take the gap between its two clock pins from top run route_20
on the flow's extraction (136.0, 111.8 and 99.2 ps at SS, TT and FF, the mean of both lanes). On
sign-off's extraction of this layout ``make shift-gap`` gives 141.2, 116.3 and 103.5 ps (lane 0
128.5, lane 1 153.9 at SS), about 5 ps more; the two lanes differ by 25 ps, since scan_clk reaches
lane 0's multiplexer over a longer wire. The lane's shift-mode checks pass with either.

Not checked: the top's power at SS; the lanes' power at the top counts each copy at ``u_rdlane0``'s
activity, as sign-off does.
