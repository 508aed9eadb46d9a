CI's function steps did not run
===============================

Until this change, CI's two function steps (``ci-function-ndp_rdlane`` and
``ci-function-tianguis_ndp``) were listed as phony targets and written as a
pattern rule. Make searches no implicit rule for a phony target, so both
steps printed "Nothing to be done" and were counted as passed. Every CI run
before this change therefore ran no sign-off function check (lock, design,
bench, mutants), although it reported seven steps passed. The checks were
run by hand in the sign-off runs of ``runs/signoff.csv`` instead.

The fault was found while CI was split into two queues: a trial run printed
"Nothing to be done for 'ci-queue-2'" for a queue written the same way. A
three-line makefile with a phony target and a pattern rule showed the same.
The queues and the function steps are now explicit or non-phony rules, and
each step writes its log and result, so a step that runs nothing shows an
empty log.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``ci-function-ndp_rdlane``
     - nothing run, counted as passed
     - sign-off lock, design, bench, coverage, mutants
   * - ``ci-function-tianguis_ndp``
     - nothing run, counted as passed
     - the same, in a queue of its own
