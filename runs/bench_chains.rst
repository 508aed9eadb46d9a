Bench chains
============

Two chains of the top-level testbench had failed and were split: the
bench kept the refresh guard's list (``guard_done``) and the host model's
open rows (``u_host.st.open``) across ``rst_n`` (*Tianguis-NDP
verification*, section Chained runs). The fix starts each chained test
from a power-up bank state and clears the bench's records of one test.

The first version passed all 12 sign-off runs in the simulator, but the
sign-off's bench check in Verilator (bench_chk_1) failed one chain::

    fail run/test=host1n,cancel,seed=1: BENCH FAIL (1 errors)
    ERROR 6785625 ns cycle 5428: the host could not close its rows before test cancel

The random traffic of ``host1n`` was still on and kept the host's
scheduler from placing its PREab. The host now stops its traffic before it
closes the ranks. bench_chk_2 then passed 18 of 18 items, and release_3
passed the bench check at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``make bench-chains`` (simulator)
     - 0 passed, 2 failed
     - 2 passed, 0 failed
   * - sign-off bench check (Verilator)
     - bench_chk_1: 17 of 18 items
     - bench_chk_2: 18 of 18 items
