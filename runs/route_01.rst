route_01: the routed layout and its sign-off runs
=================================================

Global routing ended with no overflow on the first try, at 8.2% of the track capacity of M2 to M7,
so no layer was adjusted. Detailed routing finished in about 20 s with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Fill
----

Filler cells alone, placed after routing, came to 1,288,889 instances and a DEF of 193 MB, because
the rows of the strip are only a fifth full. The decap cells, which are five to eleven times wider,
carry M1 shapes of their own and would meet the router's wires, so decaps and fillers now go in
before detailed routing: 161,970 instances and a DEF of 98 MB.

First sign-off run
------------------

The first routed layout (10,743 hold buffers) passed placement, macros, grid, routing, lvs, drc,
slack and clocks. Electrical failed on two pins::

    fail slew/func/SS: 2 pins over; worst rebuffer12875/A 0.3436 ns (at most 0.32), g_bank[1].u_bank.code_q[135]$_DFF_P_/D 0.3375 ns (at most 0.32)

The repair at global routing now keeps 10% in hand on the slew and capacitance limits.

Second sign-off run
-------------------

The layout with the HB hold buffers and a tap for each SRAM (route_02) passed placement, macros,
grid, routing, lvs, drc, corners, constrained, sdc and clocks. Exceptions failed only on the stale
pending row named under CI below. The netlist checks could not read the final netlist, and
parasitics, slack and electrical failed::

    error run: yosys exited with 1: .../layout/final.v:215366: ERROR: Cannot add cell `\fab_clk_delay_0' because a signal with the same name was already created at .../layout/final.v:54255.7-54255.22!
    fail SS: 44 of 66366 loaded nets have no or partial parasitics (unrouted or open?): fab_clk_delay_0, fab_clk_delay_1, sram_clk_tap_0, sram_clk_tap_0_feed, sram_clk_tap_1 and 39 more
    fail hold/func/FF: -0.002392 ns (at least 0), u_slot_alloc.write_code_q[257]$_DFF_P_/QN to g_bank[0].u_bank.code_q[257]$_DFF_P_/D; 8 of 17150 endpoints miss, by 0.009987 ns in all
    fail slew/func/SS: 3 pins over; worst hold13269/Y 0.3546 ns (at most 0.32), hold13263/Y 0.3309 ns (at most 0.32)

The buffers that the clock stage puts in had nets of their own names, which the netlist reader and
the parasitics check did not tell apart, so new nets now end in ``_out``. The failing slews sat on
HB1xp67 hold buffers from the repair on extracted wires, which had read them up to 45 ps lower.
Repairs now aim at 270 ps against the kit's 320 ps, and HB1xp67 is no longer offered. The hold
misses came from sign-off's own extraction and from the port budgets, whose reference register
sign-off picks for each corner alone. A 5 ps margin on the routed repair left one port path 2.2 ps
short::

    fail hold/shift/FF: -0.002222 ns (at least 0), scan_in_i[4] to u_slot_alloc.expect_page_q[4][0]$_SDFFE_PP0P_/SI; 1 of 17284 endpoints miss, by 0.002222 ns in all

and the routed repair now pads hold to 8 ps.

Results
-------

==================================  ================  ================  ================
Figure                              route_01          route_02          route_03
==================================  ================  ================  ================
core_clk setup WNS, SS (sign-off)   +67.6 ps          not read          +5.0 ps
core_clk setup WNS, SS (flow)       not read          +46.4 ps          +26.8 ps
hold WNS, worst mode and corner     +0.1 ps (s)       -2.7 ps (s)       +2.4 ps (s)
hold buffers                        10,743            2,985             5,254
hold buffer share                   8.0 %             2.18 %            3.68 %
slew over Liberty's limit (s)       2 pins            3 pins            none
router violations                   0                 0                 0
==================================  ================  ================  ================

Figures marked (s) are sign-off's. On route_03 sign-off passes slack, electrical, parasitics and
clocks in both modes at every corner. Its worst setup path at SS is the read of bank 2 lane 7,
whose clock leads its registers by only 1 ps, where the flow read 22 ps more slack::

    Startpoint: g_bank[2].u_bank.g_lane[7].u_sram.u_macro
    Endpoint: u_reload.read_q[274]$_DFF_P_
                                            0.0050   slack (MET)

On route_04, the layout with the descriptor grid of ``ir_01.rst``, sign-off again passes slack,
electrical, parasitics, clocks, placement and macros, with setup +61.8 ps and hold +1.6 ps at
worst.

CI
--

``make ci`` from an empty build folder took 528 s, with another sign-off run on the machine: about
90 s of sign-off's lock, design and bench checks, 2 minutes of synthesis, placement and the
synthesized equivalence, 3 minutes of the early sign-off run, and 3 minutes from the clock tree
to the final equivalence. It failed only on the early run's pending row for the false path to
scan_out_o, under which nothing fails now that the chains are stitched::

    fail pending/paths: nothing fails under the pending row early/wsq:exceptions:paths: remove the row

Not checked
-----------

Power, IR drop, antenna (the kit has no rules) and the function checks were not part of these
runs.
