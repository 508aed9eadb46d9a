Tianguis-NDP release 1.2
========================

Release 1.2 is the third hand-off of Tianguis-NDP to the chip: the top
``tianguis_ndp`` with its two read lanes ``ndp_rdlane`` (``u_rdlane0``,
``u_rdlane1``), in ASAP7 at 800 MHz, ``NUM_LANES`` = 4. It is built from
commit ``3b8aaee`` by ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``, in the release run release_4 (*Release run release_4*).
How to place and feed the block is given in *Tianguis-NDP integration
notes*. It is release 1.1 with one functional ECO; the outline, the
floorplan, the read lane and the locked limits are those of release 1.1.

Changes from release 1.1
------------------------

- Functional ECO. A host REFab inside tRP of the block's own PREpb aborted
  the operation with sequence 0, not the one that was active at the PREpb,
  which *Tianguis-NDP interface* (section Slots) names
  (``+test=sweep_refresh +seed=23``). The PREpb now takes the active
  operation's sequence. The change stands in ``rtl/`` and as
  ``eco/prepb_seq.patch``. The flow rebuilds release 1.1's layout from the
  RTL with the patch taken back (in release_4 the rebuilt top's DEF equals
  release_3's line for line, and the lane's DEF is the same file), and a
  scripted stage then makes the change on the routed top: 5 cells added,
  none removed, resized or moved, 13 nets routed again (*Functional ECO on
  the routed top*). Sign-off compares the layout with the release database
  (its frozen check) and proves it against the changed RTL (equiv and rtl).
- Bench. ``sweep_refresh`` passes, and runs in CI; ``make bench-bad``
  requires it to fail on the release RTL.
- Scripts. The ECO stages and detailed routing share their routing
  procedures, every session reads the kit's views through one file, and
  the Liberty check's two timing sessions share theirs. Every database of
  both levels came out byte-identical after each of these changes.

Release 1.1 is commit ``31a7513`` (release run release_3) and release 1.0
commit ``b6e239b`` (release_2). A clean checkout of either, then ``make
signoff`` and ``make handoff``, rebuilds its layout and package, as its
release run did. That was not repeated for release 1.2.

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

Sign-off
--------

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

Both runs applied the release bars (``--release``), and each
``report.json`` reads ``"release": true``. The record check compared the
figures with ``runs/signoff.csv``, which the top's run record_4 had
renewed for the layout with its ECO. Every own check that ``make signoff``
runs passed in release_4 as well (4 passed, 0 failed).

Contents
--------

``make handoff`` writes the package to ``build/handoff``. Each file's size
and SHA-256 stand in ``MANIFEST``, together with the commit.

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

The ``MANIFEST`` of release_4 names commit
``3b8aaeeffc0fc4f1b45d4c32a680c1ef64c8fff5`` and reads ``tree 1 tracked
files changed since the commit``, which is the top's layout picture under
``runs/`` that ``make signoff`` draws again. The package checks that
``make handoff`` runs before it writes the manifest passed in release_4:
each of the four SDC files reads alone with the package's netlist, the
top's GDS holds both read lanes, and each of the six SPEF files is the
extraction that the views were timed with. The manifest lists these files:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``ndp_rdlane/ndp_rdlane.gds``
     - 9,166,766
   * - ``ndp_rdlane/ndp_rdlane.lef``
     - 47,761
   * - ``ndp_rdlane/ndp_rdlane.v``
     - 1,704,118
   * - ``ndp_rdlane/ndp_rdlane_fast.lib``
     - 914,600
   * - ``ndp_rdlane/ndp_rdlane_fast.spef``
     - 9,075,388
   * - ``ndp_rdlane/ndp_rdlane_func.sdc``
     - 108,658
   * - ``ndp_rdlane/ndp_rdlane_shift.sdc``
     - 111,647
   * - ``ndp_rdlane/ndp_rdlane_slow.lib``
     - 968,296
   * - ``ndp_rdlane/ndp_rdlane_slow.spef``
     - 9,075,388
   * - ``ndp_rdlane/ndp_rdlane_typical.lib``
     - 943,238
   * - ``ndp_rdlane/ndp_rdlane_typical.spef``
     - 9,075,388
   * - ``tianguis_ndp/lane_table.rst``
     - 828
   * - ``tianguis_ndp/tianguis_ndp.gds``
     - 141,513,490
   * - ``tianguis_ndp/tianguis_ndp.lef``
     - 127,729
   * - ``tianguis_ndp/tianguis_ndp.v``
     - 24,979,758
   * - ``tianguis_ndp/tianguis_ndp_fast.lib``
     - 2,383,256
   * - ``tianguis_ndp/tianguis_ndp_fast.spef``
     - 140,062,658
   * - ``tianguis_ndp/tianguis_ndp_func.sdc``
     - 288,611
   * - ``tianguis_ndp/tianguis_ndp_shift.sdc``
     - 335,304
   * - ``tianguis_ndp/tianguis_ndp_slow.lib``
     - 2,519,646
   * - ``tianguis_ndp/tianguis_ndp_slow.spef``
     - 140,062,658
   * - ``tianguis_ndp/tianguis_ndp_typical.lib``
     - 2,430,914
   * - ``tianguis_ndp/tianguis_ndp_typical.spef``
     - 140,062,658

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0 (release_2)
     - release 1.1 (release_3)
     - release 1.2 (release_4)
   * - setup slack, top (func SS)
     - 0 or more
     - +115.3 ps
     - +148.7 ps
     - +148.7 ps
   * - hold slack, top (FF, both modes)
     - 0 or more
     - +11.0 ps
     - +15.2 ps
     - +15.2 ps
   * - setup and hold slack, read lane
     - 0 or more
     - +359.8 ps, +12.0 ps
     - +359.8 ps, +12.0 ps
     - +359.8 ps, +12.0 ps
   * - flat timing of both levels, worst hold
     - 0 or more
     - +5.8 ps (shift FF)
     - +14.1 ps (FF, both modes)
     - +14.1 ps (FF, both modes)
   * - ``core_clk`` insertion and skew, both levels
     - 350 ps, 80 ps
     - 309.9 ps, 26.5 ps at SS
     - 301.0 ps, 28.9 ps at SS; 191.5 ps, 17.5 ps at FF
     - 301.0 ps, 28.8 ps at SS; 191.5 ps, 17.5 ps at FF
   * - rclk insertion and skew in each lane
     - 150 ps, 30 ps
     - 137.2 ps, 6.3 ps at SS
     - ``u_rdlane0`` 134.9 ps, ``u_rdlane1`` 135.8 ps, 6.3 ps at SS;
       87.1 and 87.4 ps, 7.0 ps at FF
     - as release 1.1
   * - static IR drop, top and read lane
     - 2%, 1%
     - 1.94%, 0.46% (estimates)
     - 1.94%, 0.46% (estimates)
     - 1.94%, 0.46% (estimates)
   * - Liberty against flat timing, worst arc the chip's wrong way
     - 2 ps
     - top +50.8 ps (``res_data[3]``), unchecked at TT and FF and in the
       lane
     - top +0.3 ps at SS, TT and FF; lane +7.5 ps at SS (pending)
     - as release 1.1: top +0.3 ps at SS, TT and FF; lane +7.5 ps at SS
       (pending)

The release 1.1 and 1.2 figures come from each level's ``report.json``, the clock
figures from the clock-tree check (``build/checks/clocktree``), the flat
hold from the flat timing check, and the Liberty figures from ``make
handoff-libcheck`` on the package (*Tianguis-NDP integration notes*,
section Liberty check). The IR drops and the slack on paths into and out
of the SRAMs rest on the SRAMs' typical-only views and are estimates.

Open items
----------

The sign-off pending list (``signoff/pending``) holds one row of the
project's own tests, and no sign-off item:

- ``handoff-libcheck``. The read lane's Liberty, as a timer reads it in
  the top, places 29 of its 552 earliest outputs up to 7.5 ps late at SS
  (*Liberty views timed again by the sign-off timer*). The chip does not
  read this view; the top's, which it reads, passes. Three versions of the
  views did not close it, and a new one would lay the top out anew, which
  the functional ECO on release 1.1's database rules out.

The release's known weaknesses:

- rclk tree. The design target of 125 ps (*Tianguis-NDP specification*,
  section rclk tree) is missed by about 11 ps: ``u_rdlane1`` reaches
  135.8 ps at SS. The limit of 150 ps is met.
- Lanes. Only ``NUM_LANES`` = 4 was laid out and signed off.
- Mutants. The mutant check left three survivors at the top and one in the
  read lane, as in release 1.0 (*Tianguis-NDP verification*).
- ECO. The functional ECO's edit is written for this one change and rests
  on the release netlist giving a PREpb candidate sequence 0; sign-off's
  equiv and rtl checks prove the result, and eqcheck on the routed netlist
  gave no answer (*Functional ECO on the routed top*).
- Estimates. The SRAMs have typical-only views, so the top's IR drop of
  1.94% against its 2% limit, the power of 78.1 mW at TT and the slack of
  paths into and out of the SRAMs are estimates.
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
  holds the slow corner's latency between its two clock pins.
