Liberty views timed again by the sign-off timer
===============================================

The Liberty check of release 1.0 (release_2 package) found the top's slow
view up to 50.8 ps optimistic against flat timing of the same ports, at
``res_data[3]`` (latest output), with its ``core_clk`` clock tree arcs
short by a similar amount. The arcs were taken apart on the release_2
databases, one difference at a time, at the slow corner.

Causes
------

- **Derates.** The place-and-route tool's model writer leaves out the
  timing derates. The top's model written with the ±5% derates and with
  none had the same tables, and the session's own latest arrival at
  ``res_data[3]`` (669.2 ps, derated) is 1.050 times its nominal one
  (637.3 ps), which is what the table gives at 3 fF. The early arcs are
  0.95 times too long in the same way, so the earliest outputs and the
  hold arcs read optimistic as well.
- **Parasitics.** The views were written with the flow's own extraction,
  not with sign-off's. On the read lane, the flow's extraction gave a
  median net capacitance 15% above sign-off's and a total of 4.01 pF
  against 3.58 pF. With only the extraction changed, flat timing of the
  input ports moved by up to 16 ps (``snp_cmd[49]`` hold).
- **Delay calculation.** With sign-off's extraction read into the model
  writer's session, its derated arrival at ``res_data[3]`` was still
  669.2 ps, against 679.2 ps in sta with the same SPEF. The difference
  sits mostly on two stages with large loads (5.2 ps on a NOR2x2 driving
  10 fF, 2.5 ps on the inverter after it).

The read lane's views, which the top's flow and sign-off read, are made the
same way, so they share the three causes.

Fix
---

- ``flow/views_extract.tcl`` extracts each routed level in openroad as
  sign-off does (via resistances from the platform, the rules' first
  corner). On release_2's lane its SPEF equals sign-off's but for the date
  line, and ``make handoff-check`` now compares the two for every package
  SPEF.
- ``flow/abstract.tcl`` writes the model and the LEF with that SPEF read.
- ``flow/views_timing.tcl`` loads the level in sta with the same SPEF and
  the level's constraints (the top flat, with each lane's netlist,
  parasitics and exceptions), sets each port's delay to 0 against the
  clock that its arcs name and the uncertainty to 0, and reads each port's
  slack. The setup arc is then the period less the late slack, the hold
  arc the early slack negated, the latest output the period less the late
  slack and the earliest output the early slack. The clock tree arcs are
  the early and late latency that ``report_clock_latency`` gives. It sweeps
  the port slews and loads with the clock at 0 ps, and the clock slew with
  the ports at their first point, 8 points each.
- ``flow/views_liberty.py`` writes each port and clock tree table from
  those sweeps, as the sum of a clock-slew term and a port term. The
  model writer's tables were separable in this way to 0.01 ps.

Sign-off's ``sdc`` check asks for 5% derates on every cell, the lane's
Liberty included, so the top's constraints derate the lane's arcs again,
although its Liberty now holds the lane's derates. The top is therefore
timed about 5% pessimistic on the lane's arcs, in its flow and in
sign-off. A first try that set the lane's derate to 1.0 at the top failed
sign-off's ``sdc`` check (``derate/func: ndp_rdlane -early, ndp_rdlane
-late: under 5%``) and was taken back.

Left as written by the model writer, without derates: the arcs of the
ports that reach several clocks (``rst_n``, ``rrst0_n``, ``rrst1_n`` and
the combinational arc to ``reg_ack``; in the lane ``rst_n`` and
``rrst_n``), the hold tables of ports that the constraints leave out of
hold (the register port), and the pulse-width and period checks.

Trials
------

sta's own ``write_timing_model`` on the top, with sign-off's SPEF, writes
one clock-to-output arc a port, which serves early and late alike. Its
earliest ``res_data[124]`` read 270 ps later than flat timing, so it
cannot stand in for the model writer.

On release_2's databases, the retimed top view against release_2's flat
figures at SS (the release 1.0 check script) gave:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - release_2 view (ps)
     - retimed view (ps)
   * - ``snp_*``
     - hold
     - -15.9
     - +0.0
   * - ``cmd_*``
     - latest output
     - -39.7
     - +0.4
   * - ``res_*``
     - latest output
     - -50.8
     - +0.4
   * - ``res_*``
     - earliest output
     - +25.3
     - +0.3
   * - ``rd0_*``
     - setup
     - -10.7
     - -0.0

A difference there is the Liberty less flat. The +0.3 ps on the earliest
output comes from interpolating between the loads of 2.88 and 5.76 fF.

The new check (``make handoff-libcheck``, every corner and both levels)
then found two faults of its own making and one of the views:

- The port sweep left every data input at 0 ps, because it took the clock
  that an input's arcs name for the port itself. The top's ports see 0 ps,
  where the tables were right, but the read lane's pins inside the top see
  up to 130 ps, and the lane's setup arcs read up to 45.4 ps optimistic
  (``u_rdlane1/phy_data[93]``). Fixed in a09522c.
- The lane's outputs were read at the whole capacitance of their net in
  the top, which leaves out the wire's resistance: ``lw_uncorr[3]`` read
  18 ps late on both edges. The check now times the top on the lane's
  Liberty, as the top's flow and sign-off do, and compares the arrivals at
  the top's loads with flat timing.
- The lane's insertion was counted from the first buffer inside the lane,
  which left out the wire to it (+2.4 ps). It is now counted from the
  arrival at the lane's clock pin.

Results
-------

``make handoff-libcheck`` on the release 1.0 package (release_2) and on
the release 1.1 package (release_3), worst arc the wrong way for the chip
and worst insertion difference:

.. list-table::
   :header-rows: 1

   * - level, corner
     - release_2
     - release_3
   * - top, SS
     - FAIL: +50.8 ps (``res_data[3]`` latest), insertion -24.2 ps
     - PASS: +0.3 ps, insertion 0.0 ps
   * - top, TT
     - FAIL: +37.3 ps, insertion -20.4 ps
     - PASS: +0.2 ps, insertion 0.0 ps
   * - top, FF
     - FAIL: +31.0 ps, insertion -18.4 ps
     - PASS: +0.1 ps, insertion 0.0 ps
   * - read lane, SS
     - FAIL: +28.3 ps (``lw_data[113]`` earliest), insertion +5.7 ps
     - FAIL: +7.5 ps (``u_rdlane1/lw_data[74]`` earliest), 29 of 552
       earliest outputs over 2 ps, insertion +0.7 ps
   * - read lane, TT
     - FAIL: +24.1 ps, insertion +5.0 ps
     - FAIL: +4.6 ps, 22 arcs over 2 ps, insertion +0.6 ps
   * - read lane, FF
     - FAIL: +20.7 ps, insertion +4.6 ps
     - FAIL: +3.2 ps, 11 arcs over 2 ps, insertion +0.6 ps

The release_2 column is the check as it stood before its lane outputs and
clock pins were judged with the top timed on the lane's Liberty; on
release_2 it read the lane's outputs at the net's whole capacitance. The
top's largest pessimism in release_3 is 0.4 ps, and the lane's 7.7 ps, far
under the 62.5 ps (5% of the period) that would be a finding of its own.

What is left
------------

The read lane's earliest outputs on a few long nets of the top come out up
to 7.5 ps late at SS when the top is timed on the lane's Liberty
(``lw_data[74]``, ``lw_data[78]`` and ``lw_data[91]`` lead, each driving
one repair buffer far away). Latest and earliest arcs err by the same
amount, so the timer places the whole edge late. This is taken for the
limit of a table model, which has only a delay and a slew for each load,
on a long resistive net; it was not traced further. The views' three versions (release_2's, the sweep with the input
slews fixed, and the same judged in use) brought this from 28.3 to 7.5 ps;
it stays in the pending list with that figure. The top's hold on these
paths is covered by flat timing of both levels, whose worst hold in
release_3 is +14.1 ps at FF in both modes.

Not compared: the arcs of the ports that reach several clocks, the hold
tables of the register port, the pulse-width and period checks, and the
combinational arc to ``reg_ack``, which keep the model writer's values.
