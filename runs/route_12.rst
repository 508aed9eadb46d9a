Route_12 and its sign-off
=========================

Route_12 is the first layout of the refresh-guard RTL (71147a8), with the
outline now held at the values fixed at the freeze. The read lane came out
identical to route_9 (same DEF and netlist), so only the top changed. Both
levels were signed off from a worktree at 67f9dd8, the top first
(signoff_8), then the lane (signoff_9).

Results
-------

signoff_8, top::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail ndp_rdlane: no run of its own has judged this GDS
    SIGNOFF FAIL tianguis_ndp (not signed off): 28 passed; failed: levels

signoff_9, read lane::

    SIGNOFF PASS ndp_rdlane: 27 passed

``levels`` needs the lane's own run, which came after the top's here. With
signoff_9 in place, ``--only levels`` on the top passed. The release run
signs off the lane first.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_7 (route_11)
     - signoff_8 (route_12)
   * - bench
     - fails on ``+test=random +seed=9``
     - 18 runs pass
   * - setup slack
     - +164 ps
     - +118 ps
   * - hold slack
     - +7.6 ps
     - +10.7 ps
   * - power
     - 78.0 mW
     - 71.9 mW
   * - lines, branches covered
     - not judged
     - 97.7%, 95.8%
   * - mutants caught, drawn and control
     - not judged
     - 86.7% of 30, 75% of 20

The setup slack fell by 46 ps with the new synthesis and placement, and
stays well above zero. Global routing left 185 gcell edges one track over
(M2, M4, M6), which detailed routing resolved with no violation. The
mutant check left nine survivors. Tests for them, and for the refresh
guard at its bounds, were added after this run.
