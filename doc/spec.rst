Tianguis-NDP specification
==========================

Tianguis-NDP is the rank-level gather-reduce scheduler for one DDR5
subchannel (two ranks, 64 banks) of the recommendation-inference DIMM
buffer chip. It snoops the host's command stream, claims the command slots
that the host leaves empty, and uses them for ACT, RD and PRE to the
banks that the host has handed over (the NDP banks). The read data comes
back from the PHY on two lanes with forwarded clocks, is corrected by
SEC-DED, and its BF16 elements are added into FP32 partial sums held in
eight two-port SRAMs. The host reads finished sums as 64-byte bursts on the
256-bit result port.

The chip carries two blocks, one per subchannel. The target is ASAP7 at an
800 MHz core clock at the slow corner (SS, 0.63 V, 100 C), about 50,000
instances and 9 SRAM macros. What is seen at the ports and registers is
fixed in *Tianguis-NDP interface*, and the signals between units in
*Tianguis-NDP units*. This note gives the structure, the floorplan, the
clocking and the sizes and margins that follow from them.

Function
--------

- Command path (west half). ``ndp_snoop`` decodes all four DRAM clocks of
  a snoop word and keeps two register copies, one for the bank table and
  one for the claim logic. ``ndp_bank_table`` holds the open row and
  timers of the 64 banks and the rank and bank-group timers, updated by up
  to four host commands and one block command a cycle. ``ndp_slot_pred``
  predicts empty slots from the host's recent history. ``ndp_opq`` holds
  several descriptors and offers candidate commands. ``ndp_issue`` claims
  slots, cancels a claim that a host command in the look-ahead makes
  illegal, drives ``cmd_out``, and keeps the tag FIFO and the credits.
- Read path (south, then centre). Each ``ndp_rdlane`` captures its lane on
  ``rclk``, crosses to ``core_clk`` through an 8-entry asynchronous FIFO,
  and decodes four beats a cycle. ``ndp_rdbuf`` holds the decoded words,
  and ``ndp_merge`` starts a burst only when all four of its words are
  present.
- Reduce and store (east half). ``ndp_reduce`` has ``NUM_LANES`` BF16 +
  FP32 adders. ``ndp_psum`` runs the read-add-write loop on the eight
  psum macros, with forwarding for rows still in flight. ``ndp_result``
  answers host RDs in the result window.
- ``ndp_regs`` synchronizes the register port, holds the control and
  status registers and gives access to the descriptor SRAM.

The block issues commands only to NDP banks, and only while NDP mode is on.
The host keeps its refresh and all-bank commands to the programmed refresh
window and starts each window with a precharge of the banks it refreshes.
The block sends no command whose tRAS, tRTP or tRP could reach into the
window, so the host's precharge closes any row that the block left open.
A host command beyond the look-ahead that breaks a timing rule against the
block's commands is a late conflict and aborts the operation whose read it
touched. A Murphi model of the slot protocol checks these rules, and a
second one checks the psum pipeline (``make model``).

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - cells in lanes_4
   * - top
     - ``tianguis_ndp``
     - 1
     - about 40,000
     - 55,893
   * - read lane (hardened)
     - ``ndp_rdlane``
     - 2 (``u_rdlane0``, ``u_rdlane1``)
     - about 5,000 each
     - 4,946 each

The read lane holds everything on a forwarded clock, so each rclk tree is
built inside one small block next to its pins. It does not depend on
``NUM_LANES``.

``NUM_LANES`` is 4, 8 or 16, the divisors of a psum row's 16 elements, so
that each reduction lane stays with one macro. It was planned at 8 and set
to 4 after the first synthesis, as the value whose cell count over both
levels (buffers and ties aside) comes nearest 50,000. The plan estimated
about 37,000 cells at 4 lanes, 45,000 at 8 and 61,000 at 16.

Synthesized size
~~~~~~~~~~~~~~~~

At ``NUM_LANES`` = 4 the design has 65,785 cells over both levels, the top
and two lanes, buffers and ties aside (run lanes_4 of *Reduction lanes from
the first synthesis*, with 74,486 at 8 lanes and 92,586 at 16). That is 32%
above the planned 50,000. The count is what synthesis gives. No logic was
added or removed to bring it nearer the plan.

The RTL grew after that run. The synthesis of the release run release_2
gives 59,658 cells at the top (sign-off's count, without the nine macros
and the two lane instances) and 4,964 in each lane, 69,505 over both
levels by sign-off's own count. Release 1.2 keeps that layout and adds the
functional ECO's 5 cells at the top; sign-off's count now reads a new
synthesis of the changed RTL, which gives 59,816 at the top (record_4).
Release 1.6 builds the RTL with the write rule and the mends listed among
the changes after the freeze: 64,208 cells and 14,377 flip-flops at
the top (record_13), against 60,170 and 13,987 with the write rule alone,
most of the growth in the bank table's wider timers and the issue logic's
wait counts. The split below is still unit_counts_1's.

The flow synthesizes the top flat, so the split by unit below comes from a
second synthesis for counting only (``make unit-counts``, run unit_counts_1), with the flow's
libraries, dont-use list, constraints and ``NUM_LANES`` = 4, that keeps
each unit as a module. It ran on the RTL of the release run. Its top has
60,657 cells and 13,978 flip-flops, counted as synthesis reports them, buffers,
ties and macros included. Across the kept unit borders nothing is
optimized, so that, the 11 macro and lane instances aside, it lies 988
cells above the flat netlist of release_2.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - cells
     - flip-flops
     - share of the top's cells
   * - ``u_bank_table``
     - ``ndp_bank_table``
     - 28,486
     - 4,656
     - 47.0%
   * - ``u_psum``
     - ``ndp_psum`` (8 psum macros)
     - 6,575
     - 1,679
     - 10.8%
   * - ``u_issue``
     - ``ndp_issue``
     - 5,636
     - 706
     - 9.3%
   * - ``u_rdbuf``
     - ``ndp_rdbuf``
     - 4,907
     - 3,132
     - 8.1%
   * - ``u_reduce``
     - ``ndp_reduce`` (4 adders)
     - 4,871
     - 933
     - 8.0%
   * - ``u_regs``
     - ``ndp_regs`` (descriptor macro)
     - 2,793
     - 653
     - 4.6%
   * - ``u_result``
     - ``ndp_result``
     - 1,811
     - 1,028
     - 3.0%
   * - ``u_opq``
     - ``ndp_opq``
     - 1,565
     - 334
     - 2.6%
   * - ``u_merge``
     - ``ndp_merge``
     - 1,554
     - 281
     - 2.6%
   * - ``u_slot_pred``
     - ``ndp_slot_pred``
     - 1,114
     - 242
     - 1.8%
   * - ``u_snoop``
     - ``ndp_snoop``
     - 982
     - 330
     - 1.6%
   * - rest of the top
     - clock multiplexers, reset synchronizers, the two lane instances
     - 363
     - 4
     - 0.6%
   * - top
     - ``tianguis_ndp``
     - 60,657
     - 13,978
     - 100%
   * - ``u_rdlane0``, ``u_rdlane1``
     - ``ndp_rdlane``
     - 4,964 each
     - 1,899 each
     - second level

The lane's figures are those of its own synthesis, as signoff_6 checked it.

The lanes came out at their planned 5,000 cells, and the excess of about
20,000 cells lies in the top. The bank table alone holds 47% of the top's
cells. Each of the 64 banks keeps its open row (18 bits) and three
timers, which any of four host commands and one block command can update in
a cycle, and every bank carries its own compare and select logic for that.
The read buffer holds
the most flip-flops after it (12 words of 129 bits for each lane), and the
four adders of ``ndp_reduce`` take 4,871 cells and grow with
``NUM_LANES``. Registers kept under their RTL names for sign-off add about
5% overall.

Outline
~~~~~~~

The outline is a rectangle of 1.6:1 with its long side south, sized at 52%
utilization over the cells of both levels and the macros:

.. code-block:: text

   A = (N * a + A_macros) / 0.52        core area, um2
   H = sqrt(A / 1.6),  W = 1.6 * H

``N`` is the cell count of both levels and ``a`` the mean cell area,
taken as ``a`` = 0.19 um2 until synthesis gives it. That assumes about 35%
scan flip-flops (``SDFHx1``, 0.36 um2), because the read buffer, the lane
FIFOs and the bank table are register-heavy, and the rest near 0.09 um2.
The macros take 8 x 8.36 x 33.6 + 16.72 x 42 = 2,950 um2.

First figure, N = 50,000: A = (9,500 + 2,950) / 0.52 = 23,900 um2, so the
outline is about 196 x 122 um. The first synthesis replaces ``N`` and
``a`` and the floorplan script recomputes the outline from the same
formula.

The read lane is sized the same way. About
2,150 of its 5,000 cells are flip-flops (1,450 on rclk, the rest in the FIFO
read side, synchronizers and decoder pipeline), so ``a`` is near 0.21 um2
and its area about 2,000 um2. It is wide and flat for its 163 south pins,
at 2:1, about 63 x 32 um.

Floorplan
---------

The floorplan follows the data flow. The scripts find their objects by
query.

- West half: the snoop and command-out registers at the west pins, the
  bank table in the middle of the west half between the snoop registers
  and the issue logic, and the descriptor SRAM in the north-west corner,
  pins facing east, between the register port and the operation queue.
- South edge: read lane 0 just west of the middle and read lane 1 just
  east of it, each above its pins. The capture registers sit in the first
  rows beside the pins. The read buffer and the merge are directly north
  of the lanes, near the centre.
- East half: the eight psum slices (macro, reduction lane, forwarding
  stage) in a band between the merge and the result pins, each reduction
  lane at its macro's pin edge (west, M4). The result registers run along
  the east edge.
- North: the register port synchronizer and the control registers.
- Clock, reset and test pins stand on the south edge between the two
  lanes. Each clock multiplexer is placed beside its pin, the rclk
  multiplexers just west of their lanes.

Pins
~~~~

Pins on the west and east edges are on M4 and those on the north and south
edges on M5, both at 0.048 um track pitch.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - mean pitch
   * - west
     - ``snp_cmd``, ``snp_valid``, ``cmd_out``, ``cmd_claim``
     - 130
     - 0.94 um over 122 um
   * - east
     - ``res_data``, ``res_valid``
     - 257
     - 0.47 um over 122 um (about 10 tracks)
   * - south, under each lane
     - ``rdN_data``, ``rdN_valid``, ``rclkN``, ``rrstN_n`` for N = 0, 1
     - 2 x 163
     - 0.39 um over each lane's 63 um (8 tracks)
   * - south, between the lanes
     - ``core_clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - set by the gap between the lanes
   * - north
     - register port
     - 83
     - 2.4 um if spread over the whole 196 um

The read lane has 163 pins on its south edge (``phy_data``, ``phy_valid``,
``rclk``, ``rrst_n``) and 146 on its north edge (138 of the ``lw_`` word,
``core_clk``, ``rst_n``, ``test_mode``, ``scan_en`` and four scan pins).
Each top pin of a lane stands straight below the lane's matching pin. The
densest edges, the lanes' south edges, still have 8 tracks per pin, so pin
access sets no limit on the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - chip PLL, a quarter of the DRAM clock
     - 1.25 ns
     - everything outside the lanes' rclk side, and the psum and
       descriptor SRAMs
   * - ``rclk0``, ``rclk1``
     - PHY, forwarded with lane 0 or 1
     - 1.25 ns
     - the lane's capture register and FIFO write side
   * - ``scan_clk``
     - chip test control
     - 10 ns
     - every register in shift mode

``core_clk``, ``rclk0`` and ``rclk1`` have one source but drifting phase,
so they are asynchronous to each other. The only crossings are the two lane
FIFOs (Gray pointers through ``ndp_sync``), the lane reset flag and the
register port. Each root clock passes one ``ndp_clk_mux`` at the top, next
to its pin, where ``test_mode`` selects ``scan_clk``. The read lane's
``rclk`` and ``core_clk`` pins take the multiplexed clocks.

Clock gates (``ndp_clk_gate``) sit on the register banks of the top's
``core_clk`` units and on the lanes' FIFO storage. At the top, 257 gates
clock 12,635 of the 13,986 registers: each bank's state and its timers,
the bank group, rank and bus timers and the registered host hits of the
bank table, the snoop's port and decode registers, the slot predictor's
counters, the merge's queue, burst and element registers, the psum
slices' hold, write and capture registers and the adder inputs, the
issue logic's claim, command, tag and wait registers, the register
file's configuration, status and counters, the operation queue, the
reduction lanes, the read buffer entries and the result registers. A
gate's enable covers every cycle in which a register behind it can
change, so every register keeps its own next-state logic. Their test
enable is ``scan_en | test_mode``, and each enable includes its domain's
reset so that the synchronous reset reaches the registers behind the
gate. The gated groups and those left on the free clock, with their
reasons, are listed in *Clock gates of the top's register banks*.

rclk tree
~~~~~~~~~

The limit is 150 ps of insertion from the top's ``rclkN`` pin to the lane's
registers, with at most 30 ps of skew inside the lane. The plan's design
target is 125 ps. Each lane tree drives 1,423 registers: 157 capture
flip-flops, 1,248 FIFO storage flip-flops behind 8 clock gates (one for each
entry), and 18 pointer and reset-synchronizer flip-flops. Every one of them
lies three stages below the lane's pin, after the top's multiplexer
(``AO22``, the kit has no ``MUX2``): a root buffer, a clock gate or a branch
buffer, and a leaf buffer, all SLVT and routed on M5 and M6.

.. list-table::
   :header-rows: 1

   * - part
     - at SS (release 1.3)
   * - top pin, multiplexer, wire to the lane's root
     - 38 ps
   * - lane root
     - 29 ps
   * - gate or branch with the root net
     - 35 to 40 ps
   * - leaf and its wires
     - 20 to 34 ps
   * - latest register
     - 140.1 ps (``rclk0``), 141.6 ps (``rclk1``), release_5

The structure, the figure of each stage at SS and FF and why the tree does
not reach 125 ps stand in *Read lane, register port and clock wrappers*,
section rclk tree. Release 1.2's tree had no gates and measured 134.9 ps.

Lane input hold
~~~~~~~~~~~~~~~

Lane data changes no earlier than 100 ps after the ``rclkN`` edge at the
pin and is settled 450 ps after it. The ports are timed against the clock
at the pin, so the tree's insertion ``L`` counts in full. With an input
path delay ``d`` and the capture register's hold time ``th``:

.. code-block:: text

   hold slack  = 100 + d - (L + th + 8)
   setup slack = 1250 + L - (450 + d + tsu + 35)

Hold binds at the slow corner, because the 100 ps window does not scale
with the corner and ``L`` does. The top's port buffer and wires give ``d``
a part outside the lane (at least 15.6 ps at FF in record_9), and the
top's multiplexer a part of ``L`` (at most 24.4 ps). The lane is therefore
timed alone from 80 ps after ``rclk`` at its own pins, the binding corner's
91.2 ps less 10 ps for a change of the top and 1.2 ps more (*Read lane,
register port and clock wrappers*, section Timing of the PHY inputs). Against that budget and its 12 ps repair margin each of the 157
lane inputs that carry data needs one delay cell at SS, its port buffer
sized to a hold-delay cell. Setup has about 550 ps to spare at SS.

core_clk tree
~~~~~~~~~~~~~

The limits are 350 ps of insertion and 80 ps of skew at SS, counted over
all ``core_clk`` sinks of both levels and the SRAMs' clock pins, so that
the block matches its PHY and command-path neighbours. The design target
is 330 ps. The sign-off's clock figures count only the top's registers, so
a project script (``make clocktree``) measures insertion and skew over both
levels from flat timing.

The top's tree drives 13,986 registers, the nine SRAMs (17 clock pins) and
the two lanes' ``core_clk`` pins. In release 1.4, 12,635 of the registers
sit behind 257 clock gates (``ndp_clk_gate``), which drive 8 to 596
registers each, and 199 of the gates drive 40 registers or fewer. Each
lane's ``core_clk`` tree (FIFO read side, synchronizers, decoders, 476
registers) is built in the lane run, and its insertion comes to the top
through the lane's Liberty, so that the top's tree reaches the lane pin
that much earlier (194.2 ps at SS).

Structure
^^^^^^^^^

The latest gated registers lie eight stages below the pin: the
multiplexer, the root, four buffer levels, the gate and a leaf buffer. The
latest ungated registers lie seven stages below it, and their leaf drives
more pins, which takes up most of the gate's delay. Gated registers near
the root, or behind the large result and reduction-lane gates, also lie
seven stages down. Every clock cell is SLVT and routed on M5 to M7.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - gated (ps, SS / FF)
     - ungated (ps, SS / FF)
   * - top pin and port wire
     - the SDC's BUFx4 driver at ``core_clk``
     - 23.6 / 12.1
     - 23.6 / 12.1
   * - multiplexer
     - ``ndp_clk_mux`` (AO22x2, SLVT) beside the pin
     - 29.3 / 17.0
     - 29.3 / 17.0
   * - root
     - BUFx24 and its net
     - 25.9 / 16.2
     - 25.9 / 16.2
   * - branches
     - three levels of BUFx16f and BUFx12f, with their nets
     - 130.3 / 94.3
     - 126.1 / 89.2
   * - last branch
     - BUFx6f, beside the gate or the leaves
     - 31.2 / 21.8
     - 38.8 / 24.7
   * - gate
     - ICGx8DC (SLVT) with its clock net
     - 20.7 / 11.9
     - none
   * - leaf
     - BUFx8 with its nets, up to about 40 registers
     - 30.3 / 20.2
     - 46.7 / 29.0
   * - latest register
     -
     - 291.3 / 193.5
     - 290.4 / 188.2

The rows follow the latest gated register at SS (``u_psum.g_lane[3]``
behind its adder gate) and the latest ungated one
(``u_psum.g_lane[2].s0_row``) of run ``core_tree_3``, timed at the top
with the flow's extraction and the SDC's derates. The earliest top register
is at 257.1 ps at SS and 163.4 ps at FF, so the top's registers alone span
34.2 ps at SS. The SRAM clock pins lie between 214.7 and 290.9 ps at SS
(139.9 and 189.0 ps at FF), because the clock-tree stage hangs each SRAM's
leaf up to three levels above the register leaves for the hold of its
inputs.

Eight stages at 20 to 45 ps each, with the pin and the wires of a
228 um by 142 um die, give about 290 ps, which leaves 40 ps to the design
target. The skew of the registers alone is about 35 ps. The SRAMs' early
leaves widen it: in ``core_tree_3`` each SRAM could lead the registers'
latest arrival by 65 ps at the clock-tree stage, and the skew came to
76.7 ps at SS on the flow's extraction, 3 ps inside the limit, since the
routed wires put one SRAM clock 8 to 12 ps earlier than the stage's
estimate. Each SRAM is therefore held to at most 55 ps ahead, which keeps about 10 ps for
sign-off's extraction.

Flat over both levels on sign-off's extraction (``make clocktree``, run
release_6), the tree measures:

======  =========  =======  ======================
corner  insertion  skew     sinks
======  =========  =======  ======================
SS      295.9 ps   49.6 ps  14,955 (17 macro pins)
FF      191.9 ps   34.6 ps  14,955 (17 macro pins)
======  =========  =======  ======================

The earliest sink at SS is a psum SRAM's write clock (246.2 ps), the
latest a bank timer behind its gate (295.9 ps). Release 1.3, with 31
gates, measured 297.5 ps and 32.0 ps at SS and 194.2 ps and 20.0 ps at
FF.

How the tree is built
^^^^^^^^^^^^^^^^^^^^^

The tree builder takes the whole tree, the gated branches included, and
no net list is given to it, because with one it leaves the nets behind
the gates without a tree and does not balance them. Before the build, the
clock-tree stage does two things:

- Every ``ndp_clk_gate`` cell is swapped from the wrapper's ICGx2 (RVT) to
  the kit's ICGx8DC (SLVT), the same function with the same pins, as the
  read lane does. The RTL and the wrapper keep ICGx2, and ``ICG*`` stays
  out of synthesis and repair.
- Every gate of up to 40 registers gets a BUFx8 leaf buffer of its own
  between the gate and its registers.

After the build, every gate's output net must drive buffers only.
Registers left on a gate's net get a leaf buffer of their own, and a gate
whose net still drives a register or macro pin directly stops the stage
with an error and a non-zero exit. ``make clocktree`` checks the same on
the routed netlists, and ``make gated-nets`` on a top database. On
``core_tree_3`` no gated net needed a buffer after the build.

The gate cell was chosen by its delay into a light load, since each gate
drives one leaf buffer or a few branch buffers. At SS, with 40 ps of input
slew (ps):

=====================  ==========  ====  =====  =====  ==============
gate cell              clock pin   5 fF  10 fF  20 fF  slew at 20 fF
=====================  ==========  ====  =====  =====  ==============
ICGx2 (RVT), wrapper   2.0 fF      43.6  60.0   92.1   146.0
ICGx4 (SLVT)           2.1 fF      25.4  31.3   42.5   55.4
ICGx4DC (SLVT)         5.9 fF      18.9  24.6   35.6   54.0
ICGx8DC (SLVT)         5.9 fF      17.5  20.5   26.3   29.8
=====================  ==========  ====  =====  =====  ==============

Four trial builds on the partly gated RTL (182 gates, 5,241 ungated
registers, one placement) decided the steps. The figures are from
placement wires at SS over the top's registers and SRAM pins:

- ``trial_1``, the builder alone with the wrapper's ICGx2: 261 to 318 ps.
  The latest registers were behind the ``u_psum`` adder gates (57 and 60
  registers), whose ICGx2 drove one leaf in 43 ps.
- ``trial_2``, ICGx4DC gates: the builder left 27 gates of 8 to 24
  registers driving their registers directly. A leaf buffer added after
  the build put those registers at 304 to 312 ps, against 274 to 301 ps
  for the rest.
- ``trial_3``, ICGx4DC gates with the leaf given before the build: 284 to
  312 ps, and no gate left without a tree.
- ``trial_4``, ICGx8DC gates with the leaf before the build: 272 to
  295 ps. This is the flow's build.

A tree designed by hand, as in the read lane, was not needed. The
builder's spread with the gates in it stayed within the 40 ps that
``clock_max_skew`` asks, and the lane's reason for its own tree, a 150 ps
limit over four stages, does not apply here.

Clock gates and their enables
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A gate's clock pin comes a gate and a leaf (about 50 ps at SS) ahead of
its registers, which shortens the setup window of its enable by that much
and widens its hold window. Each enable must meet setup and hold at SS and
FF in functional mode, timed flat over both levels (``make
gate-enables-top``). Flat timing is used because the enables of the 24
read buffer gates start on the lanes' ``decode_valid_q`` registers, which
sit on each lane's own tree, and because the lanes' registers take part in
the top's tree. On ``core_tree_3`` the worst enable setup slack is
197.9 ps at SS (``u_snoop.u_word_gate``) and the worst hold slack 63.7 ps
at FF (``u_opq.u_bursts_gate``). A gate whose enable is held constant has
no enable check, and the check fails on it.

Scan chains and the gates
^^^^^^^^^^^^^^^^^^^^^^^^^

The four top chains are stitched after the first global placement, before
any tree exists. Each gate's registers run one after the other by
location, and the group goes into the location order of the ungated
registers at its centre. A chain then changes gate branch only on the way
into and out of a group, where the tree can clock the two registers of a
hop furthest apart. The chains keep their even lengths (3,496 and 3,497
flip-flops).

The placement of ``core_tree_3`` was also stitched by location alone and
taken through the same flow. Figures are from ``make scan-hops`` on the
global-route and the final database of each:

=======================  =========  ===================  ===================
order                    hops that  hold-delay cells on  hold-delay cells on
                         change     them, global route   other hops, global
                         branch     / final              route / final
=======================  =========  ===================  ===================
by location alone        7,435      2,727 / 1,937        68 / 44
by gate group            336        10 / 4               40 / 32
=======================  =========  ===================  ===================

Traced through the routed tree, the order by location has 7,384 such hops.
Stitched by location alone, the worst functional hold after the ECO stage
was 1.3 ps in the flow's own report, against 9.6 ps by gate group. Flat
timing of ``core_tree_3`` gives 10.9 ps at FF, on a scan hop inside
``u_snoop`` (``carry_q`` to ``cl_rank_mask[0]``).

Ports
-----

Port budgets count from the mean clock arrival at the port registers, so
the tree's insertion is outside them. The port registers sit at their pins.

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside the block for setup
   * - ``snp_*``
     - input 600 ps
     - 1250 - 600 = 650 ps, less 35 ps, so 615 ps for the path from the
       pin and the snoop register's setup
   * - ``cmd_*``
     - output 560 ps
     - 1250 - 560 - 35 = 655 ps for clock to output and the path to the
       pin
   * - ``res_*``
     - output 500 ps
     - 1250 - 500 - 35 = 715 ps for clock to output and the path to the
       pin
   * - ``rd0_*``, ``rd1_*``
     - valid 100 to 450 ps after ``rclkN`` at the pin
     - see lane input hold above
   * - ``reg_*``
     - asynchronous
     - bounded by ``set_max_delay``, see below

``reg_req`` enters through ``ndp_sync``, and ``reg_we``, ``reg_addr`` and
``reg_wdata`` are sampled only after ``reg_req`` has been seen, when the
handshake holds them stable. Their paths to the first register are bounded
to one period (1.25 ns) without hold checks. ``reg_rdata`` is loaded at
least one cycle before ``reg_ack`` rises, and both outputs are bounded to
one period from their register to the pin. ``rst_n``, ``rrst0_n`` and
``rrst1_n`` enter their reset synchronizers and get the same bound.
``rst_n`` also clears ``reg_ack``, ``cmd_claim`` and ``res_valid``
directly (section Resets), and the constraints bound these paths by a
maximum delay.

Read round trip and the read buffer
-----------------------------------

A credit is taken when ``ndp_issue`` claims a slot for a RD, given back on
a cancel, and otherwise returned when the merge has consumed or discarded
the burst. The read round trip ``R`` is that loop, counted from the claim
of slot T in cycle T - 5 (when the host's word for slot T is at the snoop
pins) to the cycle in which the returned credit can be claimed again. It
takes CL 56 (14 core cycles), the longest PHY latency (4 cycles) and the
planned 8 lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - total
   * - claim to the RD's slot (command-path delay)
     - 5
     - 5
   * - CL 56
     - 14
     - 19
   * - PHY latency, longest
     - 4
     - 23
   * - second word of the lane
     - 1
     - 24
   * - rclk phase against ``core_clk``
     - 1
     - 25
   * - capture register, FIFO write and pointer
     - 2
     - 27
   * - write pointer synchronizer
     - 2
     - 29
   * - FIFO read register
     - 1
     - 30
   * - decoders (two stages, ``lw_`` registered)
     - 2
     - 32
   * - read buffer write
     - 1
     - 33
   * - merge start, first elements to the lanes
     - 1
     - 34
   * - rest of the burst, 32 / ``NUM_LANES`` - 1
     - 3
     - 37
   * - credit back at issue
     - 1
     - 38

So ``R`` = 34 + 32 / ``NUM_LANES``: 38 cycles at 8 lanes. The phase row
also covers the later of the two lanes, because both phases lie within one
cycle. The decoder depth is part of this budget, and a third stage takes a
cycle of the margin.

To sustain one burst per 32 / ``NUM_LANES`` cycles, ``R * NUM_LANES / 32``
bursts must be in flight. Each burst is two words per lane, so the read
buffer holds ``2 * ceil(Rs * NUM_LANES / 32)`` words per lane, where
``Rs`` = R + 2 = 36 + 32 / ``NUM_LANES`` is the sizing round trip (the
RTL's ``ROUND_TRIP``), and the credit count and the tag FIFO
depth are ``ceil(Rs * NUM_LANES / 32)``.

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - R
     - Rs
     - words per lane
     - credits
     - margin
   * - 4
     - 42
     - 44
     - 12
     - 6
     - 6 cycles
   * - 8
     - 38
     - 40
     - 20
     - 10
     - 2 cycles
   * - 16
     - 36
     - 38
     - 38
     - 19
     - 2 cycles

The margin is credits x 32 / ``NUM_LANES`` - R. At the planned 8 lanes the
buffer is 20 words a lane, 10 credits, and the 2 spare cycles also absorb
an occasional result read that takes the psum read port.

Throughput
----------

Every reduction lane adds one element a cycle, so a burst of 32 elements
takes 32 / ``NUM_LANES`` cycles: 4 at 8 lanes, half the subchannel's peak
read rate. The workload prints it as ``FIGURE burst_cycles``, and the goal
is ``burst_cycles * lanes`` <= 32. The rate holds only while the supply
keeps up:

- Descriptors. The register port needs at least 12 cycles per 64-bit
  descriptor, so vectors of at least 12 / (32 / ``NUM_LANES``) bursts are
  needed: 2 at 4 lanes, 3 at 8, 6 at 16. The workload uses 8.
- Banks. A vector of 8 bursts holds its bank for tRCD + 7 x tCCD_L + 1 =
  43 cycles, from its ACT to the slot after its last RD. If the next ACT
  waits for that, a burst takes 5.4 cycles. So ``ndp_opq`` holds several
  descriptors and activates the next vector's bank while the current one
  is read. RDs go out in descriptor and burst order.
- Bank groups. A vector lies in one bank, so its RDs are at least tCCD_L
  (4 cycles) apart. That is enough for 8 lanes. At 16 lanes the 2-cycle
  rate needs consecutive RDs in alternating bank groups, which in-order
  issue cannot give within one vector, and interleaving two vectors would
  change the order of additions that the interface fixes. It would also
  take the whole data bus. As the contract stands, 16 lanes reach 4 cycles
  a burst and miss the goal.
- Result reads take the psum read port first. The loop reads each row
  once for both halves, so at 8 lanes the port is busy two cycles in four
  and a result read normally finds a free cycle.

Resets
------

Each domain has an ``ndp_rst_sync`` (the top's ``core_clk``, and the
``rclk`` and ``core_clk`` sides of each lane), bypassed in ``test_mode``.
It asserts and releases the reset on a clock edge, so that no output word is
partly reset. Every other register resets synchronously from its domain's
synchronized reset or has no reset. The kit's scan flip-flops have no reset
pin.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - everything, both lanes' rclk sides included
     - 64 ``core_clk`` cycles, all three clocks running
   * - ``rrstN_n``
     - lane N's capture register and FIFO, both sides, then the whole read
       path after the hold
     - 16 ``rclkN`` cycles, ``rclkN`` and ``core_clk`` running

The output synchronizer (``u_out_rst_sync``) sets ``cmd_out`` to all ones
and clears ``cmd_claim``, ``res_valid`` and ``res_data`` two edges after
``rst_n`` falls, and releases them two edges after it rises. In functional
mode the data bits ``cmd_out`` and ``res_data`` therefore change only on
``core_clk`` edges. ``rst_n`` also clears the two qualifiers ``cmd_claim``
and ``res_valid`` directly, without a clock, so that no claim and no
result leaves the block from power-up, before any clock edge, while the
registers still hold their start values. Each qualifier is one bit, so no
word is ever partly reset. Between the fall of ``rst_n`` and the
synchronizer's edge ``cmd_out`` can still hold the block's last word while
``cmd_claim`` is already 0, and the buffer ignores ``cmd_out`` while
``cmd_claim`` is 0. The release stays on the synchronizer.

``rst_n``. Because ``rst_n`` clears ``cmd_claim`` at once, the last RD
that can reach the DRAM is one at the pins as ``rst_n`` falls, and its
second word is at the lane pins at most 19 cycles later. The lanes drop it
because they are in reset. The minimum length must exceed this and one
read round trip, so that no read issued before the reset returns after
it. 64 cycles covers R (at most 42) with more than 20 cycles to spare, and
also covers the synchronizers of all three domains and the register port.

Lane reset. ``lw_rrst`` reaches the core at most 5 cycles after
``rrstN_n`` falls (2 rclk edges, the phase and 2 synchronizer stages) and
stays high about as long as the reset, so 16 cycles is three times what
the core needs to see it. The rclk side raises its reset flag at least one
rclk cycle before its write pointer is cleared, and the core side stops
reading in the cycle in which it sees ``lw_rrst``. The jump of the write
pointer to 0 is not a Gray step, so it must never be read as words.

Lane-reset hold. While either lane is in reset, and for 48 cycles after
both are out, ``ndp_issue`` sends no ACT and no RD. PRE goes on, so that
rows can still be closed before a host refresh. Claims not yet at
``cmd_out`` are dropped, so the last RD's slot is at most one cycle after
the hold starts. From its slot a read needs CL + 14 cycles to reach the
read buffer, 28 at CL 56 (the table above, from CL to the buffer write).
The flush at the end of the hold therefore comes at least 20 cycles after
the last word of any earlier read at CL 56, and still after it at the
largest CL that *Tianguis-NDP interface* allows (section Registers), so
no word of it can arrive after the flush and be taken for a new burst.
Then both FIFO read sides, the read buffer, the merge and the tag FIFO are
flushed together and all credits are restored.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``rclk0``, ``rclk1``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all three multiplexers

Capture with ``test_mode`` = 1 and ``scan_en`` = 0 runs at the scan clock's
10 ns and is not a sign-off mode.

Flip-flops become the kit's scan flip-flops after synthesis, and the chains
are stitched after the first global placement, by location within each
clock gate's group of registers, so that few hops change gate branch. A chain stays on one clock tree, so no chain
inside the block needs a lockup latch, and it never ends on a
synchronizer's first stage. There are eight chains: four through the
top's ``core_clk`` registers and two in each lane, one for its rclk
registers and one for its ``core_clk`` registers (``scan_in`` bits 4 and 5
through lane 0, bits 6 and 7 through lane 1). Where the chip joins chains
of different trees, a lockup latch (``DLLx1``) goes between them.

In shift, ``scan_clk`` reaches a lane's rclk registers through the rclk
multiplexer and the lane tree, and its ``core_clk`` registers through the
whole ``core_clk`` tree, 45 to 155 ps later. The lane's shift-mode
constraints carry that latency difference between its ``rclk`` and
``core_clk`` pins, and flat shift-mode timing over both levels checks the
paths at both corners.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - count
     - wrapper
     - size
   * - partial sums
     - ``fakeregfile_128x64`` (1 read, 1 write port), 8.36 x 33.6 um
     - 8
     - ``ndp_psum_ram``
     - 128 rows x 64 bits each, 512 bits a row together
   * - gather descriptors
     - ``fakeram_256x64`` (1 port), 16.72 x 42 um
     - 1
     - ``ndp_desc_ram``
     - 256 descriptors of 64 bits

Element e of a psum row lies in macro e mod 8, 32-bit half e div 8. The
write port has a 32-bit half mask. At 8 lanes reduction lane i works on
macro i. At 16 lanes lanes i and i + 8 share macro i, and at 4 lanes lane
i works on macros i and i + 4. Each macro sees at most one row per cycle.

Both macros have all signal pins on their west edge (M4) and a single
typical Liberty view, used at every corner, so they are timed with a 10%
derate. The slack of the paths into and out of the macros, the power
figures and the IR drop that rest on them are estimates. The kit's model
of ``fakeregfile_128x64`` has the wrong ports, so the project writes its
own.

Power, IR drop and threshold voltages
-------------------------------------

Static IR drop is at most 3% per rail, and the drops of the two levels add.
The top gets 2%, from the supply feed points to each cell and macro
and to the read lanes' supply pins, and 1% to the read lane inside. At
0.63 V that is 12.6 mV and 6.3 mV. The plan took 2.0 mW for each two-port
macro and 1.5 mW for the single-port one, 17.5 mW together. Sign-off takes
the macros' power from their typical view, about 4.5 mW for each psum
macro and 2.3 mW for the descriptor macro (37.9 mW together, from the
run's list of instances), and adds to each copy the plan's figure, which
the top's limits give as ``macro_mw``. The macro group of its summary is
therefore the nine macros' views, the plan's 17.5 mW and the two lanes at
their own run's power: 37.9, 17.5 and 6.1 mW of 61.5 mW in signoff_7, and
37.9, 17.5 and 3.3 mW of 58.7 mW in release_5 (*Power trace of release
1.3's top*). The SRAMs are counted twice, and the static IR drop at the
top (1.92% against 2% in release_5) is computed at that power, so it is a
pessimistic estimate. In release_5 the top's own cells draw 16.5 mW, of
which 9.1 mW is the internal power at the registers' clock pins and 3.9 mW
the clock tree.
The cells' power comes from the workload's activity.

SLVT cells are at most 35% of the cells of each level. They are used for
the rclk clock buffers and on paths that do not close in LVT (the psum
loop, the snoop fan-out to the bank entries, the decoders). A project
script counts the share on the routed netlists.

Spare cells, decap and the metal revision
-----------------------------------------

Both levels are built as a base for metal-only changes. A fix found after
the base masks are made must then cost only metal masks, so each level
carries spare cells spread over its rows, decap in the free sites, and the
top a metal revision field that such a change sets.

Spare cells
~~~~~~~~~~~

A group holds what the fixes that we can foresee would take. Release 1.2's
PREpb change needed one INV, two AOI22 and two AO21, and the register
write rule, which release 1.5.1 made as a metal-only change, took 14 cells
of two neighbouring groups, the spare flip-flop among them. The kit has
no MUX2, so AO22 and AOI22 stand in for one, and XOR2 serves a compare or a
parity bit. One spare flip-flop per group lets a fix add a pipeline register or a
state bit.

.. list-table::
   :header-rows: 1

   * - kind
     - cell (LVT)
     - top, per group
     - read lane, per group
   * - ``inv``
     - INVx2
     - 2
     - 2
   * - ``buf``
     - BUFx2
     - 1
     -
   * - ``nand2``
     - NAND2x1
     - 2
     - 1
   * - ``nor2``
     - NOR2x1
     - 2
     - 1
   * - ``and2``
     - AND2x2
     - 2
     - 1
   * - ``or2``
     - OR2x2
     - 1
     -
   * - ``ao21``
     - AO21x1
     - 2
     - 1
   * - ``aoi22``
     - AOI22x1
     - 2
     - 1
   * - ``ao22``
     - AO22x1
     - 1
     -
   * - ``oai21``
     - OAI21x1
     - 1
     -
   * - ``xor2``
     - XOR2x1
     - 1
     -
   * - ``flop``
     - SDFHx1
     - 1
     - 1
   * - tie
     - TIELOx1
     - 1
     - 1

Cells are named ``spare_<group>_<kind>_<n>`` and the group's tie
``spare_<group>_tie``. They are LVT, the flavour of most of the logic
around them: a path that takes a spare must meet timing with it, and SLVT
would leak about four times as much for every spare that is never used.

A spare gate has every input on its group's tie and its output unread. The
gates and the tie are ``dont_touch`` in the layout database, so no repair
stage sizes, buffers or removes them. A spare flip-flop must work in both
modes once a fix takes it, so it has a rule of its own: its data input is
on the tie, its clock on a leaf of ``core_clk`` below no clock gate, and
its scan pins on a chain. The flip-flops are left free for the tree
builder, which takes them as sinks of the ungated branch. A fix then
changes no cell or sink of the tree and loses no shift coverage. The
groups are added at the start of the stitch stage, right after global
placement, so that the chains order the spare flip-flops with the rest.
They run as a group of their own in the chains, so that only the hops into
and out of that group change clock branch.

No standard-cell site may lie farther than 20 um (Manhattan) from the
centre of a complete group at the top, 14 um in the lane. The flow starts
the groups on a grid of 18 um (12 um in the lane) and adds one where a row
sample still lies farther than 18 um (12 um), which leaves legalization
2 um. The spacing follows from a wire budget: a spare NOR2 taken between
a register and its load, each 16 to 20 um from the spare, adds at most
78.2 ps at SS (``make spare-reach``, seven samples on the placement
parasitics of record_10), so a path with 80 ps to spare can take any
spare within the spacing. The top's groups avoid the band
between the south PHY ports and the lanes' pins (12 um either side of each
lane, up to 12 um above the south edge), where the PHY ports' buffers
stand. The lane's groups avoid its capture rows.

In record_10 this gives 97 groups at the top, 1,843 cells and 203.7 um2
or 1.87% of the top's standard-cell area (10,886 um2, fill, decap and taps
aside), and 18 groups in the lane, 162 cells and 18.4 um2 or 1.87% of its
area. The share is set by the spacing, which the floorplan's SRAM columns
and lanes break into many small regions: a grid alone would need about 75
groups at the top. ``make spares`` checks every spare against its kind's
rule and every site against the spacing (worst site 18.3 um from a group
at the top, 12.6 um in the lane).

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The kit's DECAP cells have no Liberty view, so sign-off's power and IR
figures count them as nothing. Their capacitance and leakage come from the
kit's extracted SPICE netlists and device models in ngspice (``make
decap-spice``, ``runs/decap_cells.tsv``): the AC admittance between the
rails at 1 GHz and the devices' leakage currents, at TT (0.70 V, 25 C) and
SS (0.63 V, 100 C). These are estimates from the kit's models. We use the
RVT cells, which give within 2% of SLVT's capacitance per um2 for half
its leakage: DECAPx10 gives 5.36 fF at TT (4.65 fF at SS) and leaks
0.016 nW (0.020 nW at SS).

The amount is one cycle's switched capacitance of the top's cells. The
power trace of release 1.4 puts 8.8 mW of switching power in the top's
cells at TT, 15.7 pC a cycle at 0.7 V and 800 MHz, or 22.4 pF. The lane's
1.6 mW gives 4.1 pF. Each level is cut into tiles of 10 um, and each tile
takes a share in proportion to its switching: per cell 2.98 uW for a clock
buffer, 1.98 uW for a clock gate, 0.28 uW for a register and 0.05 uW for
other logic (the trace's means), and each SRAM's power under the plan
(2.0 or 1.5 mW) spread over the tiles along its edges. What finds no room
in its tile goes in a second pass to the tiles with room left, by the same
weights. In record_10 the top takes 8,881 decap cells, 1,272.8 um2 and
19.1 pF at TT (85% of the plan; 16.6 pF at SS), and the lane 1,511 cells,
240.3 um2 and 3.67 pF (90%). The rest finds no room outside the ECO zones
with 40% of every gap kept free. The top's decap leaks 57 nW at TT and
68 nW at SS, the lane's 11 and 13 nW, under 0.01% of the top's leakage.
The layout tool's own decap command places by a static IR map,
which does not follow the switching, so the flow places decap by this pass
of its own. No tool here computes dynamic drop, so we claim no figure for
it.

The ECO stage still places hold-delay cells and port buffers after
detailed routing, and legalizes several times. Decap placed after it would
need the wires under it routed again. So decap goes in at the start of the
detailed route stage, before routing, and is FIRM, so that every later
legalization works around it and the router sees it. None goes into the
zones where the ECO stage places cells: 8 um along the core's edges (port
buffers, the south-edge scan ports and the snoop inputs' registers), 10 um
around each SRAM (its input pins) and each lane (the lane pins), 1 um
around each clock gate, the PHY band above, and in the lane its capture
rows, 3 um along its edges and 2 um around its gates. Those zones keep
every free site. Elsewhere each gap between cells keeps at least 40% of
its width free. ``make decaps`` shows that no decap moved between the
detailed route stage and the final database, and that no routed wire on
M1 or V1 touches one.

Metal revision
~~~~~~~~~~~~~~

``CAPABILITY`` [31:24] reads the metal revision, 1, the revision of the
register write rule. Each bit is driven by a tie cell of its own in
``ndp_metal_rev`` (TIEHI for bit 0, TIELO for the others), with a tie of
the other value beside it whose output is unread. Synthesis keeps both as
cells and keeps each bit's net, so that the read multiplexer reads the bit
from its tie and no constant is folded into it. The flow places the unused
tie beside the one that drives after the first legalization, and keeps both
``dont_touch`` and fixed, within 3 um of each other (0.16 to 0.27 um in
record_10). A metal-only change sets a bit by moving its net to the other
tie.

The register write rule
~~~~~~~~~~~~~~~~~~~~~~~

``ndp_issue`` and ``ndp_bank_table`` read ``TIMING0`` to ``TIMING3`` and
``BANK_MASK_LO``/``_HI`` live, so ``ndp_regs`` takes a write of these six
registers only while ``STATUS.RELEASED`` is 1 (*Tianguis-NDP interface*,
section Registers). At any other time the write is dropped and sets
``STATUS.REFUSED`` [5], which a ``CONTROL`` write and ``rst_n`` clear.

One condition serves both groups, and "only while NDP mode is off" would
not be enough. After ``NDP_EN`` falls the block still closes its rows on
its tRAS, tRTP and tWR timers and raises ``RELEASED`` tRP after its last
PRE, so a timing write taken in that wind-down could shorten tRP and let
the host into a bank too early, and a mask write could take a bank with an
open row out of the mask.

Each of the six registers loads only when its write comes with
``RELEASED``, and ``REFUSED`` is a register of its own. Its next state
gives the clear priority over the set, although the two never meet, since
one access has one address. ``CAPABILITY`` [31:24] reads 1 (section Metal
revision).

Timing risks
------------

- Snoop fan-out. Up to four decoded commands reach 64 bank entries and
  the cancel in one cycle. The design keeps two register copies of the decode, a
  registered bank decode, and the bank table between the snoop pins and
  the issue logic.
- Read-add-write loop. It stays within each slice, and the forwarding
  compare uses registered row addresses, never a path across the outline.
- Lane hold. The tree is kept near 125 ps and the capture registers sit at
  the pins, with the input delay budgeted above.
- Scan. Chains that keep to one clock tree, timed flat in shift mode.

RTL freeze
----------

The RTL is frozen at the commit that counts late conflicts per command
(``9790bd6``, "Late conflicts counted per command, tFAW per clock, ACT aborts
its own operation"). At that point every bench run passes, the bench covers
97.2% of the lines and 94.9% of the branches, and it catches 26 of 30 drawn
mutants and 15 of 20 in control logic (sign-off function checks of the top,
``build/signoff/func_top2``). After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in the
run records.

Changes after the freeze, each with its failing run as its reason
(*Refresh-window guard after the freeze*):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``71147a8``
     - The refresh guard gains RD and PREpb bounds, and its ACT budget
       takes 32 / ``NUM_LANES`` slots a burst.
     - ``+test=random +seed=9`` failed: an RDA 5 slots before the host's
       PREab.
   * - ``83ddda4``
     - A window without a host REF lasts exactly the interval.
     - ``+test=refresh_skip +seed=16`` failed: the window counted one slot
       late after a skipped refresh.
   * - ``020e71e``
     - The sweep's PRE takes the active operation's sequence: ``ndp_opq``
       gives ``active_seq`` (the sequence of ``op_q[0]``, else
       ``next_seq_q``), and ``ndp_issue`` sets it on the PRE candidate.
     - ``+test=sweep_refresh +seed=23`` failed: a host REFab inside tRP
       of the sweep's PREpb aborted the operation with sequence 0, where
       *Tianguis-NDP interface* (section Slots) names the operation that
       was active at the PREpb.

   * - (release 1.3)
     - The read lane's FIFO storage is clocked entry by entry through
       ``ndp_clk_gate``, enabled in the cycle that writes the entry, with
       ``scan_en | test_mode`` as test enable; the recirculating hold of
       each storage flip-flop goes. ``ndp_rdlane`` gains the wrapper among
       its files.
     - A power and area review of release 1.2: 1,248 storage clock pins
       toggled on every ``rclk`` edge (1.00 toggle per ``rclk`` toggle in
       the lane's power run of ``release_4``) behind 1,248 AO22 cells,
       although at most one entry is written in a cycle.
   * - (release 1.4)
     - The register banks of ``ndp_bank_table``, ``ndp_snoop``,
       ``ndp_slot_pred``, ``ndp_merge``, ``ndp_psum``, ``ndp_issue``,
       ``ndp_regs`` and ``ndp_opq`` are clocked through 226 more
       ``ndp_clk_gate`` instances, each enable covering every cycle in
       which a register behind it can change, with the core reset in it
       and ``scan_en | test_mode`` as test enable. Every register keeps its
       own next-state logic; four flip-flops are added that keep gates open
       for one to three cycles after an event. The units gain a
       ``test_enable`` port.
     - The power trace of release 1.3's top (``release_5``, workload run):
       9.08 mW of the cells' 16.49 mW went to the registers' clock pins, and
       the registers of these units toggled on every edge although most
       hold their value in most cycles (a bank's state changes in under 1%
       of cycles, its timers run in about 10%).
   * - (release 1.5)
     - ``CAPABILITY`` [31:24] reads the metal revision from
       ``ndp_metal_rev``: one TIELO cell a bit, with a TIEHI beside it,
       kept as cells by synthesis and the flow. The field reads 0.
     - The hand-off: the chip's integration needs each metal-only change
       of the block to be told apart by software, and the base must let
       such a change set any bit of the field without a new base mask.
   * - ``5d47613`` (release 1.5)
     - ``rst_n`` clears ``cmd_claim``, ``cmd_out``, ``res_valid`` and
       ``res_data`` directly, beside the output synchronizer, which still
       releases them.
     - Sign-off's gate-level runs of record_9 failed on the synthesized
       netlist from one random start: one edge after power-up, with
       ``rst_n`` low, ``cmd_claim`` was 1 with the command register's start
       value on ``cmd_out``, against *Tianguis-NDP interface* (section
       Resets).
   * - ``3fcb678`` (release 1.5.1's ``eco/write_rule.patch``)
     - A write of ``TIMING0`` to ``TIMING3``, ``BANK_MASK_LO`` or
       ``BANK_MASK_HI`` is taken only while ``RELEASED`` is 1, and is
       otherwise dropped and sets ``STATUS.REFUSED`` [5], which a
       ``CONTROL`` write and ``rst_n`` clear. ``CAPABILITY`` [31:24] reads
       1. Release 1.5.1 made it on the routed top as a metal-only change;
       ``rtl/`` holds it from this commit on.
     - Release 1.5's open fault: the register file took these writes while
       the block held the DRAM, against *Tianguis-NDP interface* (section
       Registers), and ``ndp_issue`` and ``ndp_bank_table`` read them live.
   * - ``e9d9679``
     - An ACT candidate is dropped unless its window entry still holds the
       same bank, row and sequence. An opened entry goes back to unopened
       when its bank closes, and the head entry also when its bank holds
       another row, so that the sweep closes the bank and the entry is
       activated again.
     - Release 1.5.1 left the queued operation ``BUSY`` with no command for
       4,000 cycles and more after an uncorrectable beat aborted the active
       one, and after a host ACT to a bank opened for the queued one
       (``+test=abort_waiting``, ``+test=host_act_waiting``).
   * - ``e9d9679``
     - Out of NDP mode the sweep also precharges NDP banks whose state is
       unknown, and ``released`` waits for every NDP bank known and closed
       and for the block's commands of the last two slots.
     - Release 1.5.1 set ``RELEASED`` with rows open after ``rst_n`` in NDP
       mode and a short ``NDP_EN``, and with the ACT committed as
       ``NDP_EN`` fell (``+test=reset_released``,
       ``+test=released_last_act``).
   * - ``e9d9679``
     - The bank table's timers are 10 bits (ACT) and 9 bits wide and the
       release waits 9 bits, so that every load of the 8-bit fields is kept.
     - With fields near 255, release 1.5.1 kept tRFC, tWTR_S, tRP and
       tRTP + tRP one to six slots short (``timer_range`` unit bench).
   * - ``e9d9679``
     - Each window entry carries its own burst sum, so that the refresh
       guard's ACT bound reads the window that it sees.
     - Release 1.5.1 activated a 15-burst vector 75 slots before a window
       that needed 185 (``+test=refresh_bursts``).
   * - ``e9d9679``
     - Host ACTs are checked for late tRRD against wait counts per rank and
       per bank group, in place of the block's last two ACTs.
     - With tRRD_L 12, release 1.5.1 counted no late conflict for a host
       ACT 10 slots after a block ACT of its bank group that two newer
       block ACTs followed (``+test=late_rrd_history``).
   * - ``e9d9679``
     - Positions 0 and 1 of the table copy each carry their own row.
     - In release 1.5.1 a host ACT on clock 1 behind a split ACT carried in
       from clock 3 took the split ACT's row, and result reads to its bank
       were lost (``split_act`` unit bench).
   * - ``e9d9679``
     - The late checks count a host command on clock k of slot H as
       4(H - T) + k DRAM clocks after the block's command of slot T, the
       tFAW window keeps the clock of each ACT, and a host REF inside tRP
       of the block's PREpb counts also after a host precharge of the bank.
     - Release 1.5.1 counted no late conflict for a host PREsb on clock 3,
       103 DRAM clocks after the block's ACT with tRAS 26 (``late_clock``
       unit bench).
   * - ``c46983b``
     - ``rst_n`` clears only ``cmd_claim`` and ``res_valid`` directly.
       ``cmd_out`` and ``res_data`` follow the output synchronizer alone.
     - In release 1.5.1 the direct clear reached the 65 command bits at
       different times within a cycle, so that a claimed word could reach
       the DRAM torn into a command that neither side sent, against
       *Tianguis-NDP design review*, finding L5.

The third change came after release 1.1, whose layout it would otherwise
have to replace. Release 1.2 kept it in ``rtl/`` and as a patch, rebuilt
release 1.1's layout from the RTL with the patch taken back, and made the
change on the routed top as a functional ECO (*Functional ECO on the routed
top*). Its top's own sign-off configuration was that of the ECO, with a
``[frozen]`` table. Release 1.3 lays the top out anew from the RTL as it
stands, so it has no ECO stage. A later ECO on release 1.3 keeps the
released RTL and scripts as they are, puts its change as a patch in
``eco/`` that make applies to a copy, and has a sign-off configuration of
its own with the same limits, a ``[frozen]`` table and its own targets.
