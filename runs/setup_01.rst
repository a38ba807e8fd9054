setup_01: the bank read into reload
===================================

Cause
-----

On every layout here sign-off's worst setup path at SS in func is a bank read into
``u_reload.read_q``. The whole sign-off run met it by 4.96 ps, on bank 2 lane 7, whose clock led its
launching registers by only 1 ps. On the first layout with the core trunk (clk_1) sign-off read a
miss on bank 0::

    fail setup/func/SS: -0.02371 ns (at least 0), g_bank[0].u_bank.g_lane[0].u_sram.u_macro/rd_out[6] to u_reload.read_q[6]$_DFF_P_/D

Its clock path held a buffer that repair had put into the SRAM's feed net, so the SRAM clock came
54 ps after the arrival on which its tap had been chosen::

    0.0494    0.2681 ^ sram_clk_tap_0_feed/Y (BUFx12f_ASAP7_75t_L)
    0.0543    0.3223 ^ max_length8669/Y (BUFx2_ASAP7_75t_L)
    0.0408    0.3631 ^ sram_clk_tap_0/Y (BUFx12f_ASAP7_75t_L)

Fix
---

The feed and tap nets of the SRAM clocks are kept from repair. The next layout (clk_2) met setup by
5.9 ps on a read of bank 0 lane 6, whose clock came 42.7 ps after that of the capturing register.
On clk_6, the flow as committed, sign-off reads::

    g_bank[0].u_bank.g_lane[1].u_sram.u_macro/clk    launch clock    318.1 ps
    rd_out[4]                                        clock to data   239.8 ps (10% derate)
    u_reload.read_q[43]$_DFF_P_/D                    data arrival   1128.8 ps
    u_reload.read_q[43]$_DFF_P_/CLK                  capture clock   312.8 ps after the edge
                                                     slack           +50.7 ps

==============================  ===================================  ============
Layout                          worst setup path, func, SS           slack
==============================  ===================================  ============
whole sign-off run              bank 2 lane 7 to ``read_q``          +4.96 ps
clk_1, first trunk              bank 0 lane 0 to ``read_q[6]``       -23.7 ps
clk_2, feeds kept from repair   bank 0 lane 6 to ``read_q[252]``     +5.9 ps
clk_3, floor at 45 ps           bank 2 lane 2 to ``read_q[96]``      +37.5 ps
clk_4, one-buffer east branch   bank 2 lane 6 to ``read_q[252]``     +36.2 ps
clk_6, skew bound 25 ps         bank 0 lane 1 to ``read_q[43]``      +50.7 ps
==============================  ===================================  ============

Slack is sign-off's. Each of these layouts was run from the floorplan on, because the flow settings,
the synthesis stamp or the placement script changed between them, and the supply grid changed
between clk_2 and clk_3. Their placements differ, so the gain from clk_2 on is not the tree's alone.
The bank 2 lane 7 read of the whole sign-off run is not among sign-off's five worst paths on clk_6,
which end at +60.5 ps. The next four are the reload correction (+56.7 ps), engine 15 to the issue
descriptor SRAM (+57.6 ps), ``wsq_slot_alloc`` (+59.0 ps) and bank 0 lane 5 (+60.5 ps).

On clk_6 the flow's own extraction reads the 20 worst core_clk setup paths at SS between +31.8 and
+80.6 ps, and only one of them is a bank read (bank 2 lane 0, +77.9 ps). Five run from the state
registers of engines 15, 22 and 23 to the address of the issue descriptor SRAM (the worst, +31.8 ps,
from engine 15), two are the correction in ``wsq_reload``, six run inside ``wsq_slot_alloc`` or into
it from ``wsq_release``, and six start at the chan_clk reset synchronizer of the core side. The flow
and sign-off thus rank the engine and bank paths differently, by 26 ps on the engine 15 path. On
clk_4 fifteen of the flow's 20 worst had been bank reads.

What limits it
--------------

The read data takes 560 to 590 ps from the SRAM's clock-to-data to the reload register. Most of it
is wire: up the macro from the far end of its pin edge, then along the strip. Repair breaks every
wire over 150 um with a BUFx2, and on the read buses it stacks six to eight of them next to each
other below the pin channel, where the wire leaves the macro (0.6 to 1.6 fF of load each, about 21
ps each). On clk_3::

    0.1343    0.7060 v max_length18908/Y (BUFx2_ASAP7_75t_L)
    0.0215    0.7275 v max_length18487/Y (BUFx2_ASAP7_75t_L)
    ...
    0.0213    0.8568 v max_length10205/Y (BUFx2_ASAP7_75t_L)

The SRAM clock cannot be moved earlier to pay for it. The bank SRAM clock pins are already the
earliest core sinks, and the skew limit sets the floor under them. The reload registers hang on the
trunk's tap in the middle of the strip and are clocked among the bank SRAMs, not after them.

Next
----

In that order, these would be tried next:

1. Keep the read buses from the wire-length repair over the macro, or give them larger repeaters on
   M6 and M7. The stacked BUFx2 cost about 130 to 170 ps on each bank read.
2. Clock the reload read gate from a later net, which gives the read paths time at the cost of the
   correction stage after it, which had 56.7 ps on clk_6.
3. Use the spare reload cycle that the plan keeps for a register at the bank's read data.

Not checked
-----------

The 20 worst paths were read on the flow's extraction, because sign-off's report keeps the five
worst core_clk paths only. The SRAM figures rest on the typical-only views with a 10% derate and are
estimates.
