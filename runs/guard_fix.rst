Refresh-window guard after the freeze
=====================================

This is the first RTL change after the freeze at 9790bd6. Its reason is the
failing bench run ``+test=random +seed=9`` of sign-off run signoff_7, whose
refresh phase showed a block RDA 5 slots before the host's PREab::

    NOTE 14086875 ns late conflict, tRTP:  host PREab slot 11269 clk 0 rank 1 bg 0 ba 0
        after block RD slot 11264 clk 0 rank 1 bg 0 ba 3 col 42 AP
    NOTE 14104375 ns late conflict, tRP before REF:  host REFab slot 11283 clk 0 rank 1 bg 0 ba 0
        after block RD slot 11264 clk 0 rank 1 bg 0 ba 3 col 42 AP
    ERROR 14266875 ns cycle 11413: refresh: STATUS 0x000c0208 shows an abort
    BENCH FAIL (4 errors)

Cause
-----

The guard only limited ACTs. It allowed the ACT of window entry k while the
slots left after tRAS + tRTP + tRP + 19 exceeded 4 slots for each burst up
to that entry, which is the read rate of 8 lanes with every slot free. At
4 lanes a burst takes 8 slots, and host traffic takes slots as well, so
the reads behind an allowed ACT ran into the window. No budget on ACTs can
hold for every host load, since the host may take any share of the slots.

Fix
---

``ndp_slot_pred`` now also gives ``rd_room`` and ``pre_room`` per rank, and
``ndp_issue`` claims a RD only while ``rd_room`` and a PREpb only while
``pre_room`` is set. A RD needs tRTP + tRP + 19 slots to the window, a
PREpb tRP + 19. These two bounds hold for any host load. The ACT budget is
now 32 / ``NUM_LANES`` slots a burst and only keeps the block from opening
rows that it cannot expect to finish. A row left open at the window is
closed by the host's own PREab, which the host contract now states, and
the block reopens it after the refresh. The command path note, section
"Predictor and refresh guard", derives the bounds for 4, 8 and 16 lanes.

Results
-------

Bench on the fixed RTL, the twelve sign-off runs and random seeds 11 to
14, in Verilator at 1.25 ns:

.. list-table::
   :header-rows: 1

   * - run
     - before (9790bd6)
     - after
   * - ``+test=random +seed=9``
     - FAIL, 2 late conflicts, op 12 aborted
     - PASS, 0 late conflicts
   * - closest block RD before a PREab (seed 9)
     - 5 slots
     - 29 slots
   * - closest block ACT before a PREab (seed 9)
     - 152 slots
     - 89 slots
   * - refresh windows met while operations ran (seed 9)
     - 5
     - 10
   * - other eleven runs
     - PASS
     - PASS
   * - ``+test=random``, seeds 11 to 14
     - not run
     - PASS, closest RD 25 to 26 slots before a PREab
   * - workload, cycles a burst
     - 8.000
     - 8.000

The closest RD of seeds 11, 12 and 14 lies 25 slots before the PREab,
which the bench puts tRP = 14 slots before the window: 39 slots before the
window, exactly the RD bound. The workload run printed its figures but
failed here on a missing ``tests/cases`` path, because it ran from the
build folder; it reads its cases relative to the checkout.

Not yet covered here: a directed test at the bounds with the host at its
worst load, and the same at 8 lanes in the unit bench. The layout and
sign-off of this RTL follow in the next runs.

Window count after a skipped refresh
------------------------------------

The second RTL change after the freeze. Its reason is the failing bench run
``+test=refresh_skip +seed=16``, in which the host leaves out the refresh of
one window before each case. The block then took the next window to come
one slot late::

    RD in slot 5111, 38 slots before the window in slot 5149 (bound 39)
    ACT of a 4-burst vector in slot 8049, 96 slots before the window in slot 8145 (bound 97)

When the count of slots to the window ran out, it was loaded with the
interval, so a window without a host REF lasted the interval plus the slot
at zero. It is now loaded with the interval less one. A window that follows
a host REF was exact before and is unchanged. The slot model's refresh run
does not see this, because its count is exact.

.. list-table::
   :header-rows: 1

   * - run
     - before (71147a8)
     - after
   * - ``+test=refresh_skip +seed=16``
     - FAIL, RD at W - 38, ACT at W - 96
     - PASS
   * - ``+test=refresh_guard +seed=15``
     - PASS
     - PASS
   * - ``+test=random +seed=9``
     - PASS
     - PASS

Route_12 was built and signed off on the RTL before this change (top: every
check passes but ``levels``, which passes once the read lane's own run is
in place; read lane: SIGNOFF PASS). The release run rebuilds both levels
on the changed RTL.
