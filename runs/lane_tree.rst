rclk tree with gated storage
============================

Release 1.2's lane clocked all 1,423 ``rclk`` registers from one tree of a root and 24 leaves,
134.9 ps at SS from the top's pin. Gating each storage entry puts one more stage into the storage
path. These runs chose the structure that *Read lane, register port and clock wrappers* (section
rclk tree) describes. Each is the lane alone, synthesized from the gated RTL, placed, with the tree
of ``flow/rclk_tree.tcl`` as it stood then. Figures are the latest arrival at SS from the lane's pin
with the lane SDC's BUFx4 driver, on placement wires (``estimate``) or on the flow's extraction of
the routed lane (``routed``). From the top's pin, about 33 ps more (``route_19``).

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - wires
     - storage (ps)
     - capture (ps)
     - pointers (ps)
     - outcome
   * - tree_1
     - one BUFx24 root at the pin, ICGx4 then ICGx8DC at the centre of each entry, 4 leaves of 39
     - estimate
     - 121 to 128
     - 112 to 114
     - 107
     - the root net carries the gates' 47 fF some 30 um: 27 ps of wire
   * - tree_1b
     - the gates beside the root, 8 leaves of 20 each spread over the lane
     - estimate
     - 107 to 143
     - 105 to 108
     - 92
     - each gate's net runs 60 um to its far leaves: 25 ps of spread in one entry
   * - tree_2
     - tree_1 with ICGx8DC, BUFx8 branches for capture and pointers
     - routed
     - 116 to 121
     - 123 to 126
     - 116 to 117
     - balanced, but about 159 ps from the top's pin, over the 150 ps limit
   * - tree_3
     - two BUFx24 roots beside the pin, the gates and branches dealt out among them
     - routed
     - 108 to 113
     - 103 to 106
     - 95
     - 145.4 ps from the top's pin in ``route_19``, 4.6 ps inside the limit
   * - tree_4
     - tree_3 with BUFx16f roots and a BUFx8 pointer branch
     - routed
     - 103 to 110
     - 99 to 101
     - 95
     - chosen; 139.1 and 141.0 ps from the pins (``route_20``)
   * - tree_5
     - tree_4 with the capture leaves on a root, no branch
     - routed
     - 103 to 114
     - 73 to 84
     - 95
     - 41 ps of skew, over the 30 ps limit; taken back
   * - tree_6
     - tree_4, the rclk chain stitched by subtree, the lane's 82 ps PHY minimum and the hold
       recovery of the ECO stage
     - routed
     - 103 to 108
     - 99 to 101
     - 96
     - the release tree

Each step came from the path that set the maximum:

- ``tree_1``: ``rclk_root`` out at 35.8 ps and the gates' clock pins at 62.7 ps. The gates'
  ICGx8DC pins (5.9 fF each) sit at the far end of a 30 um net. The ICGx4 of the first try
  gave 40 ps and 52 ps of slew at its output with four leaves (ICGx8DC 27 ps, 30 ps).
- ``tree_1b``: gate outputs at 73.8 ps, leaf inputs 84.8 to 105.9 ps in one entry, since every
  entry's 156 bits lie across the whole lane.
- ``tree_2``: routed, the root net ran 27 um on M6 and 17 um on M5; flat timing would add the
  top's multiplexer (about 35 ps with the lane's root at its pin) for about 159 ps.
- ``tree_3``: two roots carry four gates each, and their nets' wire delay falls from 21 to 27 ps
  to 11 to 15 ps. The multiplexer drives 6.6 fF in place of 4.3 fF, 34.8 ps in flat timing.
- ``tree_4``: BUFx16f drives the roots' 30 fF in 24.7 ps against BUFx24's 28.8 ps, with the same
  input pin.
- ``tree_5``: capture fell to 73 to 84 ps, which would save its PHY inputs their delay cells,
  but the lane's skew rose to 41 ps and the storage trailed capture by up to 40 ps, which put 43
  hold cells on the capture-to-storage inverters.

The lane's figures of ``tree_6`` and of the release run are in the release record.

Not tried: entries placed in bands of their own (each gate's net and leaves would shorten by about
6 ps at SS), and a wider wire on the root nets, which the kit's width table allows only at five
times the minimum.
