lp_01: revision 1.2, gated SRAM clocks, first layout and sign-off
==================================================================

Revision 1.2 gives every SRAM a clock gate of its own (Specification, Gated SRAM clocks). It is laid
out afresh from its RTL with the released flow, except for two stages that the revision gives whole
in ``lp/flow``: the clock-tree stage and the scan stitch. ``make lp-final`` builds it in
``build/lp/flow``.

The layout was built from the sources of commit 9808722 at 8 flow threads. The sign-off command ran
on it with ``--record`` (``signoff run signoff/wsq_lp.toml -j 6 --record``) on commit 8590041, whose
layout inputs differ from 9808722 only in comments. The clock-tree stage was run again with those
comments, and its database came out byte for byte the same, as did the final DEF (MD5
645e6adbe1ae05aefa003d57f78e7c5f). Figures on SRAM paths and SRAM power rest on the typical-only
fakeram views and are estimates.

Scan stitch
-----------

The first build stopped in the scan stitch, because the last flop of the walk launches a crossing
(``g_chan[0].u_chan_fifo.chan_active_q``) and the released stitch can only move a chain's cut back
past such flops, not the end of the last chain. The revision's stitch moves the nearest flop before
it that launches no crossing to the end of the walk. The twelve chains hold 1312 and 1313 flops,
with three lockup latches.

Clock tree
----------

Each SRAM's gate took the place of the release's tap buffer. The clock-tree stage chose 16 ICGx8DC
and 10 ICGx6p67DC, 22 of them fed through a feed buffer, with SRAM clock-pin slews of 35.7 to
42.8 ps in its own estimate. The clock check (``make lp-check-clocks`` and, for 1.1, ``make
eco-check-clocks`` on the released database of 1.1) gave, in func mode:

=====================================  =============  =============
core_clk, SRAM pins included           1.1            1.2
=====================================  =============  =============
skew at SS, TT, FF                     50.4, 37.0,    50.0, 35.6,
                                       32.5 ps        31.6 ps
insertion at SS                        347.9 ps       357.6 ps
SRAM leads at SS                       6.8 to 38.9    22.1 to 45.0
SRAM leads outside the 20-40 ps aim    9 of 26        2 of 26
=====================================  =============  =============

Lead of each SRAM clock pin over the mean of its launching registers, at SS:

==========================  ========  ========
SRAM                        1.1 (ps)  1.2 (ps)
==========================  ========  ========
bank 0, lanes 0 to 3        23.6      27.7
                            34.2      30.7
                            30.6      27.5
                            30.1      31.8
bank 0, lanes 4 to 7        17.3      30.4
                            17.0      32.4
                            19.4      31.4
                            19.4      31.6
bank 1, lanes 0 to 3        36.5      28.7
                            38.9      22.1
                            38.9      33.2
                            34.4      32.9
bank 1, lanes 4 to 7        30.7      33.5
                            31.2      34.2
                            32.9      31.7
                            32.4      35.6
bank 2, lanes 0 to 3        15.8      37.3
                            15.4      29.9
                            8.4       35.1
                            6.8       34.6
bank 2, lanes 4 to 7        20.8      30.0
                            21.3      31.8
                            15.1      45.0
                            21.6      44.8
issue descriptor SRAM       31.7      26.5
release descriptor SRAM     27.7      24.3
==========================  ========  ========

The two leads above the aim, lanes 6 and 7 of bank 2, are 5 ps over it. A larger lead takes time
from the paths into the SRAM's inputs and brings its clock pin nearer the skew limit, and the
sign-off slack check and the clock check passed with both (below).

Routing and timing
------------------

Global routing ended with no overflow after three extra rounds, and the router reported no
violation. In the flow's own extraction the routed layout met setup with +54.7 ps at SS and hold
with +8.0 ps at FF. The sign-off command, with 5% OCV, read +27.5 ps and +3.8 ps.

Sign-off
--------

Verdict line::

    SIGNOFF PASS wsq_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============  =======  ===============================================================
Check         Verdict  Figure or line
============  =======  ===============================================================
frozen        PASS     ports, pins, pin order and outline: 0 changes against 1.1
slack         PASS     45 of 45; setup +27.5 ps (func, SS), hold +3.8 ps (FF)
power, ir     PASS     111.6 mW at the workload, TT; VDD 2.34% (16.4 mV), VSS 1.52%
                       (estimates)
goals         PASS     4 of 4: power 111.55 of 130 mW, 2.775 and 2.81 core cycles per
                       word, die 148,331 um2
bench         PASS     19 of 19 items, 12 runs
coverage      PASS     lines 98.3%, branches 97.7%
mutants       PASS     26 of 30 (86.7%, bar 85%), 19 of 20 (95%)
others        PASS     lock, size, placement, structure, design, crossings, parasitics,
                       electrical, corners, grid, lvs, constrained, clocks, exceptions,
                       sdc, macros, routing, equiv, rtl, gatesim, drc
============  =======  ===============================================================

The mutant survivors are listed in the verification plan under Revision 1.2.

Own checks of 1.2 on the same layout::

    PASS hold buffers: 5696 cells, 437.0 um2, 3.99 % of standard-cell area (limit 5.0 %)
    func SS core_clk 13986 sinks 26 SRAMs insertion 357.6 ps skew 50.0 ps: pass (TT 35.6, FF 31.6)
    PASS slvt: 411 of 69729 standard cells, 0.59 % (limit 35.0 %)
    PASS reset xsim rtl / synth / final, 26 SRAM clock pins watched
    PASS chains.balance: lengths 1312 to 1313, 0.08 % apart (limit 5 %)
    SCAN 12 chains, 0 failed, 2690 cycles
    PASS floorplan check

The final netlist was proved equivalent to the RTL of 1.2 (``make lp-equiv-final``), with the
gates' sizes changed by the clock-tree stage.

Power
-----

Sign-off power at the workload, TT, from the power check of the sign-off command. The figures of
1.1 come from a power run on its released database (``signoff run signoff/wsq_eco.toml --only
power``), which gave the released 180.9 mW again. The first three rows split the cells' power by
kind, the next four by cell group, and the macro group holds the fixed 85 mW that the configuration
adds for the 26 SRAMs beside what their views draw.

===============================  =========  =========
mW                               1.1        1.2
===============================  =========  =========
internal                         87.2       18.1
switching                        5.2        5.0
leakage                          3.5        3.5
clock tree                       6.7        6.4
sequential                       5.3        5.3
combinational                    2.4        2.4
macro                            166.4      97.4
total                            180.9      111.6
===============================  =========  =========

From power/instances.tsv of both runs, the SRAM views draw 81.4 mW in 1.1 and 12.4 mW in 1.2, and
the SRAM tap buffers and feeds of 1.1 take 1.0 mW where the gates and feeds of 1.2 take 0.5 mW. The
duties of ``make lp-duty`` (d = 0.120, d_desc = 0.0010) give 112.1 mW by the derivation of the
specification, 0.5 mW above the sign-off figure. No other clock gate or flop enable was added. The
standard cells other than the SRAM gates and feeds draw 13.7 mW in all, and the goal is met with
18 mW to spare.

Not checked
-----------

The stage reports of this build were not made, so the run table carries the routed figures only.
