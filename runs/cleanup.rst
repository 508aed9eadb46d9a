Shared procedures checked against the release layout
====================================================

Three clean-ups after release 1.1 took repeated code into shared files.
Each was judged by running again what it touches and comparing the
results byte for byte with those before it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what ran again
     - result
   * - refactor_1
     - ``flow/reroute.tcl``: cell places, touched nets, wire removal and
       detailed routing that stops on a violation, shared by the detailed
       route, the timing ECO and the functional ECO
     - stages 11, 12 and 15 of both levels
     - every database byte-identical
   * - refactor_2
     - ``flow/kit.tcl``: the kit's LEF and Liberty reads, for the stages,
       views, pictures, flat timing and the floorplan and Liberty checks;
       ``scripts/libcheck_common.tcl`` for the Liberty check's two
       sessions
     - both levels from the floorplan, the lane's views, flat timing func
       fast, a picture, the floorplan check and its bad input, the
       Liberty check's fast corner on the release_3 package
     - databases, lane views and the check's figure files identical;
       checks pass, the bad input still fails
   * - refactor_3
     - the functional ECO keeps its new cells as it makes them; the
       release-RTL bench run and the Liberty lookup say less (b5078fd)
     - stage 15, ``make bench-bad``, the slow Liberty comparison on the
       release_4 package, ``make handoff-libcheck-bad``
     - stage 15 byte-identical, 4 of 4 bad inputs fail, logs identical,
       every bad Liberty input fails

refactor_1 and refactor_2 came before the release run release_4, which
built from them; refactor_3 came after it. CI passed in a clean clone with
an empty HOME on acff0db (10 of 10 steps, 11 minutes) and on cdd6d55 (10
of 10, 8 minutes), and after refactor_3 on 316b0f5 (10 of 10, 9 minutes).
