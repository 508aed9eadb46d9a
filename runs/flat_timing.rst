Flat timing with each level's constraints
=========================================

The flat check times the top's and both read lanes' routed netlists of route_11 together, each
lane's extraction read under its instance (``read_spef -path``). Inputs were the route_11 netlists
of both levels, the top's SS and FF extraction from the route_11 sign-off slack run and the lane's
from its own sign-off run, passed as ``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``,
``FLAT_TOP_SPEF`` and ``FLAT_LANE_SPEF``. Every figure below is from route_11.

Cause
-----

The first version of the check read the top's SDC only. That SDC names no pin inside a lane, so the
lane's own exceptions were missing on both instances, and the rclk-to-core_clk crossing of the Gray
pointers was timed as a synchronous hold path::

    flat timing func slow: FAIL hold: -93.3 ps, u_rdlane0/u_fifo.write_gray_q[2]$_DFFE_PP_/QN
        to u_rdlane0/u_fifo.u_write_ptr_sync.meta_q[2]$_DFF_P_/D

Fix
---

``scripts/flat_load.tcl`` now links the lane alone first, reads ``constraints/ndp_rdlane.sdc`` in
the same mode and corner, and has the timer write it back with ``write_sdc``. Every exception of
that output is then placed on each lane instance:

- A lane clock stands for the clock pins (as a start) or the data pins (as an end) of the
  registers that it clocks in the lane alone, and for the lane ports timed against it. This maps
  rclk, core_clk, scan_clk and scan_clk_core alike, although the flat design has rclk0, rclk1 and
  core_clk in functional mode and a single scan_clk in shift mode.
- A lane port becomes a ``-through`` point on the instance pin of that name. An exception with
  both kinds of start or end is written once for each pairing.
- A derate without objects goes on the lane's cells and nets.
- Clocks, port delays, loads and driving cells describe the lane's surroundings and are left to
  the flat design. The lane's case values on its own ports are compared with what the top holds
  there.
- Any other command (clock groups, disabled arcs, generated clocks) fails the load.

The current lane SDC gives four exceptions in each mode (the crossing bound and its hold cut, the
reset bound and its hold cut), which become 10 flat exceptions on each lane. The placed lines are
kept beside each log as ``flat_timing/MODE-CORNER_lane.sdc``.

A new item compares each instance with the lane alone: the register inputs whose setup or hold is
timed must be the same. In both modes, on both lanes::

    flat timing func slow: PASS lane constraints: 4 exceptions and 2 derates from
        constraints/ndp_rdlane.sdc on each of u_rdlane0, u_rdlane1, 20 flat exceptions; 926 boundary
        lines (clocks, port delays, loads) left to the flat design
    flat timing func slow: PASS lane checks u_rdlane0: 5697 register inputs as in the lane alone,
        3798 timed for setup, 3791 for hold

The seven inputs timed for setup only are the first stages of the write-pointer synchronizer (four
bits) and of the three reset synchronizers.

The check now judges setup and hold in every path group. Each clock of the mode must have its own
group (core_clk, rclk0 and rclk1 in functional mode, scan_clk in shift mode), and the timer's own
groups are judged wherever they hold paths. The path delay group holds the bounded crossings. The
asynchronous and gated clock groups hold no path in this design, which the log notes.

Timer
-----

Flat slack and the hold report now run in the layout tool (``FLAT_TIMER`` in
``scripts/checks.mk``). In shift mode the standalone timer gave no clock arrival behind any clock
gate whose test enable is held at 1, so the scan paths launched there were not timed at all. These
are the register inputs with a hold check in shift mode at SS:

================================  ================  ===========
top register inputs               standalone timer  layout tool
================================  ================  ===========
SI timed for hold, of 13942       8584              13942
D timed for hold, of 13942        8827              13888
SRAM inputs timed, of 1226        394               714
================================  ================  ===========

Both timers agree on the lanes. The four flat runs take 17 s in the layout tool against 3 min 13 s
in the standalone timer.

Before and after
----------------

Slack in ps. The first check's figures are from "First flat timing of both levels" for functional
mode and from that check's own logs for shift mode. The last column is the top's last whole
sign-off run, which times the lanes by their Liberty views.

===========  ==================  ===================  ==================
run          first check         this check           sign-off, top
===========  ==================  ===================  ==================
func, SS     setup pass, -93.3   159.1, 34.6          164.2, 34.5
func, FF     setup pass, -84.6   387.3, 10.8          398.6, 10.8
shift, SS    -83.3 (hold)        888.2, 24.8          913.9, 34.5
shift, FF    -86.3 (hold)        1078.5, 1.4          1101.5, 7.6
===========  ==================  ===================  ==================

Each entry gives setup, then hold. All four runs pass::

    flat timing func slow: PASS 13 items
    flat timing func fast: PASS 13 items
    flat timing shift slow: PASS 9 items
    flat timing shift fast: PASS 9 items

The clock-tree and lane-table checks pass on the same inputs with the figures of "First flat
timing of both levels". At SS core_clk has 300.9 ps of insertion and 23.0 ps of skew over 14911
sinks, 17 of them SRAM clock pins, and rclk0 has 134.9 ps and 6.3 ps. The per-lane clock table of
route_11 is unchanged.

``make flat-timing-bad`` fails on each of its three inputs:

- hold broken by the top's skew (``FAIL hold: -816.4 ps, rd0_data to u_rdlane0/capture_q/D``),
- a lane SDC that leaves ``phy_data`` untimed where the top times it (``FAIL lane checks
  u_rdlane0: 1 of 3 register inputs timed otherwise than in the lane alone``),
- a lane SDC with clock groups (``no flat equivalent for the lane's set_clock_groups``).

``make hold-report-bad``, ``clocktree-bad`` and ``lanetable-bad`` fail on theirs as well.

Open points
-----------

- Flat port budgets count from a different register than sign-off. The top's SDC takes its input
  and output delays from the mean clock arrival, and in the flat design the lanes' 3798 registers
  count towards that mean, where sign-off leaves them out as macro pins. In shift mode at FF the
  reference moves to ``u_rdlane1/u_dec[2].received_q[7]`` at 185.2 ps from 191.7 ps in sign-off,
  so port hold reads about 6 ps lower than sign-off (1.4 against 7.6 ps on ``snp_cmd[18]``).
  Sign-off's figure stays the binding one. "Hold paths of route_11", section Against sign-off, has
  the details.
- The layout tool reads setup lower than sign-off's timer and the standalone one: 159.1 against
  164.2 ps at SS and 387.3 against 398.6 ps at FF. On ``out_sum[30]`` at SS the difference is one
  OA332x1 arc (72.8 against 67.0 ps) and the input driver on ``core_clk``. Hold in functional
  mode agrees within 0.1 ps.
- The clock-tree and lane-table checks still run in the standalone timer. Their shared sink search
  asks for the clock role of hierarchical pins, which the layout tool refuses. In functional mode
  this costs nothing. In shift mode the clock-tree items (propagated, tree built) do not see the
  tree behind test-enabled clock gates, and insertion and skew are measured in functional mode
  only.
- The SDC sets no clock-path slew limit, so the clock-tree check does not judge clock slew.
- The lane comparison covers register inputs. Paths that leave a lane at ``lw_*`` or
  ``scan_out`` are judged only as the top's paths.
