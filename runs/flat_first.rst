First flat timing of both levels
================================

The top's and both lanes' routed netlists were timed together on route_11, each with the
extraction of its own sign-off run (``make flat-parasitics clocktree lanetable flat-timing``).

Clock trees and lanes
---------------------

The clock-tree check passes at both corners::

    clocktree func slow: PASS core_clk insertion: 300.9 ps ... over 14911 sinks, 17 of them macro pins
    clocktree func slow: PASS core_clk skew: 23.0 ps
    clocktree func slow: PASS rclk0 insertion: 134.9 ps ... over 1423 sinks
    clocktree func slow: PASS rclk0 skew: 6.3 ps
    clocktree func fast: PASS core_clk insertion: 197.7 ps, skew 15.7 ps

The per-lane table (``runs/lane_table.rst``) shows both lanes within budget at SS and FF.

Flat slack
----------

Setup passes in functional mode at both corners. Hold fails on the lanes' Gray pointers::

    flat timing func slow: FAIL hold: -93.3 ps, u_rdlane0/u_fifo.write_gray_q[2]$_DFFE_PP_/QN
        to u_rdlane0/u_fifo.u_write_ptr_sync.meta_q[2]$_DFF_P_/D
    flat timing func fast: FAIL hold: -84.6 ps, same path

This path crosses from rclk0 to core_clk inside the lane. The lane's own SDC bounds it with a
maximum delay and cuts its hold, but the flat run reads only the top's SDC, which names no pin
inside a lane, so the crossing is timed as a synchronous hold path. The miss belongs to the check,
not the layout: the flat run must also apply the lanes' crossing exceptions on their instances.
That is not done yet, so flat timing stays open. The first version of the check also took the
first path group's worst path rather than the worst overall; it now sorts by slack. The shift-mode
runs had not finished when this was written.
