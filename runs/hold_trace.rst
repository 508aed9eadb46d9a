Hold-delay cells at the top
===========================

Release 1.3 (``release_5``) carries 5,411 hold-delay cells (HB1 to HB4) at the top, outside the
lanes. Each was traced to the end that it serves, the mode and corner that need it and the cause,
and each cause was then taken out in the top's flow. The trace runs on the top alone, as its repair
saw it: the routed netlist, each corner's extraction, the lane's timing views and the top's SDC, SS
and FF in one session, once for each mode (``make hold-classes``, ``scripts/hold_classes.tcl``).
For each cell it takes the worst hold path through the cell at each corner and reads the slack, the
delay of the cell and of every hold-delay cell on that path, and the clock arrivals. A cell is
needed where its path would fall below the margin without it. The *needed* column below asks this
of each path's cells together, largest first.

Classes in release 1.3
----------------------

Figures from ``release_5`` with sign-off's extraction, margins 10 ps in functional mode and 15 ps in
shift mode as its flow repaired them. *Late capture* is how much later the capture clock arrives
than the launch clock, at FF.

=====================================  =====  ======  ===========================  ===============  ================  ==============
class (end served, start)              cells  needed  needed alone at              worst without    late capture, FF  cause
=====================================  =====  ======  ===========================  ===============  ================  ==============
scan hop, change of clock-gate branch  3946   2988    shift FF 2276, func FF 799   -7.9 ps          21.2 ps           clock skew
scan hop, same branch                  523    340     shift FF 316, func FF 57     -1.8 ps          18.7 ps           clock skew
SRAM fakeregfile_128x64, data          400    330     shift FF 309, func FF 261    -19.3 ps         18.5 ps           SRAM hold time
register D from port snp_cmd           181    142     shift FF 112, func FF 16     -24.5 ps         (port)            port budget
register D from a register             178    72      shift FF 45                  4.9 ps           29.0 ps           clock skew
SRAM fakeregfile_128x64, address       80     44      shift FF 39, func FF 19      -15.4 ps         20.6 ps           SRAM hold time
SRAM fakeram_256x64, data              72     44      shift FF 44, func FF 42      -10.5 ps         6.1 ps            SRAM hold time
port buffers, rd*_data, rd1_valid      15     1       func SS 1                    7.5 ps           (port)            lane pin hold
other SRAM enables                     6      3       func FF 3, shift FF 3        -1.9 ps          25.9 ps           SRAM hold time
output port from a lane output         5      4       shift FF 1                   -52.8 ps         (port)            port budget
scan input from port scan_in           5      5       func FF 5                    -34.1 ps         (port)            port budget
all                                    5411   3973
=====================================  =====  ======  ===========================  ===============  ================  ==============

With the shift margin kept on paths from input ports only (see below), the same cells need 2,247.
No corner but FF needs a cell, apart from the ``rd1_valid`` port buffer and one ``scan_in`` path at SS.

A hop between two ``u_rdbuf`` storage words behind different clock gates, func mode at FF:

.. code-block:: text

    159.7 ^ u_rdbuf.g_lane[0].g_pair[1].g_word[0].stored[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    195.1 v u_rdbuf.g_lane[0].g_pair[1].g_word[0].stored[29]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    210.7 v hold10013/Y (HB1xp67_ASAP7_75t_R)
    182.9 ^ u_rdbuf.g_lane[0].g_pair[0].g_word[1].stored[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -11.3  clock reconvergence pessimism
      7.8  library hold time
     23.3  slack (MET)

A psum SRAM's write data, func mode at FF. The SRAM's leaf buffer hangs beside the register leaves,
so its clock comes 30 ps after the launching register's, on top of the 50 ps hold time:

.. code-block:: text

    155.3 ^ u_psum.g_slice[5].hold_data[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    199.5 v u_psum.g_slice[5].hold_data[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    264.5 ^ hold9135/Y (HB3xp67_ASAP7_75t_R)
    179.0 ^ sram_clock_leaf_5/Y (BUFx12f_ASAP7_75t_SL)
    185.2 ^ u_psum.g_slice[5].u_ram.u_macro/wclk (fakeregfile_128x64)
     50.0  library hold time
     33.1  slack (MET)

Causes
------

- Shift mode pads every end to 15 ps. The margin was raised for the snoop inputs, whose flat port
  reference comes earlier than the top alone's, but the shift-mode ECO applies it to every end. A
  register-to-register path has the same slack in both modes (the same tree behind the clock
  multiplexers, the same derates), so 1,726 cells served only the 5 ps between the margins.
- Repair pads hold three times on three estimates of the wires and never takes a cell back. On the
  extracted wires 1,438 cells could go with every margin still kept. Of the 15 port buffers on
  ``rd*_data`` and ``rd1_valid`` that repair sized to delay cells, 14 could go back to BUFx2 with
  17.0 ps of hold left. The ``rd1_valid`` one is needed at SS.
- The SRAMs' clocks arrive after their launching registers'. Each SRAM leaf is a copy of a register
  leaf on the same parent net, so the SRAM's 50 ps hold time (the typical-only view, used at every
  corner) is paid with delay cells on each address and data bit.
- Scan hops between two clock-gate branches see the branches' skew (about 20 to 30 ps at FF), which
  clock-to-Q cannot cover. In release 1.3 most hops crossed branches.
- The snoop inputs' port budget has a minimum of 0 ps at the reference register, and the snoop
  registers' clock comes 26.1 ps after it (shift mode, FF).

Fixes
-----

**Shift margin on port paths only** (``flow/eco.tcl``, ECO section of the settings). Shift mode
repairs to the functional margin, 10 ps. The ends of shift-mode paths from input ports under the
15 ps shift margin get one HB1 each in front of the capturing pin. The margins themselves are
unchanged.

**Recovery at the top** (``flow/eco.tcl``, ``flow/phy_hold.tcl``). The ECO stage takes each
hold-delay cell out, or one size smaller, where every path through it keeps the margin at SS and FF
(15 ps on shift-mode paths from input ports), routes the touched nets again and looks once more.
Functional mode judges every cell. Shift mode judges the cells that its own repair added and, of
the others, those whose worst paths run between two registers, where both modes time the same
path. A functional-mode session on the shift run's layout then judges every cell, and where both
modes could do without one it goes, or shrinks, once on each path:

.. code-block:: text

    eco func hold recovery round 1: 128 hold cells taken out, 73 made smaller
    eco func hold recovery round 2: 2 hold cells taken out, 0 made smaller
    eco shift hold recovery round 1: 230 hold cells taken out, 9 made smaller
    eco shift hold recovery round 2: 4 hold cells taken out, 0 made smaller
    eco shift: 57 cells spare in functional mode, 6 of them taken out or made smaller

**SRAM clock schedule** (``flow/sram_clock.tcl``, sourced by the clock tree stage). The SRAM's leaf
buffer is still placed beside its clock pins, but is driven from the register leaf's input net or
from a net one, two or three levels above it. Each level is timed in place, and the level with the
best input hold at SS and FF is kept, as long as the SRAM's input and read paths keep the 20 ps
setup margin, the slew at the buffer and at the SRAM's pins stays within 60 ps and the SRAM's latest
clock stays within 65 ps of the registers' latest (the 80 ps skew limit less 15 ps for the routed
wires, which placed one SRAM clock 12 ps earlier than the tree stage's estimate in ``hold_2``):

.. code-block:: text

    clock_tree: registers' latest clock 294.0 ps, SRAM clocks no earlier than 229.0 ps
    clock_tree: u_psum.g_slice\[6\].u_ram.u_macro level 0 on clknet_leaf_110__014839_: hold -12.6, setup 448.3, read 730.4, slew 42.8, latency 289.6 ps
    clock_tree: u_psum.g_slice\[6\].u_ram.u_macro level 1 on clknet_leaf_16__014839_: hold 6.1, setup 428.1, read 749.9, slew 54.7, latency 263.1 ps
    clock_tree: u_psum.g_slice\[6\].u_ram.u_macro level 2 on clknet_3_5__f__014839_: hold 26.0, setup 402.0, read 780.3, slew 47.4, latency 230.9 ps
    clock_tree: u_psum.g_slice\[6\].u_ram.u_macro level 3 on clknet_2_0_0__014839_: hold 36.2, setup 381.8, read 798.7, slew 112.5, latency 209.7 ps (out of bounds)

In ``hold_3`` eight SRAMs hang one level up and ``u_psum.g_slice[6]`` two. Placing the buffer at
the bypassed buffer instead, so that the upper net stays short, put up to 104 ps of slew on the
SRAMs' clock nets (in a run stopped after its clock tree stage) and was dropped.

**Scan order.** In the current checkout the scan stitch and the register banks' clock gates leave
35 hops across gate branches before these fixes and 5 after, so no change of order is asked for.
The 31 cells left on hops within one branch face a late capture of 22.8 ps at FF (median), which is
the tree's skew inside a branch, not the order.

Results
-------

Every run below but ``release_5`` has the same placement, from the checkout with the register
banks' clock gates; they differ from the clock tree stage on. ``hold_base`` is that checkout with
release 1.3's hold handling. ``hold_1`` has the three fixes without the functional-mode session at
the end of the ECO and with the SRAM level chosen at the first that met the repair margin.
``hold_2`` adds both and keeps 10 ps of skew for the routed wires, ``hold_3`` keeps 15 ps.

=========================================  =========  =========  ======  ======  ======
hold-delay cells at the top                release_5  hold_base  hold_1  hold_2  hold_3
=========================================  =========  =========  ======  ======  ======
scan hops, change of clock-gate branch     3946       35         7       4       5
scan hops, same branch                     523        430        32      32      31
SRAM inputs                                558        647        109     130     179
register D from a register                 178        81         11      10      7
register D from port snp_cmd               181        133        84      72      65
scan and lane inputs from scan_in          5          12         8       9       9
port buffers on rd*_data and rd*_valid     15         14         0       0       0
output ports                               5          2          2       2       3
all                                        5411       1354       253     259     299
``make top-hold``                          FAIL 4258  (not run)  FAIL 3  PASS    PASS
=========================================  =========  =========  ======  ======  ======

The drop from ``release_5`` to ``hold_base`` (5,411 to 1,354, most of it on scan hops across gate
branches) comes with the checkout's own changes since release 1.3 and was not traced further.
Against ``hold_base``, the shift margin and the recovery take out 809 cells, the ones that the
margins do not need there (545 of its 1,354 cells are needed). The SRAM schedule takes the SRAM
inputs from 411 needed cells to 179. ``hold_3`` has 5.5% of release 1.3's cells, within the target
of half.

Timing of ``hold_3`` against ``release_5``. Release 1.3's figures are from its sign-off extraction
and its own check logs, ``hold_3``'s from the flow's extraction of the final layout (the kit has one
set of extraction rules), with the lane's ``release_5`` layout in both.

============================================  ================  ================
figure                                        release_5         hold_3
============================================  ================  ================
flat setup, func SS                           +63.8 ps          +80.9 ps
flat hold, func SS / FF                       +40.2 / +11.3 ps  +29.1 / +10.9 ps
flat hold, shift SS / FF                      +36.6 / +9.1 ps   +29.1 / +5.1 ps
core_clk insertion, SS / FF (limit 350)       297.5 / 194.2 ps  295.0 / 192.9 ps
core_clk skew, SS / FF (limit 80)             32.0 / 20.0 ps    73.9 / 48.0 ps
worst clock slew, registers / SRAM pins (SS)  57.0 / 44.6 ps    50.1 / 44.2 ps
============================================  ================  ================

The skew now runs from ``u_psum.g_slice[6].u_ram.u_macro/wclk`` at 221.0 ps to a ``u_psum`` adder
register at 295.0 ps (SS). The clock checks and flat timing pass at both corners.

The check
---------

``make top-hold`` runs ``scripts/top_hold_check.tcl`` once in each mode on a final top, with the
flow's margins, and fails if any hold-delay cell, a port buffer sized to one included, could go or
be one size smaller in both modes at SS and FF. A port buffer may only go back to BUFx2.

.. code-block:: text

    top hold: PASS none of 299 hold-delay cells can go or shrink in both modes at SS and FF (margin 10 ps, 15 ps on shift-mode paths from input ports)

On ``release_5`` it fails, on ``hold_1`` it found three snoop-input cells that shift mode's new cells
had made spare, which the functional-mode session now takes. ``make top-hold-bad`` gives it two
registers with two HB4 cells between them and passes only on the check's failure:

.. code-block:: text

    top hold: FAIL 2 of 2 hold-delay cells can go or shrink in both modes at SS and FF

Open points
-----------

- Flat shift-mode hold at the snoop inputs is +5.1 ps at FF (``snp_cmd[55]``), where the top alone
  keeps the 15 ps margin. The flat port reference still comes about 10 ps earlier than the top
  alone's. A flat run of ``release_5`` today puts that reference far earlier again (92.9 ps against
  202.4 ps at FF on ``snp_cmd[31]``) than the hold report of the release did (190.2 ps), which was
  not resolved. The shift-mode budget of the snoop inputs was therefore left at 0 ps.
- The SRAMs now set the early end of the core_clk skew: 73.9 ps of the 80 ps limit at SS. The
  clock tree stage bounds them on its own estimate, which differed from the routed wires by 10 to
  12 ps.
- 179 cells stay on SRAM inputs. Each SRAM climbs until the next level breaks the 60 ps slew or the
  skew bound (the log lines above); one more level would need the upper nets rebuffered.
- The shift-mode ECO first puts back about 300 cells that the functional recovery took, then takes
  most of them out again. One session timing both modes would avoid that.
- ``make top-hold`` and the functional-mode session of the ECO use the top alone. Its figures are
  not compared with sign-off's, since no whole sign-off of these runs was made.
