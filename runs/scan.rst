scan: chains stitched after global placement
=============================================

Cause
-----

Every flop except the synchroniser stages is swapped to SDFHx after the floorplan, with SI on its
own QN and scan_out_o tied low, so no chain existed and five sign-off items stood as pending.

Fix
---

``flow/scan_stitch.tcl`` reads the global placement and writes ``3_2_stitch``. Each scan flop is
assigned to the tree of the root mux that its clock reaches through clock gates and buffers. The
flops of a tree are split into leaf clusters of at most 20 by halving across the longer side. The
trees are walked from west to east (fab, reg, core, chan), and the clusters of each tree are walked
in rows, east along one row and west along the next, so that most chains return towards the west
edge. The walk is cut into twelve equal parts, and a DLLx1 lockup latch on the launching flop's
clock is put in at each change of tree.

The first cut ended chain 9 on ``u_reg_if.rdata_q[26]``, and the crossing check then failed::

    fail qualified/reg_write_i: scan_out_o[9] takes u_reg_if.rdata_q with no select, enable or clock gate that follows from a listed synchroniser out of core_clk

A cut now moves back past any flop that launches a listed crossing (FIFO words, Gray pointers,
live flags, register read data and acknowledge), which made chain 9 two flops shorter. The remaining placement steps then ran unchanged on the
stitched database and legalised it.

Results
-------

============================  ===================  ===================
Figure                        before stitching     after stitching
============================  ===================  ===================
chains                        none                 12
chain length                  none                 1310 to 1314
lockup latches                0                    3
legalized HPWL                807,462 um           835,215 um
max displacement              30.5 um              30.4 um
core_clk WNS (placement)      +55.2 ps             +50.5 ps
hold, ideal clocks            +15.2 ps             +14.6 ps
============================  ===================  ===================

The lockup latches stand between fab and reg and between reg and core on chain 0, and between
core and chan on chain 11. Stitching took under a second and the remaining placement steps
7 seconds. Chains 1 to 6 start and end about 190 um from the west edge, because the fill logic
holds the south-west corner and the core rows to the south begin east of it. The scan port
buffers carry those wires.

The chain check and the shift simulation were run on the placed database and its netlist::

    PASS chains.balance: lengths 1310 to 1314, 0.31 % apart (limit 5 %)
    PASS chains.coverage: 15745 of 15745 scan flops on chains, 0 repeated
    PASS chains.lockups: 3 tree crossings, each through a lockup latch on the launching tree
    SCAN 12 chains, 0 failed, 2692 cycles

With the hop into flop 600 of chain 5 cut (``tests/cases/scan/cut_hop.case``), chain 5 alone
failed, as the case expects::

    SCAN chain 5 length 1313: FAIL, 600 known bits before the chain filled, 54 wrong bits from cycle 1315

The early sign-off run on the placed DEF failed only because the pending row for the false path to
scan_out_o has no failure left under it. The structure and crossing checks on the placed netlist,
standing in for the final one, likewise failed only on the rows for the constant scan outputs, the
unread scan inputs, the listed latches and the crossing of every chain end to scan_out_o.

Not checked
-----------

Shift-mode timing of the hops, the lockup latches in particular, was not run, because it needs the
clock trees. The exception check of a full sign-off run needs a routed design and was not run. The shift simulation ran on the placed netlist, not on a routed one.
