Functional ECO on the routed top
================================

Release 1.1's RTL aborts the wrong operation when a host REFab falls
inside tRP of the block's own PREpb: the sweep's PRE candidate carries
sequence 0, so the late conflict names whichever operation has that
sequence (``+test=sweep_refresh +seed=23``: op 4, sequence 0, aborted; op 3
completed). *Tianguis-NDP interface*, section Slots, names the operation
that was active at the PREpb. The RTL change (``020e71e``, kept as
``eco/prepb_seq.patch``) gives the PRE candidate the operation queue's
active sequence. It came after the freeze and after release 1.1, so the
layout takes it as a functional ECO on the routed release database, and the
rest of that layout stays as it was.

How the flow builds it
----------------------

- ``build/release_rtl/`` is ``rtl/`` with the patch taken back. Both
  levels are synthesized from it, so their keys, and every stage up to
  ``14_final.odb``, equal release 1.1's.
- Stage 15, ``flow/function_eco.tcl``, reads ``14_final.odb``, writes it as
  ``build/tianguis_ndp/release_final.def`` (sign-off's frozen start), and
  edits the netlist by the registers' names. Only the next state of
  ``claim_q.seq`` (bits 14:13 of the packed candidate) changes. In the
  release netlist a PRE candidate has sequence 0, and bit 50 of the
  candidate, kind bit 1, is 1 only for a PRE (0 under reset), so

  ::

      D(claim_q[13 + i]) = D_release | (D(claim_q[50]) & active_seq[i])
      active_seq[i]      = op_q[28] ? op_q[25 + i] : next_seq_q[i]

  where ``op_q[28]`` and ``op_q[26:25]`` are ``op_q[0].valid`` and
  ``op_q[0].seq``. The flip-flops give QN only, so ``active_seq[i]`` is one
  AOI22 of (valid, QN of seq) and (QN of valid, QN of next_seq), valid
  coming from one inverter, and an AO21 merges it into the old D net.
- The five new cells start at the registers that they feed. Fillers within
  3 um and two rows of them are taken out, every other cell is locked for
  detailed placement, the gaps are filled again, and the nets whose pins
  changed lose their wires and are routed again (incremental global route,
  then detailed route).
- Stage 16 (``flow/final.tcl``) writes the final DEF, netlist and
  parasitics from the changed database; views, GDS and hand-off read it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 5, 0, 0, 0
     - record_4
   * - nets routed again
     - 13 (router: 0 violations)
     - function_eco_1, record_4
   * - fillers taken out, placed again
     - 284, 268
     - function_eco_1
   * - ports, pin shapes and order, outline, placement, clock tree
     - unchanged
     - record_4
   * - setup and hold at the changed endpoints (flow timing, SS and FF)
     - ``claim_q[13]`` +225.3 / +68.1 ps, ``claim_q[14]`` +244.5 / +63.3 ps
     - function_eco_1
   * - worst setup, hold of the top (sign-off)
     - +148.7 ps (func SS), +15.2 ps (FF), as in release 1.1
     - record_4
   * - stage time
     - about a minute, 1.4 s of it in detailed routing
     - function_eco_1

Checks
------

- Sign-off's equiv (the routed netlist against a new synthesis of the
  changed RTL, ``build/tianguis_ndp/eco/synth.v``) and rtl (against the
  changed RTL) pass, in eco_logic_1 and record_4.
- Sign-off's frozen check compares the layout with ``release_final.def``
  and passes. A first configuration listed the fill cells under
  ``except``; sign-off does not count fill, so that entry matched nothing
  and failed the check (eco_logic_1), and it was taken out.
- ``make bench-sweep_refresh`` passes on the changed RTL at seeds 1 to 10
  and 23; ``make bench-bad`` runs the same test on the release RTL and
  requires it to fail (``BENCH FAIL (1 errors)``, op 4 aborted). Both
  chains, the sign-off's 12 bench runs and the six command unit benches
  pass on the changed RTL.
- The equivalence checker, on the routed netlist against the changed RTL, ended
  inconclusive after 12 minutes (eco_equiv_1, ``tools/README.rst``), so
  that target was not kept. ``make equiv`` still proves the stitched
  netlist against the release RTL.

What it leaves
--------------

- Sign-off's size figure counts the new synthesis of the changed RTL
  (59,816 cells), which is not laid out; the layout holds release 1.1's
  netlist with 5 cells more.
- The edit is written for this change. It rests on the release netlist
  giving a PRE candidate sequence 0, which the equivalence checks confirm
  for the result but which the script itself does not test.
