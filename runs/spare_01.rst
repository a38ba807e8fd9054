spare_01: revision 1.3, spare cells and the revision byte on tie cells
======================================================================

Revision 1.3 was laid out afresh from its RTL with the flow of revision 1.2 and the stages of
``spare/flow/``, at 24 engines and 8 threads, in ``build/spare/flow``. The run record covers the
netlist, the placement of the spare groups, the checks that the layout keeps the spare cells, one
repair that the first sign-off called for, and the sign-off with ``--record`` of commit 5337a49's
layout. Every figure on an SRAM path rests on the typical-only SRAM views and is an estimate.

.. image:: wsq_spare_routed.png
   :width: 900

The routed layout drawn from its GDS on M3 to M5, with the 112 spare groups in red (``make
spare-routed-picture``). The empty frames at the top are the bank SRAMs, whose GDS is empty.

Netlist
-------

Synthesis gave 53,525 cells, 16,129 of them registers, and met the clock in its estimate. Every
spare and tie-pair instance carries the RTL attribute dont_touch, and the synthesized netlist kept
all of them (``make spare-check-netlist``)::

    PASS spares: 112 groups of 15 cells and 8 tie pairs, 1696 cells
    PASS spares: every spare input on its own group's tie cell, flop clocks off the ties, no spare output used outside the scan chain
    PASS spares: revision bit 0 = 1 from u_reg_if.u_rev_ties.u_bit0_hi, first reader _060794_ A (INVx1_ASAP7_75t_L), u_reg_if.rdata_q[0]$_SDFFE_PP0P_ D after 4 cells

Bits 1 to 7 read the same way from their TIELOx1, three to five cells before ``rdata_q``. The
sign-off size check counts 53,094 cells, buffers and ties aside, against 170,000 planned. Without
the 1,456 spare cells that are no ties, the function has 51,638.

Spare groups and ties
---------------------

The scan stage measured the strip at 570.94 x 85.83 um and placed 28 x 4 groups at a pitch of
20.39 x 21.46 um, after the swap and before global placement::

    spare place: strip 570.94 x 85.83 um, grid 28 columns x 4 rows, pitch 20.39 x 21.46 um
    spare place: 112 groups placed, 8 moved off their grid point by more than a row, at most 2.96 um

The eight moved groups are those of columns 12 to 15 next to the pass-select region. The
placement stage's tie repair left every spare tie with its loads, because they are dont_touch::

    [INFO RSZ-9924] 112 tie(s) keep several loads, up to 8 on net _054007_. -dont_touch_loads parts loads under dont_touch, and those of fixed ties.

The 1,696 spare and tie-pair cells are the same, in cell, place and tie connections, in the
database of every stage from the scan swap to the final views (``make spare-check-stages``, ten
databases). On the routed layout every spare input is on its group's tie, each revision bit is on
its pair, and the largest distance from any of 3,327,802 placement sites of the strip to a spare
cell of one kind is 24.3 um, to a TIELOx1 at the strip's east end (``make spare-check-layout``,
against the reach of 26.4 um). The table of every kind is in the specification under Spare cells.

Scan chains
-----------

The 224 spare flops were stitched with the other scan flops. The twelve chains hold 1,329 to 1,334
flops (0.38% apart) with three lockup latches, and the scan shift simulation passed through all
twelve, with the cut-hop case failing as it must.

Clock tree
----------

The spare flops are core_clk sinks, 14,210 with the SRAM pins against 13,986 in revision 1.2. The
clock check (``make spare-check-clocks``) passed in every domain, corner and mode:

=====================================  ==================  ==================
core_clk, SRAM pins and spare flops    1.2 (lp_01)         1.3
=====================================  ==================  ==================
skew at SS, TT, FF                     50.0, 35.6, 31.6    52.7, 40.0, 37.1
insertion at SS                        357.6 ps            367.6 ps
SRAM leads at SS                       22.1 to 45.0 ps     0.9 to 37.8 ps
SRAM leads outside the 20-40 ps aim    2 of 26             13 of 26
=====================================  ==================  ==================

The clock-tree stage keeps every SRAM clock within 45 ps of the latest core register, and its
estimate of that register came 6.5 ps later than in 1.2 (352.8 against 346.3 ps). The spare flops
also moved the trunk's columns, which split the root's sinks in equal shares by x, so the gates of
bank 0 found their nets on the taps of columns 2 and 3 instead of 0 to 2. The leads of bank 2,
lanes 2 to 7, fell to 0.9 to 14.4 ps, where the stage found no net with more lead inside the skew
budget. The leads are an aim, not a limit: the sign-off slack and clock checks pass, and the worst
setup path of the sign-off run is an SRAM read of bank 0.

Reset removal
-------------

The first sign-off of this layout (the same build before the routed repair, run only to its
timing checks) failed one item::

    FAIL  slack        44 of 45 items passed, 346 s
            fail removal/shift/FF: -0.001034 ns (at least 0), rst_chan_n to u_rst_chan.u_sync/RESETN; 1 of 20 endpoints miss, by 0.001034 ns in all

The flow's extraction read that check at +9.1 ps, and the other synchronisers 10 ps better than the
sign-off command as well. The port budget of the reset input refers to a register that sign-off
picks for each corner alone, and the flow's repairs pad hold but not removal. The placement
estimate at the hold stage read +34.8 ps for the same pin, so a margin there would not have found
it. The new stage ``spare/flow/route_eco.tcl`` reads the removal of every synchroniser on the
routed, extracted database and puts one HB4xp67 ahead of both reset pins of each below 20 ps::

    before: u_rst_chan removal 9.1 ps          after: 39.3 ps
    before: u_rst_core_reg removal 13.2 ps     after: 46.2 ps
    before: u_rst_core_chan removal 17.6 ps    after: 58.9 ps
    before: u_rst_reg_core removal 17.7 ps     after: 47.5 ps

The router rerouted the touched nets with 0 violations, no other cell moved, and the flow's worst
setup and hold stayed at +32.5 ps and +8.1 ps. In the sign-off below the worst removal is +9.0 ps
(shift, FF).

Sign-off
--------

``signoff run signoff/wsq_spare.toml -j 6 --record`` on the layout with the routed repair, final
DEF MD5 ab950861e10a4c588c47acf4520e37ea. Verdict line::

    SIGNOFF PASS wsq_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============  =======  ===============================================================
Check         Verdict  Figure or line
============  =======  ===============================================================
frozen        PASS     ports, pins, pin order and outline: 0 changes against 1.2
slack         PASS     45 of 45; setup +18.5 ps (func, SS, an SRAM read of bank 0),
                       hold +2.2 ps (FF, into an SRAM write-data pin)
power, ir     PASS     112.4 mW at the workload, TT; VDD 1.44% (10 mV), VSS 1.37%
                       (estimates)
goals         PASS     4 of 4: power 112.42 of 130 mW, 2.775 and 2.81 core cycles per
                       word, die 148,331 um2
bench         PASS     19 of 19 items, 12 runs
coverage      PASS     lines 98.3% (945 of 961), branches 97.7% (339 of 347)
mutants       PASS     26 of 30 (86.7%, bar 85%), 19 of 20 (95%); no mutant was drawn
                       inside the spare wrappers
structure     PASS     no constant output, unread input or undriven net reported among
                       the spare cells, so the configuration allows none
others        PASS     lock, design, size, placement, crossings, parasitics,
                       electrical, corners, grid, lvs, constrained, clocks, exceptions,
                       sdc, macros, routing, equiv, rtl, gatesim, drc (258 rules)
============  =======  ===============================================================

The survivors are 11, 13, 21 and 23 of the general draw and 95 of the control draw, the same
changes as in the draw of revision 1.2 (verification plan, Revision 1.2).

Own checks on the same layout::

    PASS hold buffers: 5783 cells, 446.6 um2, 4.07 % of standard-cell area without 1,696 left-out cells (3.99 % with them) (limit 5.0 %)
    PASS slvt: 991 of 69039 standard cells without 1,696 left-out cells, 1.44 % (1.40 % with them) (limit 35.0 %)
    func SS core_clk 14210 sinks 26 SRAMs insertion 367.6 ps skew 52.7 ps: pass
    PASS reset xsim rtl / synth / final, 26 SRAM clock pins watched
    PASS chains.balance: lengths 1329 to 1334, 0.38 % apart (limit 5 %)
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS spares: all checks (netlist, layout, ten stages)

The hold-buffer line is that of the check as it stands after 5337a49, which also counts the four
cells of the routed repair (named ``..._removal_hold`` and a number). The check of 5337a49 counted
only cells named ``hold`` and a number, and gave 5,779 cells and 4.06% on the same layout.

The final netlist was proved equivalent to the RTL of 1.3 (``make spare-equiv``,
``spare-equiv-final``).

Against revision 1.2
--------------------

=================================  ========================  ========================
Figure                             1.2 (lp_01, signoff_06)   1.3 (this run)
=================================  ========================  ========================
setup, sign-off                    +27.5 ps                  +18.5 ps
hold, sign-off                     +3.8 ps                   +2.2 ps
hold buffers                       3.99%                     4.07% without spares
                                                             (3.99% with them)
core_clk skew at SS                50.0 ps                   52.7 ps
core_clk insertion at SS           357.6 ps                  367.6 ps
SRAM leads at SS                   22.1 to 45.0 ps           0.9 to 37.8 ps
power at the workload              111.55 mW                 112.42 mW
standard cells                     69,729, 10,956.6 um2      70,735, 11,187.7 um2
spare and tie-pair cells           none                      1,696, 206.5 um2
=================================  ========================  ========================

Power at the workload rose by 0.87 mW; the run does not split it by cell group. Without the spare
cells the layout has 69,039 standard cells, 690 fewer than revision 1.2, from a different placement
and repair.

Not checked or weaker than 1.2
------------------------------

- Setup and hold margins are smaller than in 1.2 (-9.0 ps and -1.6 ps), both on SRAM paths of the
  typical-only views.
- 13 of 26 SRAM leads at SS are below the aim, against 2 of 26 in 1.2.
- The bench at 12 and 23 engines ran on the RTL of 1.3 once, outside CI (``make spare-bench-12``,
  ``spare-bench-23``): all twelve runs pass at both counts.
