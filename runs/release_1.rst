Release run release_1
=====================

``make -j2 signoff SIGNOFF_FLAGS=--record CPUS=0-7`` in a fresh clone of
e731d84, with ``build/`` linked to an empty folder. It synthesized and laid
out both levels, ran the read lane's whole sign-off and then the top's, and
then the project's own checks on the views that sign-off read. It took 35
minutes. ``make handoff`` followed in the same clone.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tianguis_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 4 passed, 0 failed

The own checks were ``checks`` (four-state check on the RTL, floorplan and
scan targets of both levels, SLVT share, clock trees, per-lane table, scan
shift through all eight chains, flat timing and hold report in both modes
at SS and FF), the four-state check on both routed netlists, every check's
bad input, and the 14 unit benches. Some of their lines::

    floorplan tianguis_ndp: PASS 59 items
    slvt all levels: PASS 2.1% SLVT (1753 of 82422 cells, limit 35%)
    clocktree func slow: PASS core_clk insertion: 309.9 ps ... over 14947 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 26.5 ps ... (limit 80 ps)
    clocktree func slow: PASS rclk1 insertion: 137.2 ps ... over 1423 sinks (limit 150 ps)
    flat timing func slow: PASS setup: 114.2 ps, u_psum.add_element[33]$_DFFE_PP_/QN to u_reduce.g_lane[2].u_fadd.s1_small[2]$_DFF_P_/D
    flat timing shift fast: PASS hold: 5.8 ps, snp_cmd[34] to u_snoop.word_q[34]$_DFF_P_/D
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3495
    xcheck: PASS 0 unknown control samples of 1368 (cmd_claim, res_valid, reg_ack; ...)
    unit: 14 passed, 0 failed

A first attempt at c2cf6db stopped in the top's detailed routing with 6
violations on M4 at the pins of two psum macros, whose columns had moved
by 10 um against the supply straps. e731d84 moves them by 10.8 um, two M6
strap pitches, and the run above routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_7 (route_11)
     - release_1
   * - verdict, top / read lane
     - FAIL (bench) / PASS (signoff_6)
     - PASS / PASS
   * - setup slack, top (func SS)
     - +164 ps
     - +115 ps
   * - hold slack, top (func FF)
     - +7.6 ps
     - +11.0 ps
   * - setup / hold slack, read lane
     - +360 / +12.0 ps
     - +360 / +12.0 ps
   * - flat timing, worst hold
     - -93.3 ps (lanes' exceptions missing)
     - +5.8 ps (shift FF)
   * - core_clk insertion / skew, SS
     - 300.9 / 23.0 ps
     - 309.9 / 26.5 ps
   * - rclk insertion / skew, SS
     - 135.3 / 6.3 ps
     - 137.2 / 6.3 ps
   * - static IR drop, top (estimate)
     - 1.72%
     - 1.94%
   * - power, top (estimate)
     - 78.0 mW
     - 78.2 mW
   * - lines / branches covered, top
     - not judged
     - 98.0% / 96.1%
   * - mutants caught, top, drawn / control
     - not judged
     - 96.7% / 90%
   * - mutants caught, read lane, drawn / control
     - passed in signoff_6, figures not recorded
     - 90% / 90%
   * - cells over both levels (sign-off's count)
     - 69,385
     - 69,505

Not judged or weak in this run:

- The top's IR drop, 1.94% against the 2% limit, rests on the SRAMs'
  typical-only power and is an estimate, as are the paths into and out of
  the SRAMs.
- Global routing left 107 gcell edges one track over, which detailed
  routing resolved.
- The flat hold of shift mode at FF is +5.8 ps on ``snp_cmd[34]``, where
  sign-off reads +11.0 ps. Flat timing takes the port budgets against a
  reference that includes the lanes' registers (*Flat timing with each
  level's constraints*).
- The mutant check left three survivors at the top (one legal change of the
  schedule, two without effect at the ports) and five in the read lane,
  four of them in the reset synchronizers' test-mode bypass, which the
  bench never enters (*Tianguis-NDP verification*).
