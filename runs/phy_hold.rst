PHY input hold in release 1.3
=============================

Release 1.2 carried 356 hold-delay cells on each lane's 157 PHY inputs (100 port buffers sized to
delay cells and 256 added by repair), while flat timing gave those inputs +88.4 ps of hold slack at
SS and +64.9 ps at FF. These runs traced that slack, derived the lane's minimum input delay from the
top's paths, and took the repair back to what its margin needs.

Where release 1.2's slack came from
-----------------------------------

Worst PHY input of ``u_rdlane0`` (``rd0_data[156]``) in release 1.2, flat and lane alone, from
sign-off's netlists and extraction of ``release_4`` (ps, func mode):

.. list-table::
   :header-rows: 1

   * - part of the hold path
     - SS flat
     - SS lane alone
     - FF flat
     - FF lane alone
   * - input delay at the pin
     - 100.0
     - 70.0
     - 100.0
     - 70.0
   * - driving cell of the SDC
     - 4.4
     - 1.5
     - 2.0
     - 0.8
   * - the top's port buffer and its wires
     - 35.8
     - (none)
     - 16.8
     - (none)
   * - the lane's port buffer
     - 28.8
     - 26.7
     - 13.2
     - 12.0
   * - the repair's HB3 cell
     - 67.5
     - 67.4
     - 30.4
     - 30.3
   * - data arrival
     - 236.5
     - 165.8
     - 162.5
     - 113.3
   * - clock at the capture register (the top's AO22 multiplexer 35.7 and 19.9 of it)
     - 131.0
     - 99.0
     - 83.1
     - 63.7
   * - uncertainty and library hold
     - 16.3
     - 16.3
     - 14.2
     - 14.2
   * - slack
     - 89.2
     - 50.5
     - 65.2
     - 35.5

The timer of the flat checks reads 89.2 where the lane table's sta run reads 88.4, from a
0.8 ps later clock at the multiplexer's output.

- The lane's 70 ps against the top's 100 ps gives 30 ps. The top's port buffer adds 35.8 ps (16.7
  at FF) to the data, which the lane's constraint left out, and the multiplexer adds 37.0 ps
  (21.3) to the clock, against the lane's assumption of up to 30. The two nearly cancel.
- The lane SDC's BUFx4 driver on ``rclk`` adds 11.3 ps (5.0) to the lane's clock that the flat
  design does not have.
- SS needed the delay: with a fixed 70 ps input and the clock tree slower at SS, the lane alone
  needed about 67 ps of delay there with the margin, and about 25 ps at FF. An HB3 is 67 ps at SS
  and 30 ps at FF, so FF ends well clear.
- The 12 ps margin bound nothing on the PHY inputs; the lane's own worst hold was ``scan_in[0]``.
- Most of the excess came from the repair of the global-route stage, which padded 154 endpoints
  that met hold narrowly and added 100 hold buffers (PHY worst at SS from 19.8 to 43.4 ps).

The lane's minimum input delay
------------------------------

``scripts/phy_budget.tcl`` measures flat, for each lane, the earliest data from the top's
``rd*_data``/``rd*_valid`` pins to the lane's pins (at the top's last driver) and the latest
``rclk`` from the top's pin to the lane's (at the lane's first cells), with the SDC's derates.

.. list-table::
   :header-rows: 1

   * - top run
     - corner
     - u_rdlane0 data / rclk (ps)
     - u_rdlane1 data / rclk (ps)
     - smallest 100 + data - rclk (ps)
   * - route_19
     - SS
     - 36.2 / 40.0
     - 33.8 / 39.9
     - 93.9
   * - route_19
     - FF
     - 17.2 / 24.0
     - 16.1 / 23.9
     - 92.2
   * - route_20
     - SS
     - 41.9 / 39.7
     - 46.6 / 41.5
     - 102.2
   * - route_20
     - FF
     - 19.7 / 23.8
     - 21.6 / 24.6
     - 95.9

The lane's SDC takes 92 ps less 10 ps for a change of the top's paths: 82 ps in both modes, in
place of 70. The lane's sign-off configuration holds ``phy_*`` to the same 82 ps, since sign-off's
sdc check fails an SDC minimum above the configuration's. ``make phy-budget`` fails a top that no
longer leaves the 10 ps; route_20 leaves 13.9 ps at FF.

Repair and recovery
-------------------

The lane's repair still pads hold three times (timing repair, global route, ECO), each on its own
wire estimate. With the new tree and 82 ps (``tree_6`` before recovery) the lane had 158 port
buffers sized to HB2 and 234 HB1 cells, 392 in all, on the PHY inputs; the 1,116 more on the
storage scan inputs went with the chain order of ``tree_6``.

The ECO stage now takes each hold-delay cell between a PHY input and its capture register out, or
one size smaller, where the capture pin keeps the 12 ps margin at SS and FF on the extracted wires,
routes the touched nets again and looks once more:

.. code-block:: text

   eco recovery round 1: 217 hold cells taken out, 33 made smaller
   eco recovery round 2: 0 hold cells taken out, 0 made smaller

That leaves one delay cell on each PHY input, its port buffer sized to HB1 (16) or HB2 (141), and
3 hold cells elsewhere in the lane, on storage scan inputs. ``make phy-hold`` finds no cell that
can go or shrink against the lane's own budget and margin in either mode:

.. code-block:: text

   phy hold func: hold-delay cells: 157 on the PHY inputs, 0 on capture-to-storage paths, 3 elsewhere
   phy hold func: PASS no PHY input keeps a hold cell that the 12 ps margin does not need, at SS and FF

With no margin to keep (``make phy-hold-bad``) the check fails, on inputs whose HB2 would do as an
HB1 (``phy_data[10]: input277 smaller (HB1xp67_ASAP7_75t_R)``).

Flat, with sign-off's extraction of the release layout (release_5, ``make hold-report``), every PHY
input's hold slack is positive: 51.3 to 157.5 ps at SS and 45.1 to 110.1 ps at FF (``u_rdlane0``;
``u_rdlane1`` 53.1 to 148.6 and 46.0 to 106.2) in functional mode, and above 176 ps in shift
mode. That is well above the margin plus one delay cell (12 ps and an HB1 of about
25 ps at SS), which the target asks for. The lane alone needs its one cell at SS, where the 82 ps
budget is 20 ps below what the top gives, and the top's routes from its pins to the lane's pins
differ by about 100 ps from bit to bit. One budget for all bits of both lanes at both corners
cannot follow them, so this target stays unmet.

The top's own repair sized 6 of its ``rd0_data`` and 9 of its ``rd1_data`` port buffers to delay
cells (the bits at the ends of each lane, whose top routes are shortest); flat they keep 63 to
88 ps of hold slack. They are the top's, outside the lane's count.
