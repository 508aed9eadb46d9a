Tianguis-NDP release 1.0
========================

Release 1.0 is the first hand-off of Tianguis-NDP to the chip: the top
``tianguis_ndp`` with its two read lanes ``ndp_rdlane`` (``u_rdlane0``,
``u_rdlane1``), in ASAP7 at 800 MHz, ``NUM_LANES`` = 4. It is built from
commit ``b6e239b`` by ``make signoff`` and then ``make handoff``, in the
release run release_2 (*Release run release_2*). How to place and feed
the block is given in *Tianguis-NDP integration notes*.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``ndp_rdlane``
     - ``SIGNOFF PASS``, 27 passed
     - release_2
   * - ``tianguis_ndp``
     - ``SIGNOFF PASS``, 29 passed
     - release_2

Every own check of the project passed in release_2 as well (4 passed,
0 failed). Sign-off ran with ``--record`` and without ``--release``, so
the release bars were not applied, and each ``report.json`` reads
``"release": false``.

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

The ``MANIFEST`` of release_2 names commit
``b6e239bc8f3e995de580265d3125538f56ea59d2`` and reads ``tree clean``. The
package checks that ``make handoff`` runs before it writes the manifest
passed in release_2: each of the four SDC files reads alone with the
package's netlist, and the top's GDS holds both read lanes. The manifest
lists these files:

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
     - 794,136
   * - ``ndp_rdlane/ndp_rdlane_fast.spef``
     - 9,075,388
   * - ``ndp_rdlane/ndp_rdlane_func.sdc``
     - 108,658
   * - ``ndp_rdlane/ndp_rdlane_shift.sdc``
     - 111,647
   * - ``ndp_rdlane/ndp_rdlane_slow.lib``
     - 843,512
   * - ``ndp_rdlane/ndp_rdlane_slow.spef``
     - 9,075,388
   * - ``ndp_rdlane/ndp_rdlane_typical.lib``
     - 805,296
   * - ``ndp_rdlane/ndp_rdlane_typical.spef``
     - 9,075,388
   * - ``tianguis_ndp/lane_table.rst``
     - 828
   * - ``tianguis_ndp/tianguis_ndp.gds``
     - 141,345,082
   * - ``tianguis_ndp/tianguis_ndp.lef``
     - 127,729
   * - ``tianguis_ndp/tianguis_ndp.v``
     - 24,991,145
   * - ``tianguis_ndp/tianguis_ndp_fast.lib``
     - 1,961,465
   * - ``tianguis_ndp/tianguis_ndp_fast.spef``
     - 139,845,037
   * - ``tianguis_ndp/tianguis_ndp_func.sdc``
     - 287,015
   * - ``tianguis_ndp/tianguis_ndp_shift.sdc``
     - 332,404
   * - ``tianguis_ndp/tianguis_ndp_slow.lib``
     - 2,109,465
   * - ``tianguis_ndp/tianguis_ndp_slow.spef``
     - 139,845,037
   * - ``tianguis_ndp/tianguis_ndp_typical.lib``
     - 1,983,285
   * - ``tianguis_ndp/tianguis_ndp_typical.spef``
     - 139,845,037

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release
   * - setup and hold slack, both modes, SS and FF
     - 0 or more
     - 11.0 ps or more (table below)
   * - ``core_clk`` insertion and skew, both levels
     - 350 ps, 80 ps
     - 309.9 ps and 26.5 ps at SS, 205.5 ps and 23.7 ps at FF
   * - rclk insertion and skew in each lane
     - 150 ps, 30 ps
     - ``u_rdlane0`` 134.8 ps and 6.3 ps, ``u_rdlane1`` 137.2 ps and
       6.3 ps at SS, ``u_rdlane0`` 87.1 ps and 7.0 ps, ``u_rdlane1``
       88.4 ps and 7.0 ps at FF
   * - static IR drop, top and read lane
     - 2%, 1%
     - 1.94% and 0.46%, estimates
   * - largest difference of the top's slow Liberty from flat timing
     -
     - -50.8 ps at ``res_data[3]``, latest output, rising

All figures are of release_2. The slack comes from each level's
``report.json``, the clock figures from the clock-tree check
(``build/checks/clocktree``), the IR drops from sign-off's IR check, and
the Liberty difference from ``make handoff-libcheck`` on the package,
which compared 2,804 arcs of 709 ports and passed. At route_11 the
largest difference was -47.4 ps, at ``cmd_claim``. The IR drops rest on the SRAMs' typical-only views and are estimates, as
are the top's slacks on paths into and out of the SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - ``tianguis_ndp``
     - functional
     - SS
     - +115.3
     - +27.1
   * - ``tianguis_ndp``
     - functional
     - FF
     - +426.3
     - +11.0
   * - ``tianguis_ndp``
     - shift
     - SS
     - +885.7
     - +27.1
   * - ``tianguis_ndp``
     - shift
     - FF
     - +1091.8
     - +11.0
   * - ``ndp_rdlane``
     - functional
     - SS
     - +359.8
     - +39.4
   * - ``ndp_rdlane``
     - functional
     - FF
     - +442.0
     - +12.0
   * - ``ndp_rdlane``
     - shift
     - SS
     - +806.7
     - +39.4
   * - ``ndp_rdlane``
     - shift
     - FF
     - +1028.5
     - +12.0

Open items
----------

The sign-off pending list (``signoff/pending``) is empty in release_2, so
nothing is pending. We list the release's known weaknesses with their
figures.

- rclk tree. The design target of 125 ps (*Tianguis-NDP specification*,
  section rclk tree) is missed by about 12 ps: ``u_rdlane1`` reaches
  137.2 ps and ``u_rdlane0`` 134.8 ps at SS. The limit of 150 ps is met.
- Lanes. Only ``NUM_LANES`` = 4 was laid out and signed off. The 8 and
  16 lane variants were synthesized only, in runs lanes_8 and lanes_16
  (*Reduction lanes from the first synthesis*).
- Mutants. The mutant check left three survivors at the top and one in
  the read lane. At the top these are one legal change of the schedule and
  two without effect at the ports (*Release run release_2*, and
  *Tianguis-NDP verification*, section Survivors without a test). In the
  read lane it is ``'!rd_hold'`` stuck at 1 in the FIFO's read enable
  (``ndp_rdlane_fifo.sv:89``), which changes only a register whose valid
  bit is 0 (*Tianguis-NDP verification*, section Read lane survivors). The
  top caught 96.7% of its mutants and 90% of its control mutants, the read
  lane 100% and 95%.
- Estimates. The SRAMs have typical-only views, so the top's IR drop of
  1.94% against its 2% limit, the power of 78.2 mW at TT and the slack of
  paths into and out of the SRAMs are estimates.
- Flat hold. Flat timing of both levels in release_2 reads the shift-mode
  hold at FF as +5.8 ps at ``snp_cmd[34]``, where the top's sign-off reads
  +11.0 ps (*Flat timing with each level's constraints*).

Known limits of the package
---------------------------

- The SRAMs have typical-only views and no layout, so their cells in the
  GDS are empty and the power and IR figures are estimates.
- The three SPEF files of a level hold the same extraction, since the kit
  has one set of extraction rules.
- The top's Liberty reads optimistic against flat timing on its output,
  clock tree and input hold arcs, and by up to 10.7 ps on the setup arcs
  of ``rd0_*`` (*Tianguis-NDP integration notes*, section Liberty check).
- The SDC files are written at the slow corner. The lane's shift-mode file
  holds the slow corner's latency between its two clock pins.
