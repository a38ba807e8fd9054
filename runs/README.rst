Runs
====

Each row is one run of the flow at full size. Setup slack is read at the slow corner (SS, 0.63 V,
100 C) with the 5% derates and the specification's setup uncertainty. Placement rows use placement
parasitics and ideal clocks, so their hold column says nothing about the routed design. Rows from
the clock tree on use propagated clocks, and their hold column is the worst over func and shift at
SS, TT and FF. Overflow comes from global routing, and DRC is the router's own count. Every figure
on an SRAM path rests on the typical-only fakeram view with a 10% derate and is an estimate.

Placement
---------

========  =========  ==============  ==========  ==========  ========  =======  ===============  ===========
Run       Stage      core_clk WNS    TNS         Hold        Overflow  DRC      Cell area        Utilization
========  =========  ==============  ==========  ==========  ========  =======  ===============  ===========
place_01  placement  +64.1 ps        0           +21.8 ps    0         not run  9,737.7 um2      63.1%
place_02  placement  -69.8 ps        -429.2 ps   +12.6 ps    0         not run  9,792.0 um2      63.1%
place_03  placement  +76.3 ps        0           +12.5 ps    0         not run  9,897.0 um2      63.2%
place_04  placement  +59.5 ps        0           +10.8 ps    0         not run  9,896.1 um2      63.2%
place_05  placement  +55.2 ps        0           +15.2 ps    0         not run  9,903.5 um2      63.2%
========  =========  ==============  ==========  ==========  ========  =======  ===============  ===========

The other clocks met setup in every run: fab_clk by 641 ps or more, chan_clk by 840 ps or more and
reg_clk by over 4 ns. Cell area counts standard cells without taps. Utilization counts cells, taps
and the 26 macros over the core. place_04 is the flow of place_03 on a later RTL, and place_05 sets the routing layers in
every stage, so that global placement and the trial route also keep signals off M8 and M9.

Clock tree and routing
----------------------

==========  =====================  ============  ==========  ==========  ========  =======  ===============  ===========
Run         Stage (parasitics)     core_clk WNS  TNS         Hold        Overflow  DRC      Cell area        Utilization
==========  =====================  ============  ==========  ==========  ========  =======  ===============  ===========
route_01    routed (sign-off)      +67.6 ps      0           +0.1 ps     0         0        11,078 um2       not read
route_02    routed (extracted)     +46.4 ps      0           +2.1 ps     0         0        10,449.0 um2     63.6%
route_03    tree (placement)       +36.9 ps      0           -69.1 ps    not run   not run  10,099.6 um2     63.3%
route_03    hold (placement)       +37.0 ps      0           +2.1 ps     not run   not run  10,276.8 um2     63.5%
route_03    global route (routes)  +22.8 ps      0           -3.9 ps     0         not run  10,509.8 um2     63.6%
route_03    routed (extracted)     +26.8 ps      0           +8.1 ps     0         0        10,719.4 um2     63.8%
ir_02       routed (sign-off)      +12.4 ps      0           not read    0         not run  not read         not read
cts_02      routed (sign-off)      +50.7 ps      0           +3.2 ps     0         not run  not read         not read
signoff_02  routed (sign-off)      +50.7 ps      0           +3.2 ps     0         0        10,916.7 um2     not read
signoff_03  routed (sign-off)      +50.7 ps      0           +3.2 ps     0         0        10,916.7 um2     not read
eco_01      ECO (extracted)        +22.6 ps      0           +5.6 ps     7 (ECO)   0        10,974.8 um2     not read
signoff_04  ECO (sign-off)         +30.2 ps      0           +3.4 ps     7 (ECO)   0        10,974.8 um2     not read
signoff_05  routed (sign-off)      +50.7 ps      0           +3.2 ps     0         0        10,916.7 um2     not read
signoff_05  ECO (sign-off)         +30.2 ps      0           +3.4 ps     7 (ECO)   0        10,974.8 um2     not read
lp_01       routed (extracted)     +54.7 ps      0           +8.0 ps     0         0        10,956.6 um2     not read
lp_01       routed (sign-off)      +27.5 ps      0           +3.8 ps     0         0        10,956.6 um2     not read
signoff_06  routed (sign-off)      +50.7 ps      0           +3.2 ps     0         0        10,916.7 um2     not read
signoff_06  ECO (sign-off)         +30.2 ps      0           +3.4 ps     7 (ECO)   0        10,974.8 um2     not read
signoff_06  1.2 routed (sign-off)  +27.5 ps      0           +3.8 ps     0         0        10,956.6 um2     not read
spare_01    routed (extracted)     +32.5 ps      0           +8.1 ps     0         0        11,187.7 um2     not read
spare_01    routed (sign-off)      +18.5 ps      0           +2.2 ps     0         0        11,187.7 um2     not read
signoff_07  routed (sign-off)      +50.7 ps      0           +3.2 ps     0         0        10,916.7 um2     not read
signoff_07  ECO (sign-off)         +30.2 ps      0           +3.4 ps     7 (ECO)   0        10,974.8 um2     not read
signoff_07  1.2 routed (sign-off)  +27.5 ps      0           +3.8 ps     0         0        10,956.6 um2     not read
signoff_07  1.3 routed (sign-off)  +18.5 ps      0           +2.2 ps     0         0        11,187.7 um2     not read
fix_01      routed (extracted)     +52.0 ps      0           +8.0 ps     0         0        not read         not read
fix_01      routed (sign-off)      +57.9 ps      0           +2.1 ps     0         0        10,944 um2       not read
==========  =====================  ============  ==========  ==========  ========  =======  ===============  ===========

The other clocks meet setup by over 450 ps. route_01 is the first routed layout, read by sign-off.
Its hold buffers took 8% of the cell area. route_02 holds them to 2.2% but missed hold and slew
at sign-off by a few picoseconds, and route_03 was the flow before the closure runs below, with 3.7%. Cell area
counts standard cells without fill, decap and tap cells. The hold column of the tree stage is
before hold repair. ir_02 is the supply grid sized from the current (sign-off slack run ir_2),
cts_02 is run clk_6 of the core trunk, and signoff_02 is the whole sign-off run of commit ba3b8dd, which gave SIGNOFF PASS. Its DRC column is the router's count, and sign-off's own
DRC also passed. signoff_03 is the release run of release 1.0.1. The ECO rows are revision 1.1 on
the routed database of release 1.0.1: eco_01 read by the ECO stage's own extraction, signoff_04 and
signoff_05 by the sign-off command, and signoff_05 is the release run of release 1.1, whose two rows
are its two configurations. In the ECO rows the overflow is the router's report after the
incremental global route of the 1,061 ECO nets, which it then rerouted with their neighbours in up
to three passes and reported no figure after; detailed routing of those nets ended with 0
violations, and sign-off's DRC passed. The repair stage of the ECO also warned that the global
routes it held in memory overflowed their gcell edges by 43 tracks; its repair rounds were all
undone, so it left the routing as the layout stage made it. The lp rows are revision 1.2, laid out
afresh with its SRAM clock gates, read by the flow's extraction and by the sign-off command.
signoff_06 is the release run of release 1.2, whose three rows are its three configurations. The
spare rows are revision 1.3, laid out afresh with its spare cells, read by the flow's extraction
and by the sign-off command. signoff_07 is the release run of release 1.3, whose four rows are its
four configurations. The fix rows are revision 1.4, laid out afresh with its repaired ports, read by
the flow's extraction after its route ECO and by the sign-off command, whose cell area figure counts
every standard cell.

Synthesis
---------

======  =======  =========  ===================  ==================
Run     Cells    Registers  Cell area (LEF)      Estimate at 901 ps
======  =======  =========  ===================  ==================
synth   51,777   15,894     8,075.9 um2          met by 2 ps
eng24   51,691   15,897     not read             met by 2 ps
eng12   48,871   14,979     not read             not read
======  =======  =========  ===================  ==================

The netlist is proved equal to the RTL by ``make equiv``. eng24 and eng12 are the syntheses at 24 and
12 engines of the engine-count record, and the eng24 netlist is the one before the range was built,
byte for byte.

Records
-------

- ``place_01.rst``: the first placement of the RTL, the outline and the timing of each stage.
- ``place_02.rst``: the bank registers moved under their banks, and the SRAM read path that this
  broke and the wire-length cap that mended it.
- ``ir_01.rst``: the first static drop figures and a trial grid for the descriptor SRAMs, withdrawn.
- ``cts_01.rst``: the clock trees, the SRAM clock taps and their leads, and the fab match.
- ``cts_02.rst``: the core trunk, the SRAM leads against the skew limit, and the clock check's
  shift-mode figures.
- ``setup_01.rst``: the bank read into reload, what limits it and what would be tried next.
- ``hold_01.rst``: hold buffers from 10,743 to under 3,000.
- ``route_01.rst``: the routed layout, its sign-off runs and the CI time.
- ``scan.rst``: the scan stitching and the shift simulation.
- ``signoff.rst``: the first whole sign-off run and the own checks on the same layout.
- ``engines.rst``: engine counts from 12 to 24, the unchanged 24-engine netlist, and the bench,
  proofs and routed size at 12 engines.
- ``ir_02.rst``: the supply grid sized from the workload's current, with the static drop, routing
  cost and slack against the old grid.
- ``chains_se.rst``: the chain check's scan-enable trace through inverter pairs.
- ``reset_01.rst``: the scan outputs held low outside scan mode, and the four-state reset check on
  the final netlist.
- ``signoff_02.rst``: the whole sign-off run of the closed layout, SIGNOFF PASS, with the own checks.
- ``signoff_03.rst``: the release run of release 1.0.1 with the release bars, SIGNOFF PASS, with the
  own checks.
- ``router_commands.rst``: the layout scripts on OpenROAD's commands, with the router's own in
  stand-in procedures, and the routed DEF unchanged by the move.
- ``eco_01.rst``: revision 1.1 as an ECO on the routed database of release 1.0.1: the release's DEF
  rebuilt byte for byte, the gate-level difference and its proofs, the goal bounds derived from it,
  the layout stage, the new cells' picture (``wsq_eco_new_cells.png``), paths before and after, and
  the own checks on the revised layout.
- ``signoff_04.rst``: the sign-off of revision 1.1 in three parts with ``--record`` on the build of
  one commit, with excerpts of each check; not a release run.
- ``signoff_05.rst``: the release run of release 1.1 from a clean clone of 525f7bf: release 1.0.1
  rebuilt byte for byte and signed off, then revision 1.1 made on its routed database and signed
  off, both SIGNOFF PASS with the release bars, with the own checks of both; the routed picture of
  revision 1.1 (``wsq_eco_routed.png``, ``make eco-routed-picture``).
- ``lp_01.rst``: revision 1.2, the gated SRAM clocks, laid out afresh: the scan stitch's end, the
  gates in the clock tree with the SRAM leads of 1.1 and 1.2 side by side, its first sign-off
  (SIGNOFF PASS, 111.6 mW), the power of 1.1 and 1.2 and the own checks; the routed picture of
  revision 1.2 (``wsq_lp_routed.png``, ``make lp-routed-picture``).
- ``signoff_06.rst``: the release run of release 1.2 from a clean clone of 8590041: releases 1.0.1
  and 1.1 rebuilt byte for byte and signed off again, revision 1.2 built from its RTL and signed
  off, all three SIGNOFF PASS with the release bars, with the own checks of each.
- ``spare_01.rst``: revision 1.3, the spare cells and the revision byte on tie cells, laid out
  afresh: the synthesized spare cells, the grid of groups, the checks that every stage keeps them,
  the clock tree with the SRAM leads of 1.2 and 1.3 side by side, the repair of reset removal on the
  routed database, its sign-off with ``--record`` (SIGNOFF PASS, 112.4 mW) and the own checks; the
  routed picture with the spare groups marked (``wsq_spare_routed.png``, ``make
  spare-routed-picture``).
- ``signoff_07.rst``: the release run of release 1.3 from a clean clone of 8c8b6be: releases
  1.0.1, 1.1 and 1.2 rebuilt byte for byte and signed off again, revision 1.3 built from its RTL
  and signed off, all four SIGNOFF PASS with the release bars, with the own checks of each and the
  comparison of the released sources; and a first attempt on 5337a49 that was stopped during the
  sign-off of wsq_lp.
- ``fix_01.rst``: revision 1.4, the admission bit, the fill reset and the register inputs repaired:
  the four faults and the cases that fail on 1.3, the port buffers that the route ECO restores, its
  sign-off (SIGNOFF PASS wsq_fix) and own checks, and the figures against 1.3; the routed picture of
  revision 1.4 (``wsq_fix_routed.png``, ``make fix-routed-picture``).
