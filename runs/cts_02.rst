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
clock. The first run alone left the gated branches unbalanced, and the second alone buffered the
trunk again. A branch of one buffer on the last tap's output is offered to the SRAM taps at the
east end, and removed when no tap is given to it.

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
the same, then repair_clock_tree                           no change         244.6 ps
trunk, tree builder over every clock only                  319.7 to 352.5    32.9 ps
trunk, tap and gate nets first, then every clock           298.5 to 321.1    22.6 ps
the same, gates moved by a script onto earlier nets        289.2 to 338.3    49.1 ps
=========================================================  ================  ===========

Moving the clock gates by script made the skew worse than the tree builder's own balance and was
dropped. The trunk costs about 40 ps of insertion delay.

Results
-------

Routed and extracted, in the functional mode. *Before* is the flow of ``cts_01.rst`` on the same
RTL (build ``build/flow/wsq`` of this morning), *after* is run clk_4 (``build/flow/clk``). Both were
read by ``make check-clocks`` and ``make check-hold-buffers``, and clk_4 by sign-off's slack, clocks
and electrical checks. The setup and hold figures before are those of the whole sign-off run.

==========================================  =========================  =========================
Figure, SS / TT / FF                        before                     after (clk_4)
==========================================  =========================  =========================
core_clk skew, all sinks                    91.1 / 65.9 / 51.9 ps      52.8 / 46.0 / 43.3 ps
core_clk skew, registers                    54.5 / 44.3 / 40.5 ps      48.1 / 44.3 / 43.0 ps
core_clk insertion                          297.9 / 227.3 / 188.8 ps   351.3 / 272.8 / 229.7 ps
fab_clk skew                                16.1 / 11.2 / 9.4 ps       12.6 / 10.6 / 9.6 ps
fab_clk insertion                           235.2 / 178.2 / 147.3 ps   336.6 / 254.9 / 209.4 ps
chan_clk skew                               12.8 / 8.8 / 7.8 ps        9.0 / 10.5 / 12.0 ps
chan_clk insertion                          164.6 / 122.8 / 99.2 ps    178.7 / 135.7 / 111.5 ps
reg_clk skew                                12.7 / 10.1 / 9.7 ps       10.1 / 10.2 / 9.9 ps
reg_clk insertion                           189.0 / 145.4 / 122.0 ps   197.0 / 153.5 / 128.7 ps
SRAM leads at SS                            -42.6 to 49.3 ps           -3.2 to 37.4 ps
SRAM leads outside 20 to 40 ps              12 / 15 / 22 of 26         8 / 16 / 25 of 26
bank 2 lanes 4 to 7, leads at SS            24.3, 24.6, -0.1, -42.6    25.9, 36.5, 19.1, 18.3 ps
scan_clk in shift, skew                     91.1 / 65.9 / 51.9 ps      64.9 / 49.8 / 43.3 ps
scan_clk in shift, insertion                452.9 / 345.5 / 286.2 ps   486.0 / 377.6 / 317.0 ps
setup WNS, func, SS                         +4.96 ps                   +36.2 ps
hold, worst of both modes and corners       +2.4 ps                    +0.3 ps
hold buffers                                3.94% (5,506 cells)        4.46% (6,361 cells)
==========================================  =========================  =========================

The core_clk figures include the 26 SRAM clock pins. ``make check-clocks`` passes on clk_4, and so do
sign-off's clocks check (16 of 16 items) and its slack check (45 of 45). At SS the earliest core
sink is the clock pin of the release descriptor SRAM (298.5 ps) and the latest a slot_alloc register
(351.3 ps). The fab tree follows the later core tree at the fill transfer
registers with six delay buffers at its root, so its insertion grew with it. The scan_clk figures
are reported, not judged.

Three layouts came before clk_4. On clk_1, sign-off failed setup by 23.7 ps because repair had put a
BUFx2 into a bank 0 feed net (``setup_01.rst``). On clk_2, with the feed nets kept from repair and a
floor 50 ps under the latest register, ``make check-clocks`` read 60.3 ps of core_clk skew at SS: the
bank 0 lane 5 SRAM at 291.9 ps against a register at 352.2 ps. clk_3 moved the floor to 45 ps, which
leaves about 10 ps for what routing adds, and passed at 56.4 ps. Its east branch ran from the input
of the last tap through two buffers, came too early for the floor and was given no SRAM tap. On
clk_4 the branch is one buffer on the last tap's output. The tap choice again gave it no SRAM, and
fed the east SRAMs from the last tap and a copy of it that the tree builder made, but their leads
rose from -0.9 and -1.6 ps (clk_3) to 19.1 and 18.3 ps on lanes 6 and 7.

Not checked
-----------

The stage reports were not made for these runs, and the trunk was judged at placement with a
script of its own. Sign-off's electrical check fails on every layout here on the buffers at the
scan_out_o ports, which the clock tree does not touch. The 20 to 40 ps aim for the SRAM leads is met
at SS by 18 of 26 SRAMs and at FF by one, because the floor binds and the lead is mostly cell delay.
Bank 2 lane 2 leads least (-3.2 ps at SS), then bank 0 lanes 6 and 7 (2.8 and 3.1 ps). Hold into
bank 2 lane 2 is the worst hold on clk_4, met by 0.3 ps at FF in both modes from ``code_q[81]``,
where the flow's own repair had padded to 8 ps on its extraction.
