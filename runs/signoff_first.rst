First sign-off runs of the routed levels
========================================

The read lane was signed off whole four times on its routed layout (route_3, route_4 twice and
route_9), and the top once, on route_7 with the lane of route_4, then in part on route_8. Each
later run carried the fixes of the one before. The lane's run on route_9 gave SIGNOFF PASS and is
the one recorded in ``runs/signoff.csv`` (setup +0.360 ns, hold +0.012 ns, 3.05 mW).

Read lane
---------

.. list-table::
   :header-rows: 1

   * - check
     - first run (route_3)
     - third run (route_4)
   * - structure
     - fail: ``phy_data[39]``, ``[79]``, ``[119]``, ``[159]`` unread
     - pass
   * - crossings
     - fail: ``u_rclk_rst_sync.sync_q*`` matches no crossing
     - pass
   * - electrical
     - fail: ``rrst_n``, ``rst_n``, ``scan_out[0]``, ``scan_out[1]`` without a buffer
     - pass
   * - sdc
     - fail: ``scan_in[0]: [-0.09255, 0.3075] ns against the mean clock arrival``
     - pass
   * - slack
     - fail: ``output_hold/shift/FF: -0.067289 ns``, ``hold/shift/FF: -0.09675 ns``
     - pass, setup +0.359 ns, hold +0.011 ns
   * - drc, lvs
     - pass
     - pass
   * - bench
     - fail (RTL of that moment)
     - pass
   * - gatesim
     - fail
     - fail: ``ndp_psum.sv:357: ... psum macro 7: result read and row read in one cycle`` from
       a random start and from all ones
   * - mutants
     - fail
     - fail: 73.3% caught, 22 of 30

On route_9, with the design team's later RTL and benches, gatesim and mutants passed as well.

The unread inputs are the spare bit of each 40-bit beat, which the decoders ignore; they are now
listed under ``[[allow]]``. The crossing entry named the rclk side's reset synchronizer, which
drives no crossing in the RTL, and now names the Gray pointer alone. The port buffers, the scan
port budgets and the shift constraints are described in the routing record. The gatesim and
mutant misses lie in the top's RTL and the benches, which the lane is simulated in, not in the
lane's layout.

Top
---

The top's run passed 22 checks, drc and lvs among them, and failed eight::

    fail reset/rst_n: rrst0_n reaches u_rdlane0.rrst_n, which is no flip-flop, ... and 4912 more
    fail output_setup/shift/SS: -1.2798 ns (at least 0), rst_n to res_data[30]
    fail hold/shift/SS: -0.028297 ns (at least 0), rd0_data[0] to u_rdlane0/phy_data[0]
    fail slew/func/TT: 95.853 ps (at most 60), u_psum.g_slice[5].g_held.held_high[28]$_DFFE_PP_/CLK; 440 of 13617 pins over
    fail input_delay/shift: rd0_data[0], ... [-0.2531, 1.647] ns against the mean clock arrival at SS
    fail drop/VDD: 2.6951 % (at most 2), 18.9 mV at u_psum.g_slice[4].u_ram.u_macro (138.508, 109.104)
    fail drop/VSS: 2.7579 % (at most 2), 19.3 mV at u_psum.g_slice[4].u_ram.u_macro (138.508, 108.72)

plus mutants (60% caught), levels (the lane's run is not a pass) and record. Causes and fixes,
all in route_8:

- Shift setup from ``rst_n``. In shift mode the reset synchronizers are bypassed, so ``rst_n``
  clears the result outputs through one gate. Its bound was the functional period of 1.25 ns,
  less the outputs' 2 ns budget. The bound on the reset inputs is now the mode's own period.
- Lane inputs in shift mode. Their budgets are counted from the mean clock arrival, like every
  other port, but the SDC gave them against the clock at the pin. They now take the mean arrival,
  which also ends the hold misses, since those came from the later clock at lane 0's rclk pin.
- Clock slew. The nine worst leaves were those that the SRAMs' clock pins had been hung on
  (``clknet_leaf_152``, 54 pins, ``BUFx8``). One SRAM's two clock pins load a leaf like a hundred
  flip-flops. Each SRAM now gets a leaf buffer of its own beside its pins, a copy of the nearest
  register leaf's buffer on the same parent net, so that it is clocked at the same depth.
- IR drop. Sign-off feeds each SRAM's power at one point of its M4 supply stripes, and the
  current leaves through the vias where M5 straps cross them. At a 5.4 um pitch a psum macro
  (8.36 um wide) met one or two straps of each net. The top's M5 straps now stand 1.8 um apart.
- Resets into the lanes. The lanes' reset pins are no flip-flops at the top; each lane's own
  synchronizers are checked in its run, and a crossing entry says so.

The other 4,912 registers that ``rst_n`` reaches are behind ``u_rst_sync``. Synthesis built its
bypass multiplexer (``test_mode ? rst_n : sync_q``) as ``OA222x2`` with the consensus term
(``rst_n | sync_q``), so the raw reset still reaches the core's reset net by structure, although
``test_mode = 0`` masks it. Keeping the synchronizer's form (``set_dont_touch``) gave the same
cell, and barring ``OA222`` gave an ``AO222`` with the same term. This stays open for the RTL or
synthesis.

A run of ``slack,clocks,sdc,ir,electrical,routing`` on route_8 (``--out``
``build/signoff/tianguis_ndp.only``) passed all but electrical:

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
   * - setup slack, worst mode and corner
     - -1.280 ns (shift, SS)
     - +0.159 ns (func, SS)
   * - hold slack
     - -0.028 ns (shift, SS)
     - +0.010 ns (func, FF)
   * - clock slew at TT
     - 95.9 ps, 440 pins over 60
     - 40.2 ps
   * - static IR drop, VDD and VSS
     - 2.70% and 2.76%
     - 1.67% and 1.77%

Electrical then failed on the clock gates' test enable::

    fail slew/func/SS: 47 pins over; worst u_reduce.g_lane[3].u_gate.u_icg/SE 0.4883 ns (at most 0.32)

That net (``scan_en | test_mode``) is constant in both modes, and repair keeps every load of a
net under case analysis. The flow lifted only ``scan_en`` for repair; the top now lifts
``test_mode`` too (route_9).

Second whole run of the top
---------------------------

The top's whole run on route_9 (recorded in ``runs/signoff.csv``) passed 24 checks, drc, lvs,
clocks, sdc and ir among them (setup +0.065 ns, 77.6 mW), left mutants open, and failed four::

    fail other/rst_n#2: ... matches no crossing that an earlier entry has not taken
    fail slew/func/SS: 11 pins over; worst rebuffer74/A 0.329 ns (at most 0.32)
    fail output_hold/shift/FF: -0.011272 ns (at least 0), u_rdlane1/scan_out[0] to scan_out[6]
    fail ndp_rdlane: build/signoff/ndp_rdlane/report.json says PASS, but changed since: rtl/ndp_regs.sv, ...

- Crossings. The design team's fix of ``ndp_rst_sync`` (the bypass as a gate of its own) ended
  the consensus term, and the raw reset no longer reaches the core registers. The configuration
  then held two entries for the resets into the lanes, and the reset entry still named
  ``rrst0_n`` and ``rrst1_n``, which reach only the lanes. With one entry for the lanes and
  ``rst_n`` alone under the reset scheme, ``--only crossings`` on route_9 passed.
- Slew. Eleven nets came out of routing up to 3% over the 0.32 ns limit. Repair now keeps 10% of
  each slew limit in hand at the top.
- Shift-mode hold at ``scan_out[6]``. In shift mode scan_clk reaches the lanes' rclk chains
  through their multiplexers, well ahead of the core_clk tree that the port budgets count from.
  The ECO stage now puts one ``HB4xp67`` on each scan output of those chains (``scan_out[4]``
  and ``scan_out[6]``), which the functional timing of the flow cannot see.
- Levels. The design team changed five RTL files after the lane's passing run, whose bench covers
  the whole RTL, so the lane's run has to be made again on the same RTL as the top's.

A run of ``slack,electrical,crossings`` on route_10, with the lane run again on the same RTL
(SIGNOFF PASS), passed slack and crossings. Electrical failed again on the clock gates' test
enable, which route_9 had passed::

    fail slew/func/SS: 31 pins over; worst u_result.u_output_gate.u_icg/SE 0.4391 ns (at most 0.32)

Only the timing-repair stage lifts the case analysis on ``test_mode``; the repairs at global
route and in the ECO run with the net constant and leave its tree short. That stays open.

The project's own clock checks (``make clocktree lanetable``) on route_9's sign-off netlists and
extraction pass at both corners and in both modes, once they leave open output pins out of their
parasitics count: ``core_clk`` 302.5 ps of insertion and 31.8 ps of skew at SS over both levels and
the SRAM pins, each lane's rclk 136.2 ps and 6.3 ps, and input hold +64.7 ps at FF.

Not checked
-----------

- The first whole run of the top used the lane views of route_4 and the top of route_7, the second
  those of route_9.
- Figures resting on the SRAMs' typical-only models (macro power and their timing) are estimates.
