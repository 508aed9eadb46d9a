First placement of both levels
==============================

Both levels ran from synthesis through detailed placement with ``make place``, the read lane first,
then the top on the lane's placed LEF and Liberty. Each stage writes its own checkpoint:
floorplan, macros and pins, power grid, scan swap, global placement, scan stitching and detailed
placement. Timing is at the slow corner in functional mode, with scan flip-flops, the RTL's clock
gates, 5% derates and 35 ps of setup uncertainty, on placement estimates and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - start utilization
     - placed utilization
     - worst setup slack
     - worst hold slack
     - scan flip-flops
     - SLVT cells
   * - ``ndp_rdlane``
     - 62.64 x 32.40
     - 51.2%
     - 61%
     - +354 ps
     - -0.04 ps
     - 1,899 in 2 chains
     - 1 of 5,370
   * - ``tianguis_ndp``
     - 223.78 x 139.86
     - 51.4%
     - 56%
     - +109 ps
     - +9 ps
     - 13,506 in 4 chains
     - 918 of 60,392

The die of the top is 1.600:1. The read lane is 2:1, so that its 161 PHY pins fit its south edge
and both lanes fit the top's south edge with a 12 um gap for the clock and test pins.

``signoff run --early`` on each placed DEF gave SIGNOFF PARTIAL with nothing failing::

    ndp_rdlane:   PASS lock, placement, constrained, exceptions, sdc (21 of 21 items)
    tianguis_ndp: PASS lock, placement, constrained, exceptions, sdc (23 of 23 items)

The top's run used the lane's placed views (``[[macro]] ndp_rdlane``).

Worst paths
-----------

Every path meets at placement. The tightest at the top, one per unit, with the number of cell
stages on the path:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - stages
     - slack
   * - ``ndp_opq`` to ``ndp_issue``
     - ``u_opq.entry_q[103]``
     - ``u_issue.claim_q[1]``
     - 23
     - +109 ps
   * - ``ndp_fadd``
     - ``u_reduce.g_lane[3].u_fadd.s1_subtract``
     - ``u_reduce.g_lane[3].u_fadd.s2_zeros[4]``
     - 36
     - +122 ps
   * - ``ndp_slot_pred``
     - ``u_slot_pred.to_window_q[16]``
     - ``u_slot_pred.guard_room[16]``
     - 19
     - +128 ps
   * - ``ndp_bank_table``
     - ``u_bank_table.word_late_q``
     - ``u_bank_table.rank_act_timer_q[5]``
     - 22
     - +135 ps
   * - ``ndp_regs``
     - ``u_regs.command_addr_q[13]``
     - ``u_regs.protocol_errors_q[2]``
     - 30
     - +137 ps

The adder's second stage is a chain of full adders ending in the leading-zero count of the sum,
and is the longest in logic. Clock skew and routed wires will take a share of these margins, so
these five are the first to watch after the clock tree. In the read lane the worst path has 354 ps
to spare. Its one hold miss (0.04 ps) is ``scan_in[1]`` straight into the first flip-flop of the
core_clk chain, at a hold delay of 0; hold is repaired after the clock tree.

Fixes made on the way
---------------------

- The database's own master swap refused every scan flip-flop (``ODB-0045 Failed(termSize)``),
  since SDFH has two more pins than DFFHQN. The scan swap now makes each flip-flop anew under its
  name, with its nets and placement group.
- The first early run of the top failed the tap rule::

      fail taps: 5 cells lie over 30 um from a tap: rebuffer744 at (107.568, 2.16),
      u_core_mux.u_select_ao at (106.758, 2.16) ...

  The clock multiplexers were fixed in the first row before the taps, and the tap step then cut
  that row between the lanes. They are now placed after the taps, in free sites of the whole row.
- Scan ports had false paths in functional mode, which left them without delays
  (``2 inputs have no set_input_delay``). They now have delays in both modes, on the clock of
  their chain, and no exception.
- Chain order keeps each synchronizer's second stage right after its first, so that no chain
  ends on a first stage and a first stage feeds nothing outside its synchronizer. Pairs are found
  by the RTL name alone, since synthesis appends the register's kind, which can differ between
  the two stages (``meta_q$_SDFF_PP0_`` beside ``sync_q$_DFF_P_``). A check of the placed
  databases found all seven pairs of the lane and both of the top in order.

Not checked
-----------

- No clock tree, routing, hold repair or extraction yet: slacks rest on ideal clocks and
  placement estimates, and the lane's views for the top carry no tree latency.
- Shift mode was only read by the early runs; its setup and hold are not judged yet. The functional
  paths between a lane's two trees are bounded in shift mode like the crossing, since no chain
  joins them.
- Power and static IR drop, DRC and LVS were not run.
- Synthesis used ``NUM_LANES=4`` while the RTL's default is still 8 (see the lane choices record).
