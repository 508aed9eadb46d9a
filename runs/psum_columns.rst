Psum columns against the floorplan check
========================================

CI's flow through placement on the RTL of 83ddda4 failed the floorplan
check on one macro::

    floorplan tianguis_ndp: FAIL pin edge u_psum.g_slice\[2\].u_ram.u_macro: R0, pins on its west
        edge, 5010 um to its 635 loads across that axis, 4512 um if mirrored

On route_12 the same macro had passed narrowly (4,115 against 4,906 um).
The third psum column faces west, but the 14 um channel east of it faces
no pins, since the east column is mirrored towards the result strip, and
the placer filled that channel with the third column's loads.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - place_13
     - third column mirrored as well
     - fails the second column instead (5,743 against 4,878 um), whose east
       channel now faces no pins
   * - release_0 (c2cf6db)
     - east column back to back with the third, the others moved 10 um east
     - all 59 floorplan items pass (third column 2,870 against 7,829 um),
       but detailed routing leaves 6 violations on M4 at the pins of
       slices 1 and 5, next to supply vias
   * - route_14 (e731d84)
     - the others moved 10.8 um, two M6 strap pitches, gap 3.2 um
     - all 59 items pass, routed clean, setup +107 ps, hold +11 ps at the
       flow's own report; this floorplan went into release_1
