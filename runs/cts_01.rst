cts_01: clock trees of the stitched placement
=============================================

Cause
-----

The tree builder's first trees, with its own choice of cells and the SRAMs left on the core net,
missed the insertion limit of the specification::

    [INFO CTS-0901]  Latency 402.8 - 431.8 ps, skew 29.0 ps, largest slew at a register 66.9 ps, wire 31193 um

The core tree had 1,347 buffers on 12 levels, and all 26 SRAMs hung on one branch. The fab tree
reached the fill_xfer registers 84 ps before the core tree, and hold from fab to core failed there
by up to 33 ps at SS.

Fix
---

The trees are built from BUFx12f, BUFx16f and BUFx24 in LVT with a skew bound of 40 ps and a slew
aim of 45 ps. SLVT cells gave about 20 ps less latency and were not needed. The core and fab root
muxes stand side by side between their clock pins, and one scan_clk buffer placed after the tree
feeds both. The fab root then gets BUFx6f delay buffers until its mean arrival at fill_xfer is
within 10 ps of the core side.

Each SRAM gets a tap buffer in the strip below its pin channel, which the tree builder treats as a
register leaf. Each tap is then moved to the ungated core tree net, and given the size, whose lead
over the registers that drive the SRAM's inputs comes nearest 30 ps at SS. Nets over 40 um away
feed the tap through a feed buffer routed on M6 and M7. Three trials decided the final form:

=====================================  ===============  ===============  ===============
Routed and extracted, SS               taps on pairs,   taps on pairs,   one tap for each
                                       wire estimate    extraction       SRAM, extraction
=====================================  ===============  ===============  ===============
SRAM leads in 20 to 40 ps              7 of 26          14 of 26         24 of 26
SRAM leads, range                      15 to 75 ps      -65 to 40 ps     -28 to 39 ps
SRAM clock slew at TT, worst           61.4 ps          63.7 ps          33.0 ps
fill_xfer, core minus fab              22.3 ps          1.5 ps           18.6 ps
core_clk setup WNS                     +75.9 ps         +49.1 ps         +46.4 ps
=====================================  ===============  ===============  ===============

With the wire values of set_wire_rc alone, the leads chosen at placement came out up to 55 ps
larger once routed, because the feed wires ran faster than estimated. With the extraction rules
read, the estimates foretell the routed leads within about 10 ps.

Results
-------

The trials above were routed before the repair limits of ``route_01.rst`` changed the placement.
The flow as it now stands (route_03), routed and extracted, one session for each corner:

===================================  ==========  ==========  ==========
Figure                               SS          TT          FF
===================================  ==========  ==========  ==========
core_clk latency, registers          222-273 ps  168-211 ps  138-177 ps
core_clk skew, registers             51.0 ps     42.5 ps     38.3 ps
fab_clk, chan_clk, reg_clk skew      17.1 ps     14.4 ps     13.2 ps
register clock pin slew, worst       45.7 ps     36.1 ps     31.8 ps
SRAM clock pin slew, worst           40.5 ps     33.1 ps     29.6 ps
fill_xfer, core minus fab            4.6 ps      1.0 ps      -0.8 ps
SRAM leads                           1 to 37 ps  -6 to 28    -11 to 24
SRAM leads in 20 to 40 ps            18 of 26    10 of 26    5 of 26
===================================  ==========  ==========  ==========

The leads are mostly cell delay, so they shrink with the corner. The SRAMs at the east end of the
row (bank 2 lanes 4 to 7) lead least, because no ungated branch of the core tree runs near them.
Hold into every SRAM is met.

Not checked
-----------

The core tree has no hand-built trunk along the strip. The tree builder's own topology met the
latency and skew limits, and a trunk was not tried. The 20 to 40 ps window for the SRAM leads is
missed at TT and FF for most SRAMs and at every corner for two.
