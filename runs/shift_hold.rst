Shift-mode hold at the snoop inputs
===================================

The top laid out again on the retimed lane views (route_16) passed the
top's sign-off slack check, with its thinnest hold in shift mode at FF,
+6.9 ps at ``snp_cmd[7]``. Flat timing of both levels read the same inputs
below zero::

    flat timing shift fast: FAIL hold: -3.3 ps, snp_cmd[7] to u_snoop.word_q[7]$_DFF_P_/D
    u_snoop.word_q[5]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)  241.14  238.70   -2.44 (VIOLATED)

The flow repaired hold in the functional mode only. In shift mode the
port budgets count from the mean arrival of ``scan_clk``, which flat
timing takes over the lanes' registers too, and ``scan_clk`` reaches the
lanes' rclk registers early, so the reference comes about 10 ps sooner
than at the top alone. The ECO stage now runs a second session in shift
mode on its own result and repairs hold there to 15 ps
(``shift_hold_margin``). It rerouted 4,178 nets without a router
violation, and the read lane's ECO is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - route_16
     - route_17
     - release_3
   * - flat hold, shift FF
     - -3.3 ps
     - +8.1 ps
     - +14.1 ps
   * - sign-off hold, top (FF)
     - +6.9 ps
     - +16.5 ps
     - +15.2 ps
   * - sign-off setup, top (func SS)
     - +144.2 ps
     - +144.4 ps
     - +148.7 ps

route_17 and release_3 differ because the lane's views changed between
them (the sweep of the input slews, a09522c), which the top's flow reads.
Shift-mode hold has no check of its own at TT; sign-off reads it at SS,
TT and FF.
