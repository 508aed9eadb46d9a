Release run release_4
=====================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 3b8aaee, with
``build/`` linked to an empty folder. It rebuilt release 1.1's layout of
both levels from the release RTL (``rtl/`` with ``eco/prepb_seq.patch``
taken back), made the functional ECO on the routed top, ran the read
lane's whole sign-off and then the top's with the release bars, then the
project's own checks, and drew the layout pictures. It took 34 minutes
(19:55 to 20:29). The top's views were built in the same clone beside the
sign-off runs once the layout was done (``make
build/tianguis_ndp/tianguis_ndp_slow.lib``), then ``make handoff`` and
``make -j3 handoff-libcheck`` followed there.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 31 passed; not applicable: antenna, rebuilt, faults
    own checks: 4 passed, 0 failed

Both ``report.json`` files read ``"release": true``; the record check
compared the figures with ``runs/signoff.csv`` as record_4 wrote it. The
top's frozen check, new in this release, compares the layout with the
release database that the same run rebuilt: ports, pin shapes and order,
outline, placement and clock tree unchanged; 5 cells added, none removed,
resized or moved; 13 nets routed again.

The rebuilt release layout is release 1.1's: the top's
``release_final.def`` equals release_3's final DEF line for line, and the
read lane's final DEF is the same file as release_3's. The top's databases
from stage 14 on are byte for byte those of the development build on which
the ECO was worked out (function_eco_1, record_4).

``make handoff`` took 3 minutes; its manifest names commit 3b8aaee and
reads ``tree 1 tracked files changed since the commit`` (the top's layout
picture, committed afterwards), and its package checks pass. ``make -j3
handoff-libcheck`` took 17 minutes and gave release_3's figures::

    libcheck tianguis_ndp slow: PASS 2804 arcs compared, 0 optimistic by more than 2.0 ps, worst optimism +0.3 ps at res_data[53] min rise, ...
    libcheck tianguis_ndp typical: PASS ... worst optimism +0.2 ps ...
    libcheck tianguis_ndp fast: PASS ... worst optimism +0.1 ps ...
    libcheck ndp_rdlane slow: FAIL 2360 arcs compared, 29 optimistic by more than 2.0 ps, worst optimism +7.5 ps at u_rdlane1/lw_data[74] min rise, ...
    libcheck ndp_rdlane typical: FAIL ... 22 optimistic ..., worst optimism +4.6 ps ...
    libcheck ndp_rdlane fast: FAIL ... 11 optimistic ..., worst optimism +3.2 ps ...

Some lines of the own checks::

    clocktree func slow: PASS core_clk insertion: 301.0 ps ... over 14947 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 28.8 ps ... (limit 80 ps)
    clocktree func slow: PASS rclk1 insertion: 135.8 ps ... over 1423 sinks (limit 150 ps)
    flat timing func slow: PASS setup: 148.6 ps, u_reduce.g_lane[1].u_fadd.s2_sum[27]$_DFF_P_/QN to u_reduce.g_lane[1].u_fadd.out_sum[4]$_DFF_P_/D
    flat timing shift fast: PASS hold: 14.1 ps, u_rdlane1/u_fifo.capture_data_q[117]$_DFF_P_/QN to u_rdlane1/u_fifo.capture_data_q[120]$_DFF_P_/SI
    slvt all levels: PASS 2.1% SLVT (1745 of 83244 cells, limit 35%)
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3495
    unit: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release_3
     - release_4
   * - setup / hold slack, top (func SS / FF)
     - +148.7 / +15.2 ps
     - +148.7 / +15.2 ps
   * - setup / hold slack, read lane
     - +360 / +12.0 ps
     - +360 / +12.0 ps (same layout)
   * - flat timing, worst setup / hold
     - +148.6 / +14.1 ps
     - +148.6 / +14.1 ps
   * - core_clk insertion / skew, SS
     - 301.0 / 28.9 ps
     - 301.0 / 28.8 ps
   * - rclk insertion / skew, SS
     - 135.8 / 6.3 ps
     - 135.8 / 6.3 ps
   * - lane input hold slack, SS / FF
     - +88.4 / +64.9 ps
     - +88.4 / +64.9 ps
   * - static IR drop, top (estimate)
     - 1.94%
     - 1.94%
   * - power, top (estimate)
     - 78.1 mW
     - 78.1 mW
   * - cell area, top
     - 10,684.2 um2
     - 10,684.7 um2
   * - placed cells, top
     - 71,215
     - 71,220
   * - wire length, top
     - 535,672 um
     - 535,822 um
   * - cells by sign-off's count, top / both levels
     - 59,658 / 69,505
     - 59,816 / 69,640 (a new synthesis of the changed RTL)
   * - lines / branches covered, top
     - 98.0% / 96.1% (1,721 of 1,757, 548 of 570)
     - 98.0% / 96.2% (1,723 of 1,759, 550 of 572)
   * - mutants caught, top, drawn / control
     - 96.7% / 90%
     - 96.7% / 90%

The figures come from each level's ``report.json`` and the own checks'
logs of the two runs. Every other figure that differs between the two
reports moves with the 5 cells and the 13 rerouted nets: clock arrivals,
port skews and the setup slack at TT and FF by under 0.1 ps, wire
capacitance by 0.03 pF, power by 0.2 uW, vias by 111, and the kit deck's
stock markers by 5, one for each new cell.

Attempts before this run:

- On acff0db, a first run was stopped after four minutes to take in the
  shared procedures of the flow and the checks. The stop missed its
  sign-off processes, which went on in the background; that run's top
  sign-off then failed its size, equiv, gate-simulation and record checks
  for a missing ``build/tianguis_ndp/eco/synth.v``: ``make signoff`` had no
  rule that built it (mutants and drc failed as well, on files removed
  under the stray run). Fixed in 3b8aaee.
- On b07158d, the read lane passed (28 passed), and the top's run stopped
  with SIGNOFF ERROR, since the stray run had written into the same
  sign-off folder. The clone was removed and this run started afresh.

Not judged or weak in this run:

- The read lane's Liberty fails the Liberty check on 29 of its 552 earliest
  outputs at SS, up to 7.5 ps (*Liberty views timed again by the sign-off
  timer*); it stands in the pending list. Changing the lane's views would
  change what the top's flow reads and lay the top out anew, which the
  functional ECO on the release database rules out in this release.
- The top's IR drop, 1.94% against the 2% limit, rests on the SRAMs'
  typical-only power and is an estimate, as are the paths into and out of
  the SRAMs.
- The mutant check left the three survivors of release_3 at the top and
  its one survivor in the read lane.
- ``sweep_refresh`` and the chains are not in the sign-off list, which is
  full at 12 runs; they run in CI.
