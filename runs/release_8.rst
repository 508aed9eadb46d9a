Release run release_8
=====================

``make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14`` in a fresh clone of e14b658 beside the
development checkout, with ``build/`` linked to an empty folder. It built both levels from the RTL
as it stands, ran the read lane's whole sign-off and then the top's with the release bars, then the
project's own checks, and drew the layout pictures. It took 67 minutes. ``make handoff`` and
``make -j3 handoff-libcheck`` followed in the same clone (13.5 and 14.7 minutes). The
manifest names commit e14b658 and reads ``4 tracked files changed since the commit``: the four
layout pictures, which ``make signoff`` draws again and which were committed after the run with the
same bytes (ae86dfb). No input of the package differs from the commit. ``make handoff-libcheck``
passes at the top (worst optimism +0.3, +0.2 and +0.1 ps at SS, TT and FF over 2,804 arcs) and
fails at the read lane, the pending row: 16, 10 and 8 of 2,360 arcs more than 2 ps late, up to 8.0,
5.0 and 3.4 ps (``u_rdlane1/lw_data[74]``).

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: 4 passed, 0 failed

Both ``report.json`` files read ``"release": true``, and the record check compared every figure with
``runs/signoff.csv`` as the recording run record_11 wrote it. Every figure of both
reports equals record_11's (29 items at the lane, 31 at the top), and both levels' final DEFs have
the same SHA-256 as record_11's.

What the release adds
---------------------

Release 1.5 is a new base-layer layout of both levels, from release 1.4's RTL with two changes:
``CAPABILITY`` [31:24] reads the metal revision from tie pairs, and ``rst_n`` clears the command
and result outputs directly (the second came from record_9, below). Both levels carry spare groups
and decap; the top's flow keeps the revision's ties side by side and fixed. Lines of the own checks
of record_11::

    spares tianguis_ndp: PASS 97 groups, 1,843 spare cells, worst site 18.3 um from a group (limit 20 um) at (200.151, 128.115)
    spares ndp_rdlane: PASS 18 groups, 162 spare cells, worst site 12.6 um from a group (limit 14 um) at (61.533, 1.215)
    decaps tianguis_ndp: PASS 8,881 decap cells in final.def, 8,881 in routed.def, 1,272.80 um2, no M1 or V1 shape of a signal or clock net on a decap
    decaps ndp_rdlane: PASS 1,511 decap cells in final.def, 1,511 in routed.def, 240.28 um2, no M1 or V1 shape of a signal or clock net on a decap
    write rule dry: PASS 25 items
    clocktree func slow: PASS core_clk insertion: 309.3 ps at u_bank_table.g_rank[0].faw_timer[8]$_DFF_P_/CLK over 15088 sinks, 17 of them macro pins (limit 350 ps)
    clocktree func slow: PASS core_clk skew: 51.4 ps, u_psum.g_slice[4].u_ram.u_macro/rclk at 257.9 to u_bank_table.g_rank[0].faw_timer[8]$_DFF_P_/CLK at 309.3 (limit 80 ps)
    phy budget func fast u_rdlane1 data_min 16.3 phy_data[156] rclk_max 24.3
    phy budget func fast: PASS 2 lanes at least 10 ps above the lane's 80 ps
    top hold: PASS none of 320 hold-delay cells can go or shrink in both modes at SS and FF (margin 10 ps, 30 ps on shift-mode paths from input ports)
    flat timing func slow: PASS setup: 147.5 ps, u_reduce.g_lane[1].u_fadd.s1_small[2]$_DFF_P_/QN to u_reduce.g_lane[1].u_fadd.s2_zeros[3]$_DFF_P_/D
    flat timing func fast: PASS hold: 8.6 ps, spare_54_flop_0/QN to spare_55_flop_0/SI
    flat timing shift fast: PASS hold: 7.4 ps, snp_cmd[50] to u_snoop.word_q[50]$_DFF_P_/D
    scanshift: PASS 8 chains shift 256 bits each after their length, longest 3521
    slvt all levels: PASS 4.0% SLVT (3170 of 78964 cells, limit 35%)

Release 1.4 against release 1.5
-------------------------------

Each figure comes from its own release's sign-off report, own checks and final DEF (release_6 and
release_8). Power is sign-off's at TT from the workload run on each release's own final netlist.
The top's cells are the top's power less sign-off's macro group, which holds the SRAM rows, the
plan's added SRAM power and both lanes. Spares, ties and decap are counted from the final DEFs.
Decap figures are estimates from the kit's SPICE netlists in ngspice (``runs/decap_cells.tsv``),
since sign-off counts decap as nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (release_6)
     - release 1.5 (release_8)
     - cause
   * - top: cells / cell area (um2), spares and the revision ties included
     - 67,353 / 10,667.53
     - 69,606 / 10,889.18
     -
   * - top: spare cells / area (um2) / by kind
     - none
     - 1,843 / 203.65 / per group 2 INV, 1 BUF, 2 NAND2, 2 NOR2, 2 AND2, 1 OR2, 2 AO21, 2 AOI22, 1 AO22, 1 OAI21, 1 XOR2, 1 SDFH, 1 tie (97 groups)
     -
   * - top: metal revision ties
     - none
     - 16 (8 TIELO, 8 TIEHI), 0.70 um2
     -
   * - top: cells and area without spares
     - 67,353 / 10,667.53
     - 67,763 / 10,685.53
     - the reset clamp's gates and buffers on rst_n, and repair on the new placement
   * - top: utilization
     - 57.8%
     - 58.5%
     -
   * - top: decap cells / area (um2) / capacitance at TT, SS / leakage at TT, SS
     - none
     - 8,881 / 1,272.80 / 19.1, 16.6 pF / 57, 68 nW (estimates)
     -
   * - lane: cells / cell area (um2), spares included
     - 4,395 / 955.72
     - 4,679 / 981.51
     -
   * - lane: spare cells / area (um2) / by kind
     - none
     - 162 / 18.37 / per group 2 INV, 1 NAND2, 1 NOR2, 1 AND2, 1 AO21, 1 AOI22, 1 SDFH, 1 tie (18 groups)
     -
   * - lane: utilization
     - 52.8%
     - 54.2%
     -
   * - lane: decap cells / area (um2) / capacitance at TT, SS / leakage at TT, SS
     - none
     - 1,511 / 240.28 / 3.67, 3.19 pF / 11, 13 nW (estimates)
     -
   * - top with both lanes: power at TT (mW)
     - 68.73
     - 69.22
     -
   * - of it: the top's cells / SRAM rows / added SRAM power / lanes (mW)
     - 10.04 / 37.90 / 17.50 / 3.29
     - 10.37 / 37.91 / 17.50 / 3.44
     - cells: the spares 0.10 mW (their flip-flops' clock pins), the clock tree 0.15 mW more (its ungated branch reaches 97 spare flip-flops over the die) and 4.4% more wire; lanes: 0.018 mW of spares each and the new layout
   * - leakage at TT, top / lane (mW)
     - 1.253 / 0.0048
     - 1.256 / 0.0050
     - spares 1.9 uW at the top, 0.16 uW in the lane; decap not counted by sign-off
   * - top: setup, func SS / FF (ps)
     - +144.8 / +390.5
     - +150.2 / +380.5
     -
   * - top: setup, shift SS / FF (ps)
     - +1,015.0 / +1,142.9
     - +823.6 / +1,060.1
     - the worst shift path is now the register port's read data (u_regs.rdata_q[29] to reg_rdata[29]) under the SDC's 1,250 ps maximum delay; not traced further
   * - top: hold, func SS / FF (ps)
     - +26.8 / +4.5
     - +21.5 / +6.0
     - SS: a scan hop in the bank table (hit_act_q[49] to [55])
   * - top: hold, shift SS / FF (ps)
     - +26.8 / +9.3
     - +21.5 / +8.6
     -
   * - lane: setup, func SS / FF (ps)
     - +358.1 / +439.6
     - +357.8 / +440.0
     -
   * - lane: hold, SS / FF, both modes (ps)
     - +7.0 / +10.4
     - +15.6 / +8.5
     - FF: the new layout repaired to the same 12 ps margin
   * - flat timing: worst setup / worst hold (ps)
     - +144.7 (func SS) / +6.8 (shift FF, snp_cmd[49])
     - +147.5 (func SS) / +7.4 (shift FF, snp_cmd[50]); func FF +8.6 (spare_54_flop_0 to spare_55_flop_0)
     -
   * - core_clk insertion / skew, SS (ps)
     - 295.9 / 49.6
     - 309.3 / 51.4
     - the 97 spare flip-flops on the ungated branch, spread over the die
   * - core_clk insertion / skew, FF (ps)
     - 191.9 / 34.6
     - 201.8 / 35.5
     - as at SS
   * - rclk insertion lane 0 / lane 1 / skew, SS (ps)
     - 139.4 / 140.0 / 12.8
     - 142.0 / 141.4 / 14.8
     - the lane's new placement with its spares and decap
   * - rclk insertion lane 0 / lane 1 / skew, FF (ps)
     - 92.4 / 92.5 / 9.6
     - 94.3 / 93.9 / 11.9
     - as at SS
   * - per-lane table: worst setup / hold slack of the PHY inputs, SS / FF (ps)
     - +601.1 / +34.8, +39.2
     - +592.3 / +46.7, +42.1
     -
   * - PHY budget: earliest bit after rclk at FF / margin above the lane's minimum (ps)
     - 92.0 / 10.0 above 82
     - 92.0 / 12.0 above 80
     -
   * - hold-delay cells, top / lane (PHY inputs of each lane)
     - 315 / 160 (157)
     - 320 / 167 (157)
     - top: the 30 ps shift margin on the snoop inputs; lane: the 2 ps lower PHY budget, on inputs that already had a cell
   * - static IR drop, top / lane
     - 1.93% / 0.35%
     - 1.91% / 0.36%
     -
   * - wire length, top / lane (um)
     - 579,996 / 20,969
     - 605,410 / 21,549
     - the spare groups' tie nets and the spare flip-flops' chain hops and clock leaves, and routes around the decap
   * - sign-off run time, make signoff --release (min)
     - 67
     - 67
     -

Runs before the release
-----------------------

Trials base_trial_1 to base_trial_8 built the top (and from base_trial_2 the lane) with the new
stages in scratch folders; their rows are in ``runs/runs.csv``. base_trial_4's ECO stage stopped
with functional hold at -6.1 ps after hold recovery: a rerouted net left ``scan_in[0]``'s path into
a spare flip-flop short. The ECO stage now ends with one more hold repair to the recovery margin
where the last round's wires leave a path short. base_trial_5 put 466 hold-delay cells on the top,
against 315 in release 1.4, since each spare flip-flop stood alone between gate groups in the
chains; the spare flip-flops now run as a chain group of their own (342 hops change branch, 358
cells in base_trial_6). base_trial_6's clock-gate zone of 3 um kept decap out of a third of the
core, and 1 um in base_trial_7 took the placed decap from 15.6 to 19.4 pF.

record_9, the first recording run, passed sign-off at the lane and failed the top's gate-level
simulation: every bench run of the synthesized netlist from the random start seed3 reported a
claimed word with more than one command in cycle 1, one edge after power-up. The output
synchronizer clears ``cmd_claim`` two edges after ``rst_n`` falls, and the command register behind
its clock gate still held its start value. The interface has ``cmd_claim`` at 0 during ``rst_n``,
so ``rst_n`` now also clears the outputs directly (``5d47613``; base_trial_8 passed sign-off's
crossings with the new gate, and its seed3 runs of the synthesized netlist passed). The same run
failed two own checks. ``make phy-budget`` found lane 1's earliest PHY bit 91.2 ps after ``rclk``
at FF, 0.8 ps under the 10 ps above the lane's 82 ps, since the lane's new layout moved its
``rclk`` arrival. The lane's SDC now times hold from 80 ps, 10 ps under the measured 91.2 ps and
1.2 ps lower still, and the lane carries 167 hold-delay cells against 160. ``make spares`` found
bit 0's tie pair 3.13 um apart after later legalizations; the pairs are now fixed side by side after
the first legalization.

record_10 passed sign-off at both levels (lane 27, top 29 checks) and failed one own check: flat
timing read shift-mode hold at FF at -1.8 ps on ``snp_cmd[51]``, five snoop inputs under 0, 21.8 ps
below the top alone (12.4 ps in record_7). The ECO stage's margin on shift-mode paths from input
ports rose from 20 to 30 ps. The release run release_7 had started on record_10's figures and was
stopped. record_11 then recorded the figures.

The PHY budget was judged on the new lane views at the top before any recording run: on the flow's
extraction of base_trial_6, the earliest bit reached lane 0 92.4 ps and lane 1 93.9 ps after
``rclk`` at FF, above the 92 ps that 82 + 10 ps needed.

Spare cells and the write rule
------------------------------

The top carries 97 complete groups, 1,843 cells and 203.65 um2, 1.87% of its 10,886 um2 of
standard cells; the lane 18 groups, 162 cells and 18.37 um2 (1.87%). Every row site lies within
18.3 um of a complete group at the top (limit 20 um) and 12.6 um in the lane (limit 14 um). The 97
spare flip-flops of the top and the lane's 18 hang on ``core_clk`` leaves below no gate and run in
the chains; at TT the top's spares draw 0.100 mW, almost all of it the flip-flops' clock pins, and
leak 1.9 uW (sign-off's instance table). The metal revision's pairs stand 0.16 to 0.27 um apart.

``make spare-reach`` on record_10: a spare NOR2 between a register and its load, each 16 to 20 um
away, adds at most 78.2 ps at SS over seven samples. ``make write-rule-dry`` on record_10 plans the
register file's write rule on two AND2 spares, ``spare_43_and2_1`` for the four timing registers
(14.9 um from the centroid of its loads) and ``spare_44_and2_0`` for the bank masks (13.5 um). In a
scratch edit it adds 33.1 to 42.0 ps at SS to the six registers' select paths, whose budgets are
494.8 to 719.4 ps, and leaves the write gate's enable (569.0 ps) untouched::

    timing0_q       remap6854/A2     606.0    566.6    39.3
    timing2_q       _094946_/A1      494.8    455.2    39.6
    bank_mask_lo_q  _088950_/A1      642.6    609.5    33.1
    write rule dry: PASS 25 items

The count first failed on record_10's netlist: every guarded register there has a second select
root, an OR2 shared by the six for the reset, which the count took for a select without its
decode. Such a root is now left alone.

Metal-only rehearsal
--------------------

``make metal-eco-rehearsal`` applied ``eco/metal_rev_bit0.txt`` to a copy of record_11's routed and
filled top in ``build/metal_eco``: bit 0's net moves from its TIELO to the TIEHI beside it, and the
TIELO keeps a net of its own, as synthesis leaves an unused tie. The stage held 69,523 nets as
special wiring and routed the changed net in 6.1 s; the whole stage took 18.2 s, and with the GDS
and the synthesis of the RTL with bit 0 set the target took 41 s. The patched DEF holds every cell
and every other net's wiring as the base. ``make metal-eco-signoff`` (``signoff/tianguis_ndp_metal_eco.toml``,
33 minutes) then ran sign-off on the copy with ``[frozen]`` keeping ports, pins, pin order, outline,
placement, clock tree and base layers, and ``layers`` naming V3 to V9, M4 to M9 and Pad::

    PASS  frozen       21 of 21 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL tianguis_ndp-metal_eco (not signed off): 14 passed

The frozen check counts 0 cells added, removed, resized or moved and 1 net rerouted. Against the
base GDS, layer by layer in the top cell: one M2 polygon (0.051 um2) differs, and one VIA12 moved
by 0.16 um, from the low tie's pin to the high tie's, which changes M1 and V1 inside the via; every
other mask, V2 and up, is unchanged. ``u_regs.metal_revision[0]`` is now 0.49 um of M2. Setup
(+150.2 ps func SS) and hold (+6.0 ps func FF, +8.6 ps shift FF) read as on the base.
``make metal-eco-frozen-bad`` moved one M5 segment of another net by a track in a copy of the
patched DEF, and sign-off's frozen check failed on it as it must (``fail layer/M5: 1 changes``).

On the trial base rehearsal_trial_1 the flow's tie repair had given the bit's second reading pin a
tie of its own, which a two-line edit missed and equiv and rtl caught. The flow now keeps the
revision's nets and ties ``dont_touch`` and fixed from the stitch stage on, and the release's base
has one reading cell on each bit's own tie.

Not checked
-----------

Dynamic drop, since no tool here computes it; the decap's effect on it is not claimed. The spare
gates' function in a fix is not simulated: the dry count edits a scratch database and times it, and
its blocking is checked by case analysis on the guard registers. The top's power at SS.
