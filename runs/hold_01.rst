hold_01: hold buffers within the budget
=======================================

Cause
-----

Hold is repaired with func and shift loaded at SS and FF, once after the tree, once at global
routing and once more on extracted wires after detailed routing. The first repair after the tree
stopped at its buffer cap::

    [INFO RSZ-0032] Inserted 6394 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found. In shift mode the kit's SDFH views keep their D checks although scan_en_i
is 1, so every functional crossing between the trees was timed under scan_clk, and 1,129 D pins
failed hold at FF. With those checks gone, 10,064 hold buffers were still put in. Tracing each to
the pin that it serves showed 5,557 on SI pins and 2,831 on D pins, one or two at most ends: the
repair padded every end below its margin with BUFx2, the smallest buffer that the dont-use list
left.

Fix
---

The shift constraints disable the D checks of the scan flops, as the func constraints already
disable their SI checks. The repair now runs with a 2 ps margin and ``-hold_missed_only``, so ends
that meet the margin get no padding, and the kit's HB hold buffers are freed from the dont-use list
for hold repair alone.

Results
-------

=========================================  ================  ================  ================
Flow                                       hold buffers      area              share of cells
=========================================  ================  ================  ================
5 ps margin, D checked in shift            over 6,394        not routed        not routed
5 ps margin                                10,064            not measured      not measured
2 ps margin                                10,743            884.3 um2         8.0 %
2 ps margin, HB cells, missed ends only    2,616             193.5 um2         1.85 %
the same, one SRAM tap for each SRAM       2,985             227.6 um2         2.18 %
the same, routed repair to 8 ps            5,254             394.9 um2         3.68 %
=========================================  ================  ================  ================

The share counts the hold buffers over the standard-cell area without fill, decap and tap cells
(10,719 um2 on the last layout). The specification allows 5 %. The 2 ps margin left sign-off's
hold up to 2.7 ps short (``route_01.rst``), so the repair on extracted wires now pads to 8 ps. On
the last layout 2,274 hold buffers came from the repair after the tree, 103 from global routing
and 2,877 from the repair on extracted wires, and sign-off reads hold met in both modes at every
corner, with 2.4 ps at worst.

Not checked
-----------

The split of hold buffers between the scan hops and functional paths was counted on the 10,064
layout only.
