Release run release_2
=====================

release_1 left five survivors in the read lane's mutant check, four of them
in the reset synchronizers' test-mode bypass. The test ``capture_mode``
was added for them (b6e239b), and the release run was repeated the same
way: ``make -j2 signoff SIGNOFF_FLAGS=--record CPUS=0-7`` in a fresh clone
of b6e239b with an empty ``build/``, then ``make handoff`` in that clone.

Only the testbench changed. Both levels' routed DEFs came out byte for byte
as in release_1, and every figure of the top's sign-off report is the same
but the simulation time. The figures of release_1 (*Release run
release_1*) therefore stand for release_2, apart from the mutant check of
the read lane.

Verdicts::

    SIGNOFF PASS ndp_rdlane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tianguis_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks: 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release_1
     - release_2
   * - mutants caught, read lane, drawn / control
     - 90% / 90% (27 of 30, 18 of 20)
     - 100% / 95% (30 of 30, 19 of 20)
   * - mutants caught, top, drawn / control
     - 96.7% / 90%
     - 96.7% / 90%
   * - lines / branches covered, top
     - 98.0% / 96.1%
     - 98.0% / 96.1%
   * - routed DEF of each level
     - 
     - identical to release_1

The read lane's last survivor is ``'!rd_hold'`` stuck at 1 in the FIFO's
read enable, which changes only a register whose valid bit is 0. The top
keeps its three survivors of release_1.
