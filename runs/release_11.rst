Release 1.6.1: release run release_11
=====================================

Release 1.6.1 changes documents only: the interface's ``STATUS`` row and the read lane note state
that the cause bits are the OR of the causes of the operations that end by abort in one cycle. The
same commit changes a two-line comment in ``ndp_regs`` (every line number kept) and one in the bench.
The runs below show that the design, its layout and its package are release 1.6's.

Before the release run
----------------------

- comment_rebuild_1: ``make gds`` in the working build after 9473fde. Synthesis of the top reran on
  the changed comment (24 s) and wrote the same netlist (``synth.v`` ``c2e4867d...``); no layout
  stage's key changed, and the top's final DEF and GDS kept record_13's SHA-256 (``c42f256e...``,
  ``abc37961...``).

Release run release_11
----------------------

``make signoff SIGNOFF_FLAGS="--release -j 7" CPUS=8-14`` in a fresh clone of f3f2650, with
``build/`` linked to an empty folder, beside CI (ci_f3f2650). It rebuilt both levels from ``rtl/``
and reached the top's verdict in 122 minutes (13:31 to 15:33); the own checks ended at 16:06.
Verdicts::

    SIGNOFF PASS ndp_rdlane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tianguis_ndp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files read ``"release": true``; the record check passed (31 of 31 items at the
top) against record_13's figures in ``runs/signoff.csv``. The top's synthesized netlist, final DEF
and GDS have release 1.6's SHA-256 (``c2e4867d...``, ``c42f256e...``, ``abc37961...``) and the
lane's final DEF and GDS release 1.5's (``f6a0d113...``, ``7617bf00...``). The top's report gives
record_13's figures: setup +92.2 ps (functional mode, SS), hold +5.2 ps (functional mode, FF),
IR drop 1.94%, power 69.2 mW, mutants 90% and 70%. Own checks::

    own checks: 4 passed, 0 failed

Hand-off handoff_11
-------------------

``make handoff`` in the same clone (15:54 to 16:30, beside the end of the own checks) wrote 23
files; the manifest reads ``commit f3f26500...``, ``tree clean``. Against release_10's package
file by file: the GDS, LEF, Liberty, netlists, SDC and the lane table are byte-identical; the six
SPEF files differ only in their ``*DATE`` line.

``make -j3 handoff-libcheck`` followed in the same clone (libcheck_13, 16:31 to 16:57) with
libcheck_12's figures: the top's Liberty passes at every corner and the lane's fails, the pending
row::

    libcheck tianguis_ndp slow: PASS 2804 arcs compared, 0 optimistic by more than 2.0 ps, worst optimism +0.3 ps at res_data[138] min rise
    libcheck ndp_rdlane slow: FAIL 2360 arcs compared, 62 optimistic by more than 2.0 ps, worst optimism +7.4 ps at u_rdlane0/lw_data[66] min rise
    libcheck ndp_rdlane typical: FAIL 2360 arcs compared, 44 optimistic by more than 2.0 ps, worst optimism +4.6 ps at u_rdlane0/lw_data[66] min rise
    libcheck ndp_rdlane fast: FAIL 2360 arcs compared, 23 optimistic by more than 2.0 ps, worst optimism +3.1 ps at u_rdlane0/lw_data[66] min rise

Not run for this release: a recording run (the release run's record check compares against
record_13), the gate mutants and the equivalence of the gated units, whose inputs did not change.
