Runs
====

Each row is one run of the flow at full size. Setup slack is read at the slow corner (SS, 0.63 V,
100 C) on placement parasitics with ideal clocks, the 5% derates and the specification's setup
uncertainty. Hold is the worst hold slack with ideal clocks, so it says nothing yet about the
routed design. Overflow comes from a trial global route of the placed design. No run has reached
detailed routing, so no run has a DRC count. Every figure on an SRAM path rests on the typical-only
fakeram view with a 10% derate and is an estimate.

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

Synthesis
---------

======  =======  =========  ===================  ==================
Run     Cells    Registers  Cell area (LEF)      Estimate at 901 ps
======  =======  =========  ===================  ==================
synth   51,777   15,894     8,075.9 um2          met by 2 ps
======  =======  =========  ===================  ==================

The netlist is proved equal to the RTL by ``make equiv``.

Records
-------

- ``place_01.rst``: the first placement of the RTL, the outline and the timing of each stage.
- ``place_02.rst``: the bank registers moved under their banks, and the SRAM read path that this
  broke and the wire-length cap that mended it.
