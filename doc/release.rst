Tianguis-NDP release 1.6.1
==========================

Release 1.6.1 is the ninth hand-off of Tianguis-NDP to the chip. It
changes documents only: the design, its layout and its package are release
1.6's. It is built from commit ``f3f2650`` in the release run release_11
(*Release 1.6.1: release run release_11*), in a clean clone with an empty
build folder, by the commands of release 1.6. The top's synthesized
netlist, final DEF and GDS keep release 1.6's SHA-256, and the read lane's
keep release 1.5's.

The release run gave SIGNOFF PASS at ``ndp_rdlane`` (28 checks) and
``tianguis_ndp`` (30, the record check against record_13 among them),
and its own checks passed (4 of 4 groups). ``make handoff`` in the same
clone wrote release 1.6's package files; only the SPEF files' date lines
and the manifest's commit differ. ``make handoff-libcheck`` gave release
1.6's figures: the top passes at SS, TT and FF, and the read lane fails,
the pending row.

Changes from release 1.6
------------------------

- ``STATUS`` (*Tianguis-NDP interface*, section Registers): when several
  operations end by abort in one cycle, or one ends for several causes, the
  cause bits [8] to [11] are the OR of their causes, and an abort among
  operations that end in the same cycle sets ``ABORTED``. A host per-bank
  command that is both a protocol error and a late conflict against a
  block command can abort the active and the queued operation in one
  cycle; ``STATUS`` then shows both causes. The read lane note's list of
  choices says the same.
- The verification plan says what the bench judges of the cause bits: the
  last operation's own bit is set; the other bits are not judged.
- A comment in ``ndp_regs`` and one in the bench say the same; neither
  changes the netlist or the bench's checks.

Tianguis-NDP release 1.6
========================

Release 1.6 is the eighth hand-off of Tianguis-NDP to the chip: a new
layout of both levels from ``rtl/``, which holds the register write rule
of release 1.5.1 and the mends of ten faults seen at release 1.5.1's
ports. It is built from commit ``eb71efd`` in the release run
release_10 (*Release 1.6: recording run record_13 and release run release_10*), in a clean clone with an empty build
folder, by these commands:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 7" CPUS=8-14
   make handoff

The outline, the pins, the floorplan, the spare cells, the decap rules and
the locked limits are those of release 1.5. The read lane's RTL and layout
are release 1.5's, rebuilt byte for byte.

Changes from release 1.5.1
--------------------------

- The write rule is part of the RTL: a write of ``TIMING0`` to
  ``TIMING3``, ``BANK_MASK_LO`` or ``BANK_MASK_HI`` is taken only while
  ``STATUS.RELEASED`` is 1, else dropped with ``STATUS.REFUSED`` set
  (*Tianguis-NDP specification*, section The register write rule).
  ``CAPABILITY`` [31:24] reads 1.
- An operation queued behind one that an uncorrectable beat or a protocol
  error aborted runs on; release 1.5.1 could leave it BUSY for ever.
- A host ACT on clock 1 behind a two-clock ACT carried in from clock 3
  keeps its own row, so result reads to that row are served.
- ``RELEASED`` rises only once every NDP bank of the mask is precharged and
  tRP has passed, also after ``rst_n`` and when ``NDP_EN`` falls in the
  cycle of a block ACT.
- Every timing field keeps its distance over its whole range; the bank
  table's timers no longer saturate at 255.
- The refresh guard's ACT bound reads the window entry's own burst count.
- Late conflicts are judged in DRAM clocks, against every block ACT still
  within tRRD, and a REF inside tRP of the block's PREpb counts after a host
  precharge of the bank too (*Tianguis-NDP interface*, section Slots).
- ``rst_n`` clears only ``cmd_claim`` and ``res_valid`` directly;
  ``cmd_out`` and ``res_data`` change only on ``core_clk`` edges
  (*Tianguis-NDP interface*, section Resets). For two or three edges after
  ``rst_n`` falls, ``cmd_out`` can still carry the block's last word while
  ``cmd_claim`` is 0.
- Snooped commands are decoded from the third cycle after ``rst_n`` rises.
- Every mask is new. A chip built on release 1.5 or 1.5.1 takes release
  1.6 as a full mask set.

Sign-off
--------

The recording run record_13 on the same sources gave SIGNOFF PASS at
``ndp_rdlane`` (27 checks) and ``tianguis_ndp`` (29), and every own check
passed (4 of 4 groups). At the top, setup is +92.2 ps (functional mode,
SS; the float adder, whose logic the mends do not touch), hold +5.2 ps
(functional mode, FF), flat timing +92.1 ps and +6.6 ps, ``core_clk``
insertion 310.8 ps with 53.0 ps of skew at SS, IR drop 1.94% and the
workload's power 69.2 mW. ``rst_n`` reaches no bit of ``cmd_out`` or
``res_data`` but through a ``core_clk`` register, and reaches
``cmd_claim`` and ``res_valid`` within 344.3 ps at SS. The release run
release_10 repeated it from a clean clone of ``eb71efd`` with the release
bars in 124 minutes: SIGNOFF PASS at ``ndp_rdlane`` (28 checks) and
``tianguis_ndp`` (30, the record check among them), with record_13's
final DEF and GDS byte for byte. Its own checks passed (4 of 4 groups),
``make handoff`` took 30 minutes beside them, and ``make -j3
handoff-libcheck`` passes at the top at SS, TT and FF (worst optimism
+0.3 ps) and fails at the read lane, the pending row: 62 of 2,360 arcs up
to 7.4 ps late at SS on the new top's long nets to the lane pins.

Open items
----------

The rows of ``signoff/pending`` stand with this release's figures: the
read lane's Liberty (``handoff-libcheck``), the gates' equivalence against
release 1.3 for the units whose function changed (``equiv-gates``,
``equiv-gates-units``), the gate enable mutants that survive
(``gate-mutants``), the decap plan and the rclk design target. The README
lists the weaknesses.

Tianguis-NDP release 1.5.1
==========================

Release 1.5.1 is the seventh hand-off of Tianguis-NDP to the chip, and
the first metal-only change: release 1.5's base layers with the register
file's write rule made on spare cells. It is built from commit
``178e69e`` in the release run release_9 (*Release run release_9*), in a
clean clone with an empty build folder, by these commands:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14
   make handoff

The first command rebuilds release 1.5's layout of both levels from
``rtl/``, stops unless both levels' final DEF and GDS equal release 1.5's
(``eco/release_1.5.sha256``), applies ``eco/write_rule.txt`` to a copy of
the routed top with the metal-only stage, and signs off the read lane and
the edited top. The package's top is the edited layout's.

Changes from release 1.5
------------------------

- A write of ``TIMING0`` to ``TIMING3``, ``BANK_MASK_LO`` or
  ``BANK_MASK_HI`` is taken only while ``STATUS.RELEASED`` is 1. At any
  other time it is dropped and sets ``STATUS.REFUSED`` [5], which a write
  of ``CONTROL`` and ``rst_n`` clear (*Tianguis-NDP interface*, section
  Registers). Release 1.5 took these writes at any time, and the issue
  logic and the bank table read them live. One condition serves both
  groups, because the block still closes rows for tRP after ``NDP_EN``
  falls (*Tianguis-NDP specification*, section The register write
  rule).
- ``CAPABILITY`` [31:24] reads 1.
- Every cell, fill and decap cell stands where release 1.5 put it. 14 spare
  cells of groups 43 and 44 and one tie pair are rewired; the masks that
  change are M1, V1, M2, V2 and M3, and every mask from V3 up is release
  1.5's. A chip whose base masks are release 1.5's takes release 1.5.1 by
  new masks of those layers alone.
- The read lane is unchanged.

The function is ``rtl/`` with ``eco/write_rule.patch``; ``rtl/`` and
``tb/`` stay release 1.5's. Release 1.5 stays buildable from its commit
``e14b658``.

Sign-off
--------

Sign-off took 79 minutes, the package 16.7. Both levels have SIGNOFF PASS
with the release bars: ``ndp_rdlane`` 28 checks, the edited top
``tianguis_ndp-metal_eco`` 31, ``frozen`` among them (no cell added,
moved, removed or resized, 30 nets rerouted, every mask from V3 up held),
and every own check passes (6 of 6 groups). Every figure equals the
recording run record_12's. The rebuilt base matched release 1.5's hashes
in all four files. ``make handoff-libcheck`` passes at the top at SS, TT
and FF (worst optimism +0.3 ps) and fails at the read lane with release
1.5's figures (16 of 2,360 arcs up to 8.0 ps late at SS), the pending
row.

Open items
----------

As in release 1.5, less the write-rule fault, which this release closes
(the README's open items). The six rows of ``signoff/pending`` stand as
they were, with ``handoff-libcheck`` at this release's figures.

Tianguis-NDP release 1.5
========================

Release 1.5 is the sixth hand-off of Tianguis-NDP to the chip: the top
``tianguis_ndp`` with its two read lanes ``ndp_rdlane`` (``u_rdlane0``,
``u_rdlane1``), in ASAP7 at 800 MHz, ``NUM_LANES`` = 4. It is built from
commit ``e14b658`` in the release run release_8 (*Release run release_8*),
in a clean clone with an empty build folder, by these commands:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14
   make handoff

Sign-off took 67 minutes and the package 13.5. ``make
handoff-libcheck`` then compared the package's Liberty with flat timing
(section Sign-off). How to place and feed the block is given in
*Tianguis-NDP integration notes*. Release 1.5 is a base for metal-only
changes: both levels are laid out anew with spare cells and decap, and the
top reads a metal revision that such a change sets. The outline, the pins,
the floorplan and the locked limits are those of release 1.2.

Changes from release 1.4
------------------------

- Spare cells. Each level carries groups of spare gates, a spare scan
  flip-flop and a tie (*Tianguis-NDP specification*, section Spare cells,
  decap and the metal revision): 97 groups at the top, 18 in the lane,
  1.87% of each level's cell area, none farther than 20 um (14 um in the
  lane) from any row site. Release 1.2's PREpb change needed five new
  cells on the routed top; a fix of that size now takes spares. The
  register file's write rule, which the base leaves unfixed (section Open
  items), takes two spare AND2 and at most 42.0 ps of paths with 494.8 ps
  to spare (``make write-rule-dry``).
- Decap. Both levels take decap before detailed routing, outside the
  zones where the ECO stage places cells, in tiles weighted by the power
  trace's switching: 19.1 pF at the top and 3.67 pF in the lane at TT,
  85% and 90% of one cycle's switched capacitance, for 57 and 11 nW of
  leakage. The figures are estimates from the kit's SPICE netlists
  (``runs/decap_cells.tsv``), since the kit's decap cells have no Liberty
  view and sign-off counts them as nothing.
- Metal revision. ``CAPABILITY`` [31:24] reads the metal revision, 0 in
  this release, from one tie cell a bit with a tie of the other value
  beside it. This is a change after the freeze, made for the hand-off.
- Metal-only ECO stage. ``flow/metal_eco.tcl`` reconnects spares and ties
  on the routed top, holds every other net as special wiring, routes only
  the changed nets and splices their wiring back. Its rehearsal, which sets
  revision bit 0 on a scratch copy of this release's top, passes
  sign-off's frozen, equiv, rtl, timing, routing, drc and lvs checks
  (section Sign-off).
- Outputs during ``rst_n``. ``rst_n`` clears ``cmd_claim``, ``cmd_out``,
  ``res_valid`` and ``res_data`` directly as well as through the output
  synchronizer. Sign-off's gate-level runs of the recording run record_9
  found ``cmd_claim`` at 1 one edge after power-up, with ``rst_n`` low.
- The lane times its PHY inputs' hold from 80 ps after ``rclk``, not 82,
  since the new layouts brought the earliest bit 0.8 ps too close in
  record_9 (*Tianguis-NDP integration notes*).
- The top's ECO stage keeps 30 ps of shift-mode hold, not 20, on paths from
  input ports, since flat timing read the snoop inputs 21.8 ps below the
  top alone in record_10.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``ndp_rdlane``
     - ``SIGNOFF PASS``, 28 passed
     - release_8
   * - ``tianguis_ndp``
     - ``SIGNOFF PASS``, 30 passed
     - release_8
   * - ``tianguis_ndp-metal_eco`` (the rehearsal, not released)
     - ``SIGNOFF PARTIAL``, 14 of 14 checks passed (frozen, equiv, rtl,
       timing, routing, drc, lvs)
     - rehearsal_2, on record_11's top

Both runs applied the release bars (``--release``), and each
``report.json`` reads ``"release": true``. The record check compared the
figures with ``runs/signoff.csv``, which the recording run record_11 had
renewed for this layout. Every own check that ``make signoff`` runs passed
in release_8 as well (4 passed, 0 failed). Every figure of both reports equals record_11's
(29 items at the lane, 31 at the top), and both levels' final DEFs have the
same SHA-256 as record_11's, so release_8 rebuilt record_11's layout
exactly. The rehearsal's base is that same top.

``make handoff-libcheck`` passes at the top at SS, TT and FF (worst optimism
+0.3, +0.2 and +0.1 ps over 2,804 arcs) and fails at the read lane, as in
release 1.4 (section Open items): with the top timed on the lane's
Liberty, 16, 10 and 8 of its 2,360 arcs reach the top's loads more than
2 ps later than in flat timing, up to 8.0, 5.0 and 3.4 ps
(``u_rdlane1/lw_data[74]``). The lane's views are written from its new
layout. The check took 14.7 minutes.

Contents
--------

``make handoff`` writes the package to ``build/handoff``. Each file's size
and SHA-256 stand in ``MANIFEST``, together with the commit. The package
holds the same files as release 1.4's.

.. list-table::
   :header-rows: 1

   * - view
     - ``tianguis_ndp/``
     - ``ndp_rdlane/``
   * - GDS
     - ``tianguis_ndp.gds``, both read lanes merged in
     - ``ndp_rdlane.gds``
   * - LEF
     - ``tianguis_ndp.lef``
     - ``ndp_rdlane.lef``
   * - Liberty, SS, TT and FF
     - ``tianguis_ndp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``ndp_rdlane_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - routed netlist
     - ``tianguis_ndp.v``
     - ``ndp_rdlane.v``
   * - SPEF, SS, TT and FF
     - ``tianguis_ndp_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``ndp_rdlane_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - SDC, functional and shift modes
     - ``tianguis_ndp_func.sdc``, ``_shift.sdc``
     - ``ndp_rdlane_func.sdc``, ``_shift.sdc``
   * - per-lane clock table
     - ``lane_table.rst``
     -

The ``MANIFEST`` of release_6 names commit
``47fb6ab3a8168aac2fe2a984cf72f0c5263609d6`` and reads ``2 tracked files
changed since the commit``. The two files are the top's layout pictures
under ``runs/``, which ``make signoff`` draws again from the new layout;
they were committed after the run with the same bytes (cb3d473), and no
input of the package differs from the commit. The package checks that
``make handoff`` runs before it writes the manifest passed in release_6:
each of the four SDC files reads alone with the package's netlist, the
top's GDS holds both read lanes, and each of the six SPEF files is the
extraction that the views were timed with. The package's GDS of both
levels and the read lane's LEF and three Liberty files have the SHA-256
that the top's sign-off recorded for its inputs. Both LEF files and the
read lane's GDS, netlist, Liberty and SDC files are the same as release
1.3's; the lane's SPEF files differ only in their date line. The manifest
lists these files:

.. list-table::
   :header-rows: 1

   * - file
     - bytes, release 1.4 (release_6)
     - bytes, release 1.3 (release_5)
   * - ``ndp_rdlane/ndp_rdlane.gds``
     - 8,085,938
     - 8,085,938
   * - ``ndp_rdlane/ndp_rdlane.lef``
     - 47,761
     - 47,761
   * - ``ndp_rdlane/ndp_rdlane.v``
     - 1,772,338
     - 1,772,338
   * - ``ndp_rdlane/ndp_rdlane_fast.lib``
     - 907,659
     - 907,659
   * - ``ndp_rdlane/ndp_rdlane_fast.spef``
     - 6,967,577
     - 6,967,577
   * - ``ndp_rdlane/ndp_rdlane_func.sdc``
     - 108,670
     - 108,670
   * - ``ndp_rdlane/ndp_rdlane_shift.sdc``
     - 111,659
     - 111,659
   * - ``ndp_rdlane/ndp_rdlane_slow.lib``
     - 930,528
     - 930,528
   * - ``ndp_rdlane/ndp_rdlane_slow.spef``
     - 6,967,577
     - 6,967,577
   * - ``ndp_rdlane/ndp_rdlane_typical.lib``
     - 923,145
     - 923,145
   * - ``ndp_rdlane/ndp_rdlane_typical.spef``
     - 6,967,577
     - 6,967,577
   * - ``tianguis_ndp/lane_table.rst``
     - 828
     - 828
   * - ``tianguis_ndp/tianguis_ndp.gds``
     - 143,501,454
     - 140,482,098
   * - ``tianguis_ndp/tianguis_ndp.lef``
     - 127,729
     - 127,729
   * - ``tianguis_ndp/tianguis_ndp.v``
     - 24,754,746
     - 24,974,991
   * - ``tianguis_ndp/tianguis_ndp_fast.lib``
     - 2,357,315
     - 2,358,922
   * - ``tianguis_ndp/tianguis_ndp_fast.spef``
     - 146,802,714
     - 140,445,447
   * - ``tianguis_ndp/tianguis_ndp_func.sdc``
     - 295,793
     - 287,015
   * - ``tianguis_ndp/tianguis_ndp_shift.sdc``
     - 348,354
     - 332,404
   * - ``tianguis_ndp/tianguis_ndp_slow.lib``
     - 2,438,548
     - 2,461,261
   * - ``tianguis_ndp/tianguis_ndp_slow.spef``
     - 146,802,714
     - 140,445,447
   * - ``tianguis_ndp/tianguis_ndp_typical.lib``
     - 2,378,890
     - 2,376,800
   * - ``tianguis_ndp/tianguis_ndp_typical.spef``
     - 146,802,714
     - 140,445,447

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0 (release_2)
     - release 1.1 (release_3)
     - release 1.2 (release_4)
     - release 1.3 (release_5)
     - release 1.4 (release_6)
     - release 1.5 (release_8)
   * - setup slack, top (func SS)
     - 0 or more
     - +115.3 ps
     - +148.7 ps
     - +148.7 ps
     - +69.3 ps
     - +144.8 ps
     - +150.2 ps
   * - hold slack, top (FF, both modes)
     - 0 or more
     - +11.0 ps
     - +15.2 ps
     - +15.2 ps
     - +16.4 ps (shift)
     - +4.5 ps (func, ``scan_in[6]``)
     - +6.0 ps (func), +8.6 ps (shift)
   * - setup and hold slack, read lane
     - 0 or more
     - +359.8 ps, +12.0 ps
     - +359.8 ps, +12.0 ps
     - +359.8 ps, +12.0 ps
     - +358.1 ps, +7.0 ps
     - +358.1 ps, +7.0 ps
     - +357.8 ps, +8.5 ps
   * - flat timing of both levels, worst hold
     - 0 or more
     - +5.8 ps (shift FF)
     - +14.1 ps (FF, both modes)
     - +14.1 ps (FF, both modes)
     - +9.1 ps (shift FF, ``snp_cmd[31]``)
     - +6.8 ps (shift FF, ``snp_cmd[49]``)
     - +7.4 ps (shift FF, ``snp_cmd[50]``)
   * - ``core_clk`` insertion and skew, both levels
     - 350 ps, 80 ps
     - 309.9 ps, 26.5 ps at SS
     - 301.0 ps, 28.9 ps at SS; 191.5 ps, 17.5 ps at FF
     - 301.0 ps, 28.8 ps at SS; 191.5 ps, 17.5 ps at FF
     - 297.5 ps, 32.0 ps at SS; 194.2 ps, 20.0 ps at FF
     - 295.9 ps, 49.6 ps at SS; 191.9 ps, 34.6 ps at FF
     - 309.3 ps, 51.4 ps at SS; 201.8 ps, 35.5 ps at FF
   * - rclk insertion and skew in each lane
     - 150 ps, 30 ps
     - 137.2 ps, 6.3 ps at SS
     - ``u_rdlane0`` 134.9 ps, ``u_rdlane1`` 135.8 ps, 6.3 ps at SS;
       87.1 and 87.4 ps, 7.0 ps at FF
     - as release 1.1
     - ``u_rdlane0`` 140.1 ps, ``u_rdlane1`` 141.6 ps, 12.8 ps at SS;
       92.8 and 93.2 ps, 9.6 ps at FF
     - ``u_rdlane0`` 139.4 ps, ``u_rdlane1`` 140.0 ps, 12.8 ps at SS;
       92.4 and 92.5 ps, 9.6 ps at FF
     - ``u_rdlane0`` 142.0 ps, ``u_rdlane1`` 141.4 ps, 14.8 ps at SS;
       94.3 and 93.9 ps, 11.9 ps at FF
   * - hold-delay cells on each lane's PHY inputs
     -
     -
     -
     - 356
     - 157
     - 157
     - 157
   * - hold-delay cells at the top, outside the lanes' PHY inputs
     -
     -
     -
     -
     - 5,411
     - 315
     - 320
   * - static IR drop, top and read lane
     - 2%, 1%
     - 1.94%, 0.46% (estimates)
     - 1.94%, 0.46% (estimates)
     - 1.94%, 0.46% (estimates)
     - 1.92%, 0.35% (estimates)
     - 1.93%, 0.35% (estimates)
     - 1.91%, 0.36% (estimates)
   * - power at TT with the workload, top with both lanes and read lane
     -
     - 78.2 mW
     - 78.1 mW, 3.053 mW
     - 78.1 mW, 3.053 mW
     - 75.2 mW, 1.646 mW
     - 68.7 mW, 1.646 mW
     - 69.2 mW, 1.721 mW
   * - Liberty against flat timing, worst arc the chip's wrong way
     - 2 ps
     - top +50.8 ps (``res_data[3]``), unchecked at TT and FF and in the
       lane
     - top +0.3 ps at SS, TT and FF; lane +7.5 ps at SS (pending)
     - as release 1.1: top +0.3 ps at SS, TT and FF; lane +7.5 ps at SS
       (pending)
     - top +0.3 ps at SS, TT and FF; lane +6.9 ps at SS (pending)
     - top +0.3 ps at SS, TT and FF; lane +8.0 ps at SS (pending)
     - top +0.3 ps at SS, TT and FF; lane +8.0 ps at SS (pending)

The figures from release 1.1 on come from each level's ``report.json``,
the clock figures from the clock-tree check (``build/checks/clocktree``),
the flat hold from the flat timing check, the hold-delay cells from the
hold report, and the Liberty figures from ``make handoff-libcheck`` on the
package (*Tianguis-NDP integration notes*, section Liberty check). The IR
drops, the power and the slack on paths into and out of the SRAMs rest on
the SRAMs' typical-only views and are estimates.

Open items
----------

The sign-off pending list (``signoff/pending``) holds six rows of the
project's own tests and design targets, and no sign-off item: the one
below; ``equiv-gates``, ``equiv-gates-units`` and ``gate-mutants``, which
release 1.4 opened; and ``decap-plan`` and ``rclk-design-target``, which
the weaknesses below describe.

- ``handoff-libcheck``. The read lane's Liberty, as a timer reads it in
  the top, places some of its earliest outputs later than flat timing does
  (16 of 2,360 lane arcs more than 2 ps late at SS, up to 8.0 ps, 10 and 5.0 ps at TT, 8 and 3.4 ps at FF, ``u_rdlane1/lw_data[74]``; 37 arcs and 8.0 ps in release 1.4), on long nets of the top that a table model does not
  follow. The chip does not read this view. The top's, which it reads,
  passes within 0.3 ps at every corner.

The base leaves one fault of the register file unfixed, to be fixed as
the first metal-only change on it: a write of ``TIMING0`` to ``TIMING3``
is taken while ``CONTROL.NDP_EN`` is 1, and of ``BANK_MASK_LO`` and
``_HI`` while ``STATUS.RELEASED`` is 0, although the interface allows
neither (*Tianguis-NDP interface*, section Registers). ``ndp_issue`` and
``ndp_bank_table`` read both live, so a driver fault can lower tFAW while
the block issues ACTs, or take a bank with an open row out of the mask,
which the block then never closes. The dry count plans the fix on two
spare AND2 cells.

The release's known weaknesses:

- Gates against release 1.3. Six of the eight gated units are proved
  against their release 1.3 RTL with the gates read as enables; the bank
  table, the issue logic and the whole top end undecided and rest on the
  unit comparison in simulation and on the benches.
- Enable mutants. 25 of 134 drawn enable mutants survive every bench and
  one ends without a verdict (``tests/unit/gating/README.rst``).
- Sign-off's mutants. 93.3% drawn and 75% in control logic (85% and 70%
  needed), the seven survivors of release 1.4.
- Spare flip-flops. They run as one chain group over the whole die, so
  their hops are the longest of the chains, and the worst functional hold
  in flat timing at FF is one of them (+8.6 ps, spare_54_flop_0 to spare_55_flop_0).
- Decap. 85% of the planned capacitance at the top and 90% in the lane
  found room outside the ECO zones; the rest was not placed. Its figures
  are estimates from the kit's SPICE netlists, and no tool here computes
  dynamic drop.
- The metal revision's rehearsal ran on a scratch copy and is not
  released; a real metal-only change needs its own edit list, sign-off
  configuration and release.
- ``core_clk`` insertion rose to 309.3 ps at SS (295.9 ps in release 1.4):
  the spare flip-flops spread the ungated branch over the whole die. It
  stays under the 350 ps limit and the 330 ps design target.
- rclk tree. The design target of 125 ps is missed by about 17 ps
  (142.0 ps at SS). The limit of 150 ps is met.
- Lanes. Only ``NUM_LANES`` = 4 was laid out and signed off.
- Estimates. The SRAMs have typical-only views, so the top's IR drop of
  1.91% against its 2% limit, the power of 69.2 mW at TT and the slack of
  paths into and out of the SRAMs are estimates. Sign-off counts the
  SRAMs' power twice, so the power and the IR drop are on the high side.
- Views. The views hold the block's own derates, and the top's sign-off
  derates the lanes' arcs once more, so the top is timed about 5%
  pessimistic on them.

Known limits of the package
---------------------------

- The SRAMs have typical-only views and no layout, so their cells in the
  GDS are empty and the power and IR figures are estimates.
- The three SPEF files of a level hold the same extraction, since the kit
  has one set of extraction rules.
- The views hold the block's own derates. A chip that derates every cell
  again times the block about 5% pessimistic on its arcs.
- The arcs of the ports that reach several clocks, the hold tables of the
  register port and the pulse-width and period checks are the model
  writer's, without derates (*Tianguis-NDP integration notes*, section
  What was not checked).
- The SDC files are written at the slow corner. The lane's shift-mode file
  holds the slow corner's 136 ps between its two clock pins.

Rebuilding earlier releases
---------------------------

Release 1.4 is commit ``47fb6ab``. A clean checkout of it with ``make
signoff SIGNOFF_FLAGS=--release`` rebuilds its layout of both levels and
signs it off, as its release run release_6 did; ``make handoff`` then
writes its package. Release 1.3 is commit ``6500804`` (release_5).
Release 1.2 is commit ``3b8aaee``: a clean checkout of it rebuilds release
1.1's layout, makes its functional ECO as a scripted stage and signs it off
against its own ``[frozen]`` table, as release_4 did. Release 1.1 is
commit ``31a7513`` (release_3) and release 1.0 commit ``b6e239b``
(release_2). These rebuilds were not repeated for release 1.5.

Release 1.4
-----------

Release 1.4 is the fifth hand-off of Tianguis-NDP to the chip: the top
``tianguis_ndp`` with its two read lanes ``ndp_rdlane`` (``u_rdlane0``,
``u_rdlane1``), in ASAP7 at 800 MHz, ``NUM_LANES`` = 4. It is built from
commit ``47fb6ab`` in the release run release_6 (*Release run release_6*),
in a clean clone with an empty build folder, by these commands:

.. code-block:: text

   make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14
   make handoff

Sign-off took 67 minutes and the package 13. ``make
handoff-libcheck`` then compared the package's Liberty with flat timing
(section Sign-off). How to place and feed the block is given in
*Tianguis-NDP integration notes*. Release 1.4 recovers the top's power
and area: its register banks are clock-gated, its ``core_clk`` tree is
designed with the gates in it, and its hold-delay cells are cut at their
causes. The top is laid out anew from the RTL as it stands. The read lane
keeps release 1.3's layout and views byte for byte, and the outline, the
pins, the floorplan and the locked limits are those of release 1.2.

Changes from release 1.3:


- Clock gates on the register banks. The power trace of release 1.3
  (*Power trace of release 1.3's top*) found 9.08 of the top cells'
  16.49 mW at the registers' clock pins, with only the 5,054 registers
  behind its 31 gates taking fewer than every edge. 226 ``ndp_clk_gate``
  instances now clock the register banks of the bank table, snoop, slot
  predictor, merge, psum, issue logic, register file and operation queue,
  so that 12,635 of the top's 13,986 registers sit behind a gate (*Clock
  gates of the top's register banks*). Each enable covers every cycle in
  which a register behind it can change and includes the core reset; the
  test enable is ``scan_en | test_mode``. This is a change after the
  freeze (*Tianguis-NDP specification*, section RTL freeze). The
  registers' clock pins toggle 0.220 times per ``core_clk`` toggle (0.690
  in release_5), and the top's cells draw 10.04 mW at TT against 16.49 mW,
  39.2% less (sign-off's figures, each from the workload on its own
  netlist; the SRAMs and the lanes apart). The top with both lanes draws
  68.7 mW against 75.2 mW.
- ``core_clk`` tree. Each gate becomes an ICGx8DC (SLVT) in the clock-tree
  stage, a gate of up to 40 registers gets a leaf buffer of its own before
  the build, and the stage stops on a gated net that drives a register or
  macro pin directly. The tree is designed stage by stage in the
  specification (section core_clk tree): 295.9 ps of insertion and 49.6 ps
  of skew at SS over every sink of both levels, the SRAM clock pins
  included.
- Hold-delay cells. Release 1.3's 5,411 delay cells at the top were traced
  by end, mode, corner and cause (*Hold-delay cells at the top*). 3,946
  stood on scan hops between gate branches, so the chains are now stitched
  by gate group; 558 stood on SRAM inputs, so each SRAM's clock leaf hangs
  as early as its inputs' hold asks, at most 55 ps ahead of the registers;
  the shift-mode margin now applies to paths from input ports only, and
  the ECO stage takes back every cell that the margins do not need. The
  top carries 315, and ``make top-hold`` finds none that could go or
  shrink.
- Checks. ``make signoff`` also runs the enables of every top gate at SS
  and FF (``make gate-enables-top``), the gated nets (``make
  gated-nets``) and the top's hold-delay cells (``make top-hold``), each
  with a bad input that must fail. ``make unit`` runs each gated unit
  against its release 1.3 RTL (``make unit-gating``).
- Specification. Its power section now says that sign-off counts the SRAMs
  twice, once from their views (37.9 mW) and once from the plan's 17.5 mW.


Release 1.3
-----------

Release 1.3 was the fourth hand-off, built from commit ``6500804`` in the
release run release_5 (*Release run release_5*). Both levels were laid out
anew from the RTL, the read lane's FIFO storage was clocked entry by entry
through clock gates on an rclk tree built stage by stage, and its PHY inputs
kept only the hold-delay cells that the repair margin needed. Its changes
from release 1.2:

- Gated FIFO storage. A power and area review of release 1.2 found the
  lane's 1,248 storage flip-flops taking every ``rclk`` edge behind 1,248
  recirculating AO22 cells (1.000 clock-pin toggle per ``rclk`` toggle in
  release_4), although at most one entry is written in a cycle. Each of the
  eight entries (156 flip-flops, ``u_fifo.g_entry[N].word_q``) is now
  clocked through its own ``ndp_clk_gate``, enabled in the cycle that
  writes it and held open by ``scan_en | test_mode`` in test. This is a
  change after the freeze (*Tianguis-NDP specification*, section RTL
  freeze). The storage clock pins toggle 0.021 times per ``rclk``
  toggle in release_5. The lane's power falls from 3.053 to 1.646 mW and
  its cell area from 1,154.65 to 955.72 um2 (sign-off's figures of release_4
  and release_5 at TT, each from the workload on its own netlist). The
  lane's unit bench now checks that no entry changes unless its own gate is
  meant to open, and ``make unit-bad`` requires it to fail on two FIFOs
  with broken gates.
- rclk tree. The wrapper's ICGx2 cannot drive an entry's 156 clock pins,
  and gates hung under release 1.2's tree would have put the storage over
  the 150 ps limit. The lane's tree is therefore built to a fixed
  structure, with every register three stages below the lane's pin: two
  BUFx16f roots beside the pin, an ICGx8DC gate for each entry in place of
  the wrapper's ICGx2, branch buffers for capture and for the pointers, and
  BUFx12f leaves (*Read lane, register port and clock wrappers*, section
  rclk tree, and *rclk tree with gated storage*). In release_5 the lanes
  reach 140.1 and 141.6 ps at SS with 12.8 ps of skew, and no hold-delay
  cell stands on a capture-to-storage path.
- PHY input budget. Release 1.2 carried 356 hold-delay cells on each lane's
  PHY inputs, with +88.4 ps of flat hold slack at SS. The lane's minimum
  input delay is now derived from the top's paths, 82 ps in place of 70,
  and the lane's sign-off configuration holds ``phy_*`` to the same 82 ps.
  The ECO stage then takes out, or makes smaller, every hold-delay cell on
  a PHY input that the 12 ps repair margin does not need (*PHY input hold
  in release 1.3*). In release_5 each lane keeps 157, one on each input,
  and the earliest bit reaches ``u_rdlane0`` 95.1 ps after ``rclk`` at FF,
  13.1 ps above the 82 ps. ``make phy-budget`` and ``make phy-hold`` check
  both on each new layout.
- Shift-mode gap. The lane's shift constraints take the gap between its
  two clock pins as 136, 112 and 99 ps at SS, TT and FF, in place of 131,
  104 and 91 ps, measured again on the new top with ``make shift-gap``
  (top run route_20).
- New top layout. The lane's new views change what the top's flow reads,
  so the top is laid out anew from the RTL as it stands, which carries
  release 1.2's PREpb change. The flow has no functional-ECO stage, and the
  top's sign-off configuration has no ``[frozen]`` table. The outline, the
  pins and the floorplan are unchanged, and the top's LEF is the same file
  as in release 1.2's package. The top's setup slack falls from +148.7 to
  +69.3 ps, because the sizing pass of the global-route stage that had
  given release 1.1's layout most of its slack found no violation on this
  one (*Release run release_5*).
- ECO stage. It now runs electrical repair after its hold repair. The first
  recording run (record_5) failed the top's electrical check on a delay
  cell that hold repair had put on two SRAMs' write address, with 382.7 ps
  of slew against 320 ps.
- Checks. ``make signoff`` also runs the lane's PHY input budget, its hold
  cells against its own budget (``make phy-hold``) and the storage gates'
  enables at SS and FF (``make gate-enables``), each with a bad input that
  must fail. The floorplan check states the lane's utilization (41.7%) as a
  result of its outline and judges the block's 52% at the top.

Release 1.2
-----------

Release 1.2 was the third hand-off, built from commit ``3b8aaee`` by
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, in the
release run release_4 (*Release run release_4*). It was release 1.1 with
one functional ECO. The outline, the floorplan, the read lane and the
locked limits were those of release 1.1.

Release 1.2 kept its change in ``rtl/``, and the top's own sign-off
configuration was that of the ECO, with a ``[frozen]`` table that compared
the layout with release 1.1's rebuilt database. A later ECO on release 1.3
instead keeps the released RTL and scripts as they are, puts its change as
a patch in ``eco/`` that make applies to a copy, and has its own sign-off
configuration with the same limits, a ``[frozen]`` table and its own
targets.

Its changes from release 1.1:

- Functional ECO. A host REFab inside tRP of the block's own PREpb aborted
  the operation with sequence 0, not the one that was active at the PREpb,
  which *Tianguis-NDP interface* (section Slots) names
  (``+test=sweep_refresh +seed=23``). The PREpb now takes the active
  operation's sequence. The change stood in ``rtl/`` and as
  ``eco/prepb_seq.patch``. The flow rebuilt release 1.1's layout from the
  RTL with the patch taken back (in release_4 the rebuilt top's DEF equals
  release_3's line for line, and the lane's DEF is the same file), and a
  scripted stage then made the change on the routed top: 5 cells added,
  none removed, resized or moved, 13 nets routed again (*Functional ECO on
  the routed top*). Sign-off compared the layout with the release database
  (its frozen check) and proved it against the changed RTL (equiv and rtl).
  Since release 1.3 the patch serves only the bench's bad inputs, as
  ``tests/cases/prepb_seq.patch``.
- Bench. ``sweep_refresh`` passes, and runs in CI. ``make bench-bad``
  requires it to fail on the RTL without the change.
- Scripts. The ECO stages and detailed routing share their routing
  procedures, every session reads the kit's views through one file, and
  the Liberty check's two timing sessions share theirs. Every database of
  both levels came out byte-identical after each of these changes.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``ndp_rdlane``
     - ``SIGNOFF PASS``, 28 passed
     - release_4
   * - ``tianguis_ndp``
     - ``SIGNOFF PASS``, 31 passed (with the frozen check)
     - release_4

Both runs of release_4 applied the release bars, and every own check that
``make signoff`` ran passed (4 passed, 0 failed). The ``MANIFEST`` of
release_4 names commit ``3b8aaeeffc0fc4f1b45d4c32a680c1ef64c8fff5`` and
reads ``tree 1 tracked files changed since the commit``, which is the top's
layout picture under ``runs/`` that ``make signoff`` draws again. Its file
sizes stand beside release 1.3's in section Contents. The read lane's
Liberty check failed at every corner, by up to 7.5 ps at SS, as in release
1.1, and stood as the one row of the pending list. The design target of
125 ps for rclk was missed by about 11 ps.

Release 1.1: changes from release 1.0
-------------------------------------

- Timing views. The Liberty of both levels read optimistic against flat
  timing, by up to 50.8 ps at the top (latest ``res_data[3]``), because the
  model writer leaves out the derates and the views were timed on the
  flow's own extraction and delay calculation. The views are now extracted
  as sign-off extracts and their port and clock tree tables are timed
  again in sta (*Liberty views timed again by the sign-off timer*). The
  read lane's new views changed what the top's flow reads, so the top was
  laid out again from its floorplan, with the same scripts and settings.
- Shift-mode hold. The top's ECO stage runs a second time in shift mode
  and pads hold there to 15 ps, since flat timing read -3.3 ps at the
  snoop inputs on the new layout.
- Liberty check. ``make handoff-libcheck`` compares both levels at SS, TT
  and FF and fails on an arc more than 2 ps optimistic. ``make
  handoff-check`` also holds each package SPEF to the extraction that the
  views were timed on.
- Bench. The two test chains that had failed were bench faults, now fixed
  at their cause, and run again in CI (``make bench-chains``). A new test,
  ``sweep_refresh``, shows a late host REF inside tRP of the block's PREpb
  aborting the wrong operation, which the RTL of this release still does.
- Release bars. Sign-off ran with ``--release`` at both levels, after a
  run of the top that recorded its new figures.
