Hold paths of route_11
======================

Hold on route_11 was read from the flat run of both levels (``make hold-report``), with the top's
SDC at the top and the lane's exceptions on each lane instance, in both modes at SS and FF. The
inputs are those of "Flat timing with each level's constraints". Every figure here is from
route_11.

Hold cells on the PHY inputs
----------------------------

The read lane has 161 PHY inputs (``phy_data[159:0]`` and ``phy_valid``). The spare bit of each
40-bit beat (``phy_data[39]``, ``[79]``, ``[119]``, ``[159]``) is not read inside the lane, so 157
inputs carry logic. Each reaches its capture register (``u_fifo.capture_data_q[*]`` or
``capture_valid_q``) through a port buffer and the delay cells that hold repair added. Both
instances share one netlist, so the counts are the same on ``u_rdlane0`` and ``u_rdlane1``.

=======================================  =====  ======================================
cells on the 157 inputs of one lane      count  masters
=======================================  =====  ======================================
port buffers sized to hold-delay cells   100    39 HB1xp67, 61 HB2xp67
delay cells added by repair (holdN)      256    100 HB1xp67, 52 HB2xp67, 104 HB3xp67
hold-delay cells in all                  356
port buffers left as buffers             57     BUFx2
other buffers added by repair            0
=======================================  =====  ======================================

=============================  ======
hold-delay cells on an input   inputs
=============================  ======
1                              57
2                              33
3                              35
4                              32
=============================  ======

At the top, every ``rd0_data``/``rd1_data`` bit reaches the lane pin through one BUFx2 port buffer
and no hold cell. The hold-delay cells per ``phy_data`` bit, from the report's ``phy_inputs.tsv``,
are listed below (``-`` for a spare bit); ``phy_valid`` has 3.

=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
bits     +0  +1  +2  +3  +4  +5  +6  +7  +8  +9
=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0-9      2   2   2   2   2   2   2   2   2   2
10-19    2   2   3   2   3   3   3   3   3   3
20-29    3   3   3   3   3   2   2   2   2   2
30-39    2   2   3   3   3   3   2   3   3   -
40-49    1   1   2   4   4   1   1   4   3   4
50-59    4   4   4   2   4   1   1   4   1   1
60-69    1   1   4   1   1   1   1   1   1   1
70-79    1   1   4   4   1   1   1   1   3   -
80-89    4   4   4   1   3   3   3   4   3   1
90-99    3   4   1   4   4   1   4   1   1   1
100-109  1   1   1   3   4   4   4   4   2   4
110-119  3   4   4   3   3   3   2   3   3   -
120-129  3   4   1   1   3   4   1   1   1   4
130-139  1   1   1   1   4   1   1   1   1   1
140-149  4   1   1   1   2   2   2   2   2   2
150-159  2   1   2   1   1   1   1   1   1   -
=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

With these cells the lane table gives the PHY inputs of ``u_rdlane0`` 90.5 ps of hold at SS and
66.0 ps at FF, from the top's minimum input delay of 100 ps.

Worst hold paths at the top
---------------------------

The ten worst hold paths that end at the top, one for each endpoint, grouped by the kind of start
and end. A register is named by its module and an end by its pin.

.. list-table::
   :header-rows: 1

   * - run
     - start to end
     - paths
     - slack (ps)
   * - func, FF
     - register u_rdbuf to u_rdbuf/SI
     - 7
     - 11.5 to 11.9
   * - func, FF
     - register u_psum to u_reduce/SI
     - 2
     - 10.8, 11.0
   * - func, FF
     - register u_reduce to u_merge/SI
     - 1
     - 11.8
   * - func, SS
     - register u_bank_table to u_bank_table/SI
     - 3
     - 36.2 to 41.8
   * - func, SS
     - register u_reduce to u_rdbuf/SI
     - 2
     - 34.6, 38.7
   * - func, SS
     - register u_reduce to u_reduce/SI
     - 2
     - 36.3, 40.6
   * - func, SS
     - register u_opq to u_bank_table/SI, u_bank_table to u_snoop/SI, u_reduce to u_merge/SI
     - 3
     - 35.9 to 41.9
   * - shift, FF
     - port snp_cmd to u_snoop/D
     - 9
     - 1.4 to 8.3
   * - shift, FF
     - port scan_in to u_rdbuf/SI
     - 1
     - 2.2
   * - shift, SS
     - port scan_in to u_rdbuf/SI
     - 1
     - 24.8
   * - shift, SS
     - port snp_cmd to u_snoop/D
     - 2
     - 33.9, 38.9
   * - shift, SS
     - register to register SI, the modules of func, SS
     - 7
     - 34.6 to 41.5

The worst path of each kind, from the full clock reports, in ps. For a register the launch at the
start is its output, for a port the input delay on top of the reference register's clock.

.. list-table::
   :header-rows: 1

   * - run and path
     - launch clock
     - launch at start
     - data
     - capture clock
     - hold time
     - uncertainty less CRPR
     - slack
   * - func, FF: ``u_psum.add_tag[11]`` to ``u_reduce.g_lane[0].tag_pipe[0][11]``
     - 162.2
     - 200.6
     - 0.1
     - 193.2
     - 6.4
     - -9.8
     - 10.8
   * - func, SS: ``u_reduce.g_lane[0].u_fadd.s1_big[0]`` to ``u_rdbuf.hold_count[0]``
     - 253.5
     - 316.1
     - 0.1
     - 286.8
     - 13.9
     - -19.0
     - 34.6
   * - shift, FF: ``snp_cmd[18]`` to ``u_snoop.word_q[18]``
     - 185.2 (reference)
     - 185.7
     - 38.4
     - 221.9
     - -7.2
     - 8.0
     - 1.4
   * - shift, SS: ``scan_in[1]`` to ``u_rdbuf.g_lane[1].g_pair[3].g_word[0].stored[7]``
     - 295.0 (reference)
     - 295.7
     - 90.9
     - 358.1
     - -4.3
     - 8.0
     - 24.8

Why they sit there
------------------

- The register paths are scan hops. Each QN is wired straight to the next SI (0.1 ps), and the
  paths carry no hold cell. At about 11 ps they lie above the 10 ps margin that timing repair
  works to. What holds them is clock-to-Q (38.4 ps at FF, 62.6 ps at SS) less the hold time, the
  uncertainty (8 ps) and the late capture. At FF the capturing register sits behind the ``u_reduce.g_lane[0]`` clock gate and
  two buffer levels, the launching one on a plain leaf of the same branch, which is 31.0 ps of
  early-to-late gap, of which 17.7 ps is common path credit. Most of these hops cross from one
  clock gate's branch to another's, with the same cells and a similar offset, which is why the ten
  endpoints lie within 1.1 ps.
- The port paths sit at the budgets. ``snp_cmd`` and ``scan_in`` have a minimum input delay of 0
  from the register nearest the mean clock arrival. Their port buffer is the one hold cell on the
  path (HB2xp67 on ``snp_cmd[18]``, HB1xp67 on ``scan_in[1]``), which repair sized in functional
  mode, where the same path holds 12.0 ps at FF (reference 164.6 ps, capture 190.7 ps). Repair
  and the routed ECO time functional mode only, apart from the delay cells that the ECO puts on
  ``scan_out[4]`` and ``scan_out[6]`` by hand. In shift mode scan_clk reaches every register
  through its port buffer and the clock multiplexers, and the snoop registers then sit 36.7 ps
  after the reference instead of 26.1 ps.
- The SRAM inputs hold 15.3 ps at FF (``u_reduce.g_lane[1].tag_pipe[2][3]`` to
  ``u_psum.g_slice[1].u_ram.u_macro/waddr_in[3]``). The typical-only view asks 50.0 ps of hold,
  which a repair buffer (``hold10227``, BUFx2) covers, and the SRAM clock pin is on a leaf buffer
  of its own at 186.1 ps against the launch at 161.9 ps.

=================  ========  ========  =========  =========
other ends         func, FF  func, SS  shift, FF  shift, SS
=================  ========  ========  =========  =========
SRAM inputs        15.3      83.3      15.3       83.3
lane inputs        34.2      91.2      23.6       76.6
output ports       36.7      100.2     41.2       113.3
=================  ========  ========  =========  =========

The worst lane input is ``scan_in[5]``, which enters the lane's scan chain, except at SS in
functional mode, where it is ``rd0_data[153]``.

Against sign-off
----------------

The top's last whole sign-off run gave +7.6 ps worst hold, on the same path as here
(``snp_cmd[18]`` to ``u_snoop.word_q[18]`` in shift mode at FF). The flat run reads 1.4 ps. The
data and capture clock agree within 0.3 ps. The difference lies in the reference of the port
budget. The mean clock arrival in the flat design includes the lanes' 3798 registers, which
sign-off leaves out as macro pins, and 2846 of them take scan_clk through the rclk multiplexers,
well ahead of the core tree. The reference register moves from ``u_rdbuf.g_lane[1].g_pair[0].g_word[1]
.stored[8]`` at 191.7 ps to ``u_rdlane1/u_dec[2].received_q[7]`` at 185.2 ps.

Open points
-----------

- Shift-mode port hold has no repair of its own and 1.4 ps to spare in the flat view. A change
  of the core tree or of the lane count can take it below zero unseen by the flow, because repair
  runs in functional mode only.
- The report counts hold cells on the PHY inputs only. Hold cells elsewhere in the lane (2 more
  HB cells) and at the top are not broken down.

On release_1
------------

The hold report of the release run (``make hold-report`` inside
``make signoff``) gives the same hold cells on each lane's PHY inputs, 356
on 161 inputs (1 on 57 inputs, 2 on 33, 3 on 35, 4 on 32). The top's worst
hold paths have the same two kinds:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst hold
     - path
   * - func, FF
     - +11.1 ps
     - scan hop inside ``u_rdbuf`` (QN to the next SI, no hold cell); the
       next nine within 1 ps of it, all scan hops
   * - func, SS
     - +27.2 ps
     - scan hop from ``u_opq`` to ``u_regs``
   * - shift, FF
     - +5.8 ps
     - ``snp_cmd[34]`` to its snoop register, two hold cells; the next four
       are ``snp_cmd`` bits within 2.1 ps
   * - shift, SS
     - +27.2 ps
     - the same scan hop as func at SS

Sign-off's worst hold in shift mode at FF is +11.0 ps. The flat figure is
lower for the reason given above: the lanes' registers move the reference
arrival of the port budgets.
