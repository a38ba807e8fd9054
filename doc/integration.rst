=====================
wsq integration notes
=====================

wsq is handed to chip integration as one flat hard block in ASAP7. It has no hierarchy of its own
below the top level, and every view below describes the whole block.


Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - routed layout of the block with the kit's standard cells merged in
   * - LEF
     - abstract with the block outline, pins and routing obstructions
   * - Liberty
     - timing views of the block at the slow, typical and fast corners
   * - netlist
     - routed gate-level Verilog with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints of the func mode and of the shift mode
   * - pin order
     - the sequence of pins on the south and west edges, which the layout scripts read

Each view is built by the project's Makefile from a clean checkout and the installed tools. The kit
provides the SRAMs as abstract views with typical timing only, so every timing and power figure that
rests on them is an estimate.


Clocks
======

The block takes five clocks, whose periods are listed in the specification. core_clk and fab_clk come
from the controller PLL in a 1:2 ratio, and the block assumes their rising edges aligned at its pins.
The fill port is timed on fab_clk at the boundary. chan_clk comes from the channel-controller PLL and
reg_clk from another source, and both are asynchronous to core_clk. scan_clk comes from the tester and
is used only in shift.

Each functional clock enters a root mux inside the block, which selects scan_clk while scan_mode_i is
high. The chip needs no scan mux of its own for this block.


Reset sequencing
================

The four resets are independent. Each is asserted asynchronously, must meet the minimum length given in
the interface document with the clocks running, and may be released in any order. A port opens again
only when the logic on both sides of its crossing is out of reset, so the chip needs no release
sequence.

rst_core_n clears the configuration and loses every resident page. Software must write GEOMETRY and
WINDOW again after it wherever the reset values do not apply. The fab, channel and register resets
alone keep resident pages.


Scan
====

The block has twelve chains, from scan_in_i[11:0] to scan_out_o[11:0]. All chain ports are on the west
edge. Shift runs on scan_clk with scan_mode_i and scan_en_i both high. In func the chip must hold both
at 0.

The chains cross between clock trees through lockup latches, so one scan_clk serves every chain. The
synchronizer stages are not on a chain. The SRAM chip enables are forced low while scan_mode_i is high,
so scan neither writes nor reads the page buffer. Capture with scan_mode_i high and scan_en_i low is not
a timing mode of the block.


Power
=====

The block has one supply, VDD, and ground, VSS. Its power pins are on M9, the top layer of its power
mesh. Signals use M1 to M7 and the mesh takes M8 and M9, so the chip cannot route signals across the
block.

The static IR drop of the block is measured from feed points on the mesh that stand for the chip's
bumps. The drop in the chip's own grid up to those points adds to the block's, so the chip must keep
its share outside the block's target. The SRAM power taken for the analysis is given in the
specification.


Port environment
================

Every input, clocks included, is assumed to be driven by a BUFx2_ASAP7_75t_L, and every output to see
a load of 5 fF. The outside delay of each port is its budget in the interface document.
