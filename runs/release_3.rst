Release run release_3
=====================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 31a7513, with
``build/`` linked to an empty folder. It synthesized and laid out both
levels, ran the read lane's whole sign-off and then the top's with the
release bars, then the project's own checks on the views that sign-off
read, and drew the layout pictures. It took 45 minutes (16:49 to 17:35),
with CI running beside it for the first 11. The top's views (``make
build/tianguis_ndp/tianguis_ndp_slow.lib``, 14 minutes) were built in the
same clone beside the top's sign-off run, once its layout was done, so
that ``make handoff`` found them and took 4 minutes. ``make -j3
handoff-libcheck`` followed in the same clone.

Sign-off refuses ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"). A first
attempt with both stopped there, so the top's new figures were recorded
first in record_3 (a clean checkout of e2e65be, SIGNOFF PASS, 29 passed)
and committed as 31a7513. The release run then compared its figures with
that record.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 4 passed, 0 failed

Both ``report.json`` files read ``"release": true``. The top's routed DEF,
netlist and views are byte for byte those of the development build
route_18, on which the Liberty views and the shift-mode ECO were worked
out. Some lines of the own checks::

    clocktree func slow: PASS core_clk insertion: 301.0 ps ... over 14947 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 28.9 ps ... (limit 80 ps)
    clocktree func slow: PASS rclk1 insertion: 135.8 ps ... over 1423 sinks (limit 150 ps)
    flat timing func slow: PASS setup: 148.6 ps, u_reduce.g_lane[1].u_fadd.s2_sum[27]$_DFF_P_/QN to u_reduce.g_lane[1].u_fadd.out_sum[4]$_DFF_P_/D
    flat timing shift fast: PASS hold: 14.1 ps, u_rdlane1/u_fifo.capture_data_q[117]$_DFF_P_/QN to u_rdlane1/u_fifo.capture_data_q[120]$_DFF_P_/SI
    slvt all levels: PASS 2.1% SLVT (1745 of 83239 cells, limit 35%)
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3495
    unit: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release_2
     - release_3
   * - setup slack, top (func SS)
     - +115.3 ps
     - +148.7 ps
   * - hold slack, top (FF)
     - +11.0 ps
     - +15.2 ps
   * - setup / hold slack, read lane
     - +360 / +12.0 ps
     - +360 / +12.0 ps (same layout)
   * - flat timing, worst hold
     - +5.8 ps (shift FF, ``snp_cmd[34]``)
     - +14.1 ps (FF, both modes)
   * - core_clk insertion / skew, SS
     - 309.9 / 26.5 ps
     - 301.0 / 28.9 ps
   * - rclk insertion / skew, SS
     - 137.2 / 6.3 ps
     - 135.8 / 6.3 ps
   * - lane input hold slack, SS / FF
     - +88.4 / +64.8 ps
     - +88.4 / +64.9 ps
   * - static IR drop, top (estimate)
     - 1.94%
     - 1.94%
   * - power, top (estimate)
     - 78.2 mW
     - 78.1 mW
   * - cell area, top
     - 10,627 um2
     - 10,684 um2
   * - lines / branches covered, top
     - 98.0% / 96.1%
     - 98.0% / 96.1%
   * - mutants caught, top, drawn / control
     - 96.7% / 90%
     - 96.7% / 90%
   * - Liberty check, worst arc the chip's wrong way
     - top +50.8 ps, lane +28.3 ps (SS)
     - top +0.3 ps, lane +7.5 ps (SS)

Not judged or weak in this run:

- The read lane's Liberty fails the Liberty check on 29 of its 552 earliest
  outputs at SS, up to 7.5 ps (*Liberty views timed again by the sign-off
  timer*). It stands in the pending list.
- ``sweep_refresh`` is not in the sign-off list and fails on the RTL of
  this release; it stands in the pending list.
- The top's IR drop, 1.94% against the 2% limit, rests on the SRAMs'
  typical-only power and is an estimate, as are the paths into and out of
  the SRAMs.
- The mutant check left the three survivors of release_2 at the top and
  its one survivor in the read lane.
