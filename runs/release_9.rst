Release run release_9
=====================

``make signoff SIGNOFF_FLAGS="--release -j 8" CPUS=8-14`` in a fresh clone of 178e69e beside the
development checkout, with ``build/`` linked to an empty folder. It built both levels from ``rtl/``,
compared both levels' final DEF and GDS with ``eco/release_1.5.sha256`` (release_8's bytes), applied
the metal-only stage to the top, ran the read lane's whole sign-off and then the edited top's with the
release bars, then the project's own checks, and drew the layout pictures. It took 79
minutes. ``make handoff`` and ``make -j3 handoff-libcheck`` followed in the same clone
(16.7 and 16.6 minutes). The manifest names commit 178e69e, reads ``tree clean`` (the layout
pictures that ``make signoff`` draws again came out with the committed bytes), and names the edited
layout's DEF with its digest; the top's netlist, GDS and extraction in the package are the edited
layout's. ``make handoff-libcheck`` passes at the top (worst optimism +0.3, +0.2 and +0.1 ps at SS, TT
and FF over 2,804 arcs, as release 1.5's) and fails at the read lane, the pending row, with release
1.5's figures: 16, 10 and 8 of 2,360 arcs more than 2 ps late, up to 8.0, 5.0 and 3.4 ps
(``u_rdlane1/lw_data[74]``).

Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp-metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own checks: 6 passed, 0 failed

Both ``report.json`` files read ``"release": true``, and the record check compared every figure with
``runs/signoff.csv`` as the recording run record_12 wrote it. Every figure of both reports equals record_12's (29 items at the lane, 31 at the edited top), and
the edited top's final DEF and GDS have the same SHA-256 as record_12's.

The base
--------

The base check, as the run wrote it to ``build/metal_eco/base.log``::

    ndp_rdlane/final.def: OK
    ndp_rdlane/ndp_rdlane.gds: OK
    tianguis_ndp/final.def: OK
    tianguis_ndp/tianguis_ndp.gds: OK

The change
----------

The edit list ``eco/write_rule.txt`` rewires 14 spare cells of groups 43 and 44, which stand about
10 um either side of the register file's load selects, and moves revision bit 0 to its high tie.
Each spare's place, and the farthest cell that its output reaches, from the final DEF:

.. list-table::
   :header-rows: 1

   * - spare
     - kind
     - place (um)
     - output net
     - farthest load
   * - ``spare_44_and2_0``
     - AND2
     - 46.8, 83.2
     - ``rev1_released_write``
     - 16.9 um, ``_097037_/A1``
   * - ``spare_44_nor2_1``
     - NOR2
     - 46.5, 83.2
     - ``rev1_guard_n01``
     - 18.0 um, ``spare_43_and2_0/A``
   * - ``spare_43_nor2_0``
     - NOR2
     - 28.5, 82.9
     - ``rev1_guard_n23``
     - 0.8 um
   * - ``spare_43_nor2_1``
     - NOR2
     - 28.9, 82.9
     - ``rev1_guard_n45``
     - 1.3 um
   * - ``spare_43_and2_0``
     - AND2
     - 28.7, 83.4
     - ``rev1_guard_n03``
     - 1.1 um
   * - ``spare_43_nand2_0``
     - NAND2
     - 27.9, 83.2
     - ``rev1_guard``
     - 17.2 um, ``spare_44_aoi22_0/A2``
   * - ``spare_44_and2_1``
     - AND2
     - 47.2, 82.9
     - ``rev1_refused_write``
     - 3.0 um
   * - ``spare_44_inv_0``
     - INV
     - 44.9, 82.6
     - ``rev1_refused``
     - 0.9 um
   * - ``spare_44_aoi22_0``
     - AOI22
     - 44.8, 83.4
     - ``rev1_refused_hold_n``
     - 1.7 um
   * - ``spare_44_ao21_0``
     - AO21
     - 48.0, 82.9
     - ``rev1_refused_clear``
     - 2.1 um
   * - ``spare_44_nor2_0``
     - NOR2
     - 46.2, 83.2
     - ``rev1_refused_next``
     - 1.4 um
   * - ``spare_44_flop_0``
     - SDFH (``REFUSED``)
     - 47.3, 83.4
     - ``spare_44_flop_0_scan``
     - 18.2 um, ``spare_43_oai21_0/A2``
   * - ``spare_43_oai21_0``
     - OAI21
     - 29.4, 83.2
     - ``rev1_status5_n``
     - 2.5 um
   * - ``spare_43_inv_0``
     - INV
     - 26.9, 83.2
     - ``rev1_status5``
     - 13.3 um, ``_097921_/A1``

The metal-only stage changed 31 nets (``release_9_eco_nets.tsv``, which the stage writes as
``build/metal_eco/reports/metal_eco_nets.tsv``; its base columns list each touched net's layers and
length in release 1.5's DEF). Fifteen nets of the base keep their wiring: 13 of them gain one or two
branches from their nearest free M2 or M3 wire end, 14.9 um for the three new loads of the write term
``_026667_``, 21.3 um for the two of the spare flip-flop's scan hop; the two spare tie nets and the write
term lose the wiring of their cut pins on M2 and M3. Sixteen nets are routed afresh on M2 and M3: the 14
that the list creates, and two whose cut left no wiring, both on M2 alone in the base (``_043563_``,
0.49 um, and ``u_regs.metal_revision[0]``). The write term keeps six stubs where a cut branch reached
its pin from a V3 via (``V3,M3:0.009,M4:0.021``, ``V3,M3:0.009,M4:0.093`` and four M3 pieces of 9 to
198 nm under vias); the router's check flags nine dead ends there, which the stage lets through on
those stubs alone. The stage took 24.6 s, routed clean.

Against release 1.5's GDS (``make metal-eco-gds``)::

    top shapes M2: 176 polygons differ, 48.467 um2 (base 355792 shapes, changed 355962)
    top shapes M3: 154 polygons differ, 24.474 um2 (base 326992 shapes, changed 327145)
    instances of VIA_VIA12: 28 gone, 41 new, draws ['M1', 'M2', 'V1']
    instances of VIA_VIA23: 13 gone, 285 new, draws ['M2', 'M3', 'V2']
    instances: 1401020 in the base, 1401305 changed, 41 gone, 326 new
    gds compare: PASS masks changed: M1, M2, M3, V1, V2 (changes by mask: M1 69, M2 543, M3 452, V1 69, V2 298)

Every path through a changed net, on sign-off's netlist and extraction of the edited top
(``make metal-eco-paths``, ``release_9_paths.tsv``)::

    changed paths func SS: PASS 29 nets, worst setup 195.5 ps, hold 64.9 ps
    changed paths func FF: PASS 29 nets, worst setup 662.2 ps, hold 20.8 ps
    changed paths shift SS: PASS 29 nets, worst setup 8945.5 ps, hold 64.9 ps
    changed paths shift FF: PASS 29 nets, worst setup 9412.2 ps, hold 20.8 ps

The directed test ``guarded_writes`` passes in sign-off's bench and gate-level runs on the edited
top's synthesized and final netlists. The same patched bench run on release 1.5's RTL gives ``BENCH
FAIL (118 errors)`` (guarded_rel15_1), and the unit bench ``regs_released`` fails there too
(``make unit-eco-bad`` in the own checks).

The worst changed hold path in functional mode at FF is ``u_issue.released/QN`` to the next scan
flip-flop's SI through ``_013570_``, which gained the AND2 of the refused write as a load (20.8 ps);
the taken flip-flop's own scan hop to ``spare_43_flop_0/SI`` keeps 41.0 ps at FF with its two new
loads and 21.3 um of branches. The two tie nets of the metal revision carry constants and have no
timed path.

Release 1.5 against release 1.5.1
---------------------------------

The top's figures, release_8's sign-off report, own checks and final DEF against release_9's. The
top's cells are the top's power less sign-off's macro group, as in release 1.5's record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (release_8)
     - release 1.5.1 (release_9)
     - cause of a change
   * - cells placed, cell area
     - 69,606, 10,889.2 um2
     - 69,606, 10,889.2 um2
     - none added, moved, removed or resized (sign-off ``frozen``)
   * - spares taken
     - none
     - 14 (table above), and bit 0's tie pair
     -
   * - nets touched, branches routed
     - 
     - 31 nets, 15 of them keeping their wiring with 13 branches, 16 new or refreshed; sign-off counts
       30 rerouted
     - sign-off does not count the unused low tie's new net, which has no wire
   * - masks changed
     - 
     - M1, V1, M2, V2, M3; V3 and up unchanged
     - the new wiring and its vias
   * - wire length
     - 605,409.9 um (M2 93,649.3, M3 147,226.9)
     - 605,652.8 um (M2 93,811.0, M3 147,308.1); M4 to M7 equal
     - 242.9 um of new M2 and M3, less the pruned branches
   * - vias
     - 840,836
     - 841,121
     - new V1 and V2 of the branches
   * - setup, func SS / FF
     - +150.2 / +380.5 ps
     - +150.2 / +380.5 ps
     - the worst paths are elsewhere
   * - setup, func TT
     - +304.7 ps
     - +304.2 ps
     - loads added on the tapped register-file nets
   * - hold, func SS / FF
     - +21.5 / +6.0 ps
     - +21.5 / +6.0 ps
     -
   * - setup, shift SS / FF
     - +823.6 / +1060.1 ps
     - +823.6 / +1060.1 ps
     -
   * - hold, shift SS / FF
     - +21.5 / +8.6 ps
     - +21.5 / +8.6 ps
     -
   * - flat timing, worst setup / hold
     - +147.5 ps (func SS) / +7.4 ps (shift FF), +8.6 ps in func FF
     - +147.5 ps / +7.4 ps, +8.6 ps
     -
   * - core_clk insertion, skew, SS
     - 309.3 ps, 51.4 ps over 15,088 sinks
     - 309.3 ps, 51.4 ps over 15,088 sinks
     - no cell or sink of the tree changed
   * - power at TT (workload), top's cells
     - 69.2207 mW, 10.3745 mW
     - 69.2209 mW, 10.3746 mW
     - the 14 spare cells switch; 0.06 pF more wire
   * - static IR drop
     - 1.91%
     - 1.91%
     -
   * - spare spacing
     - worst site 18.3 um, 97 complete groups
     - worst site 27.1 um, 95 complete groups
     - groups 43 and 44 taken
   * - registers (sign-off's count of ``files.synth``)
     - 13,986
     - 13,987
     - ``REFUSED``
   * - coverage, lines / branches
     - 98.0% / 96.3%
     - 98.0% / 96.4%
     - the patched RTL's new lines and branches, covered by ``guarded_writes``
   * - mutants, drawn / control
     - 93.3% / 75%
     - 93.3% / 75%
     -
   * - metal-only stage
     - 
     - 24.6 s
     -
   * - sign-off of the top
     - SIGNOFF PASS, 30 checks, frozen not applicable
     - SIGNOFF PASS, 31 checks, frozen among them
     - frozen now applies

The power and IR figures rest on the SRAMs' typical views and are estimates, as in release 1.5.
Sign-off's mutant draw on the patched RTL drew the same 56 mutants as release 1.5's (43 caught, 6 equivalent, 7 survived), lines of
``ndp_regs`` shifted by the patch; none falls in the new logic, and the seven survivors are release
1.5's (``ndp_regs`` line 373, 366 before the patch, among them).

What failed on the way
----------------------

record_12 (``make signoff SIGNOFF_FLAGS="--record -j 8"`` on acbe690, 75 minutes) passed sign-off at
both levels and three of six own-check groups. The three misses were in the checks, not the layout:
the changed-path report asked a pin for its pin (laypnr's path ends are pins already), the gated-net
check found no database of the edited top because the run had begun before make signoff built it, and
the GDS bad input was streamed one folder too deep, where klayout.lyt's LEF paths do not resolve, so it
failed on every layer instead of M5 alone. After 178e69e, ``make own-checks`` on record_12's build
passed all six groups (own_12). On the trial layouts before, the stage failed twice: a branch target
beside a kept pin shorted to the pin, which the session takes off the net, and a via onto a kept M2 pin
was held with its M2 enclosure; both are mended in the stage.

Not checked
-----------

The edited top's database for its views is checked by its counts of cells, pins and nets only. No
bench run makes a legal write between the rise of ``RELEASED`` and the bench's read of it.
