place_01: first placement of the RTL
====================================

The first full-size netlist (51,711 cells, 15,894 registers) went through floorplan, power grid,
scan swap and placement without a change to the flow. Every clock met setup at the slow corner.

Outline
-------

The cells took 8,087.6 um2 by their LEF outlines and the 26 macros 81,463.0 um2. At 62% that asks
for 144,800 um2 of core, which at 2.2:1 would be 564 um wide. The macro row needs 570.92 um
(24 x 20.33 + 12 x 6 + 11 x 1), so the row sets the width and the core came out 570.94 x 253.80 um.
The logic strip below the row is about 86 um high, against the 95 um that the plan expected from
its larger cell estimate.

Timing
------

From the placement report::

    setup core_clk   wns     64.1 ps  tns        0.0 ps  failing 0
    hold  worst 21.8 ps (ideal clocks)
    path  pass_select_loop         slack     64.7 ps  u_slot_alloc.claim_q[0] -> u_pass_select.credit_q[1][2]
    path  reload_3_sram_read       slack     81.1 ps  ...u_sram.u_macro/rd_out[1] -> u_reload.read_q[79]

=======================  ==========
Path                     Slack
=======================  ==========
pass-select loop         +64.7 ps
grant to bank address    +588.7 ps
bank address to SRAM     +273.5 ps
SRAM read (estimate)     +81.1 ps
correction               +85.5 ps
word to channel FIFO     +477.2 ps
=======================  ==========

The worst core_clk path was the 24-row sum of reserved slots in slot_alloc (+64.1 ps), a chain of
full adders from ``reserve_q`` to ``reserved_sum_q``.

Reading the placement showed that the write-data registers of banks 1 and 2 had been pulled towards
the fill transfer in the west half, up to 170 um away from their own bank. place_02 follows from that.

Not checked
-----------

The clock tree is not built, so hold, skew, insertion delay and the SRAM clock offset are not judged.
The design was not routed. The scan chains are not stitched.
