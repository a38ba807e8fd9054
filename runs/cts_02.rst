cts_02: a trunk for the core tree
=================================

Cause
-----

The clock check failed on the layout of the whole sign-off run (``signoff.rst``)::

    FAIL func SS core_clk: skew 71.7 ps, insertion 281.0 ps (limits 60 and 380)

The registers alone spread over 51 ps at SS, and the SRAM clock pins, which are meant to lead the
registers that launch their inputs, lay outside that spread on both sides. Read at placement on the
tree of that flow, the latest registers were the ``code_q`` bits of bank 0 behind its write gate and
the earliest were reload and pass-select registers in the middle of the strip. The SRAM taps at the
east end of the row found no early net near them, and at placement five SRAM clocks came 16 to 46 ps
after the mean of their launching registers.

The shift-mode failures (insertion 388 to 419 ps at SS) were against limits that the specification
gives for the functional domains only.

Fix
---

The core tree now has a trunk along the middle of the strip: a binary tree of BUFx24 from the root
mux to eight taps, each serving one column with an eighth of the root's loads. The tree builder is
run first on the tap nets and the nets of the clock gates on them, and then once more over every
clock, with a skew bound of 25 ps in place of 40. The first run alone left the gated branches
unbalanced, and the second alone buffered the trunk again. A branch of one buffer on the last tap's
output is offered to the SRAM taps at the east end, and removed when no tap is given to it.

The SRAM taps are chosen by the lead that the specification defines (the mean clock arrival at the
launching registers less the SRAM's own), and the clock report and the check read the same lead.
No tap may put its SRAM more than 45 ps before the latest core register at placement, because the
skew limit binds where the lead is only an aim. The feed and tap nets are kept from repair.

The check reports scan_clk's skew and insertion in shift mode at every corner, and no longer fails
on them. Its self-test still fails on a functional core_clk skew miss.

Placement trials
----------------

Read at placement on the same netlist, at SS, with the derates taken off and the registers alone:

=========================================================  ================  ===========
Tree                                                       core registers    skew
=========================================================  ================  ===========
flow of cts_01                                             229.3 to 280.8    51.5 ps
trunk, tree builder on the tap and gate nets only          232.1 to 476.7    244.6 ps
the same, then a repair pass over the standing tree        no change         244.6 ps
trunk, tree builder over every clock only                  319.7 to 352.5    32.9 ps
trunk, tap and gate nets first, then every clock           298.5 to 321.1    22.6 ps
the same, gates moved by a script onto earlier nets        289.2 to 338.3    49.1 ps
=========================================================  ================  ===========

Moving the clock gates by script made the skew worse than the tree builder's own balance and was
dropped. The trunk costs about 40 ps of insertion delay.

Results
-------

Routed and extracted, in the functional mode. *Before* is the flow of ``cts_01.rst`` on the same
RTL (build ``build/flow/wsq`` of this morning), *after* is run clk_6 (``build/flow/clk``), the flow
as committed. Both were read by ``make check-clocks`` and ``make check-hold-buffers``, and clk_6 by
sign-off's slack, clocks and electrical checks. The setup and hold figures before are those of the
whole sign-off run.

==========================================  =========================  =========================
Figure, SS / TT / FF                        before                     after (clk_6)
==========================================  =========================  =========================
core_clk skew, all sinks                    91.1 / 65.9 / 51.9 ps      50.2 / 37.3 / 32.7 ps
core_clk skew, registers                    54.5 / 44.3 / 40.5 ps      41.0 / 27.8 / 22.2 ps
core_clk insertion                          297.9 / 227.3 / 188.8 ps   347.4 / 264.1 / 218.4 ps
fab_clk skew                                16.1 / 11.2 / 9.4 ps       15.6 / 12.3 / 11.0 ps
fab_clk insertion                           235.2 / 178.2 / 147.3 ps   338.6 / 255.7 / 209.6 ps
chan_clk skew                               12.8 / 8.8 / 7.8 ps        5.2 / 5.4 / 6.6 ps
chan_clk insertion                          164.6 / 122.8 / 99.2 ps    175.5 / 133.4 / 110.3 ps
reg_clk skew                                12.7 / 10.1 / 9.7 ps       6.4 / 5.2 / 5.2 ps
reg_clk insertion                           189.0 / 145.4 / 122.0 ps   208.2 / 158.5 / 130.1 ps
SRAM leads at SS                            -42.6 to 49.3 ps           6.8 to 38.9 ps
SRAM leads outside 20 to 40 ps              12 / 15 / 22 of 26         7 / 18 / 25 of 26
bank 2 lanes 4 to 7, leads at SS            24.3, 24.6, -0.1, -42.6    20.8, 21.3, 15.1, 21.6 ps
scan_clk in shift, skew                     91.1 / 65.9 / 51.9 ps      50.2 / 37.3 / 32.7 ps
scan_clk in shift, insertion                452.9 / 345.5 / 286.2 ps   488.6 / 372.3 / 307.7 ps
setup WNS, func, SS                         +4.96 ps                   +50.7 ps
hold, worst of both modes and corners       +2.4 ps                    +3.2 ps
hold buffers                                3.94% (5,506 cells)        3.95% (5,596 cells)
==========================================  =========================  =========================

The core_clk figures include the 26 SRAM clock pins. ``make check-clocks`` passes on clk_6, and so
do sign-off's clocks (16 of 16 items), slack (45 of 45) and electrical (13 of 13) checks. At SS the
earliest core sink is the clock pin of bank 0 lane 1 (297.2 ps) and the latest a ``code_q`` register
of bank 1 (347.4 ps). The fab tree follows the later core tree at the fill transfer registers with
delay buffers at its root, so its insertion grew with it, and the two sides match within 5.1 ps on
average. The scan_clk figures are reported, not judged.

Five layouts came before clk_6, all with a skew bound of 40 ps:

=====  ======================================================  =================  =========
Run    Change                                                  core_clk skew, SS  setup, SS
=====  ======================================================  =================  =========
clk_1  trunk, SRAM taps on the new lead                        not read           -23.7 ps
clk_2  feed and tap nets kept from repair, floor 50 ps         60.3 ps            +5.9 ps
clk_3  floor 45 ps, east branch of two buffers from the trunk  56.4 ps            +37.5 ps
clk_4  east branch of one buffer on the last tap               52.8 ps            +36.2 ps
clk_5  clk_4's flow after a change to the placement script     70.8 ps            not read
=====  ======================================================  =================  =========

On clk_1, repair had put a BUFx2 into a bank 0 feed net (``setup_01.rst``). On clk_2 the bank 0 lane
5 SRAM came at 291.9 ps against a register at 352.2 ps. The floor keeps every SRAM clock at most
that far before the latest register at placement, and 45 ps leaves about 10 ps for what routing
adds. clk_5 showed that the margin did not hold: the registers alone spread over 59.7 ps at SS,
because the ``data_q`` registers of reload, behind their gate and a leaf buffer 71 um away, came out
about 30 ps later once routed than the placement estimate had put them. The skew bound of 25 ps,
under which the tree builder keeps 40 ps back for routing, took the register skew at SS from 59.7
to 41.0 ps with the same netlist and placement scripts (every stage was run again).

The stage reports of clk_6 (``make stage-reports``, registers alone, with the midpoint of the early
and late arrivals) follow the core_clk tree through the flow:

====================  ====================  ===========  ===================  ==============
Stage                 core_clk registers    skew         setup, func, SS      hold buffers
====================  ====================  ===========  ===================  ==============
tree                  299.9 to 332.2 ps     32.3 ps      +31.0 ps             none
hold repair           300.2 to 332.7 ps     32.5 ps      +32.5 ps             1.99%
global route          302.1 to 335.1 ps     33.0 ps      +22.0 ps             2.09%
routed, extracted     300.2 to 339.4 ps     39.2 ps      +31.8 ps             3.95%
====================  ====================  ===========  ===================  ==============

On the routed layout of clk_6 the SRAM leads of the flow's clock report and of ``make
check-clocks`` agree within 0.2 to 2.7 ps for every SRAM at SS. The check reads arrivals without
derates and the report the midpoint of the derated ones. The disagreement that ``signoff.rst``
reports came from the check's use of the earliest and latest launching register in place of their
mean.

The east branch was built on clk_3, clk_4 and clk_6, and on each the tap choice gave it no SRAM, so
it was removed again. The east SRAMs were fed from the last tap and from a copy of it that the tree
builder made.

Not checked
-----------

The stage reports were made for clk_6 alone, and the placement trials were read with a script
of their own. Sign-off's electrical check failed on clk_1 to clk_4 on the buffers at the
scan_out_o ports, which the clock tree does not touch, and passes on clk_6, whose placement script
buffers those ports. Sign-off's clocks check was run on clk_1, clk_4 and clk_6 and passed each time.
The worst hold on clk_6 is 3.2 ps at FF in both modes, into the bank 1 lane 0 SRAM from
``code_q[38]``. The 20 to 40 ps aim for the SRAM leads is met at SS by 19 of 26 SRAMs and at FF
by one, because the floor binds and the lead is mostly cell delay. Bank 2 lanes 3 and 2 lead least
(6.8 and 8.4 ps at SS). clk_6 is one layout. clk_5 showed that a change of placement can move the
routed register skew by 20 ps, and the 25 ps bound was not run on a second placement.
