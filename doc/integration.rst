=====================
wsq integration notes
=====================

wsq is handed to chip integration as one flat hard block in ASAP7. Its outline is 575.262 x 257.85
um, its signal pins are on the south and west edges, and its supply is taken from straps on M9. The
block has no hierarchy of its own below the top level, and every view describes the whole block.

Figures marked *views_dev* come from the view build of commit 5de79cc, which ran the flow from
synthesis to the hand-off views and the read-back check. No whole sign-off run has been made on that
layout yet, so these figures are not yet measured on the final layout.


Views
=====

``make views`` writes the views into ``views/`` of the build folder. It reads the final database and
GDS of the same build that ``make signoff`` signs off, and builds no layout of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``wsq.gds``
     - routed layout, merged with the kit's standard cells as sign-off reads it. The kit ships no
       layout for the two SRAM kinds, so their cells are empty and the chip must merge the SRAM
       layouts itself.
   * - ``wsq.lef``
     - abstract: outline, signal pins, VDD and VSS straps on M9 as pins, and an obstruction over the
       whole outline on every layer that the block uses (M1 to M9 and the threshold-voltage layers)
   * - ``wsq_ss.lib``, ``wsq_tt.lib``, ``wsq_ff.lib``
     - timing models of the functional mode, libraries ``wsq_ss``, ``wsq_tt`` and ``wsq_ff``, cell
       ``wsq``
   * - ``wsq.v``
     - routed netlist with the scan chains stitched, without fill, decap and tap cells
   * - ``wsq_ss.spef``, ``wsq_tt.spef``, ``wsq_ff.spef``
     - parasitics of the routed layout for each corner
   * - ``wsq_func.sdc``, ``wsq_shift.sdc``
     - constraints of the two modes, with every port delay resolved (see `Port budgets`_)
   * - ``wsq_pin_order.txt``
     - the order of the pins along each edge, which the layout scripts read

Each corner's model and SPEF are written in a timer session of their own, so that no corner's delays
leak into another's model. The session reads the functional constraints without
``set_driving_cell``, because the model would otherwise count the port driver into every arc. The
kit's extraction rules hold one process corner, so the three SPEF files carry the same wires and
differ only in the last digits of the coupling values.

``make views`` fails when a view is missing or empty, and when the views do not read back. The GDS
must hold the top cell ``wsq`` alone, with the LEF's outline. In the LEF every signal pin must lie on
its edge and layer, in the order of the pin-order file, VDD and VSS must be on M9, and every layer
that the routed layout uses must be obstructed. Each model must time every fill port on fab_clk and
every channel and status port on chan_clk. The SDC files must read no other file and hold no
unresolved value. The check then reads the LEF as a macro after the kit's technology LEF, and each
Liberty with ``read_liberty``, in a fresh session per corner. It links the model into a top that
connects every pin, and reports the pin counts and the delay of five arcs. It also times the
delivered netlist with the delivered SPEF and each mode's SDC at SS and at FF, each in a session that
has read nothing else, and fails on any error or on a constraint that names a missing object. A model whose arcs are
not slower at SS than at TT, and at TT than at FF, fails as well. ``make views-selftest`` runs the
same check on a copy of the views in which ``wsq_tt.lib`` is cut off after 200,000 bytes, and passes
only if the check fails. On the views of views_dev it reported 25 failures, all on that file, among
them::

    FAIL lib wsq_tt.lib: chan_data_o has no arc
    FAIL readback tt: the Liberty cell was not read
    FAIL readback tt: the model was not linked
    FAIL readback tt: no delay on the arc reg_clk reg_ack_o

The timer itself stopped reading the cut file with a syntax error at its line 5740.


Instantiating the block
=======================

The chip reads ``wsq.lef`` after the kit's technology LEF and places ``wsq`` as a macro of class
BLOCK. Its pins are on the south and west edges, so the logic that talks to the block belongs beyond
those edges. Every routing layer is obstructed over the outline, so the chip routes no signal across
the block and reaches each pin from outside it. The chip grid connects to the VDD and VSS straps on
M9. For timing, the chip reads the Liberty of each corner in a session of that corner. The read-back
of views_dev gave:

.. list-table:: Read-back of the views, arcs at the model's pins with no outside load (views_dev)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - TT
     - FF
   * - macro pins in the LEF
     - 820
     - 820
     - 820
   * - signal pins of the linked model
     - 818
     - 818
     - 818
   * - fab_clk to fill_ready_o, late and early (ps)
     - 471.4, 356.4
     - 349.5, 267.4
     - 281.9, 216.0
   * - fill_valid_i setup and hold to fab_clk (ps)
     - 86.2, 188.4
     - 58.3, 149.3
     - 43.1, 126.5
   * - chan_clk to chan_valid_o[0], late and early (ps)
     - 427.9, 304.4
     - 312.5, 224.1
     - 248.5, 178.2
   * - stat_valid_i[0] setup and hold to chan_clk (ps)
     - 164.3, 82.3
     - 103.1, 71.2
     - 71.4, 63.9
   * - reg_clk to reg_ack_o, late and early (ps)
     - 449.3, 434.7
     - 332.5, 321.4
     - 265.8, 257.3

The arcs count from the clock pins of the block and include its clock insertion delay, which the
models also give as minimum and maximum clock tree paths. The models carry the block's own derates
(0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), so the chip must not derate the
``wsq`` cell again. The hold times at the inputs are large and positive because the insertion delay
exceeds the input paths. The models describe the functional mode only. The scan ports have no arcs
in them, because scan_mode_i and scan_en_i are held at 0.

The register port inputs and the resets are bounded inside the block by a maximum delay of 900.9 ps,
not by a clock, because the register handshake and the reset synchronizers make them asynchronous.
The models show these bounds as setup checks against core_clk (and, for the resets, against the clock
of each domain that they reach). The chip must time these inputs as asynchronous, with the same
bound.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Source and relation at the pins
   * - core_clk
     - 900.9 ps
     - controller PLL
   * - fab_clk
     - 1801.8 ps
     - same PLL as core_clk at half the rate
   * - chan_clk
     - 2500 ps
     - channel-controller PLL, asynchronous to core_clk
   * - reg_clk
     - 10 ns
     - asynchronous to every other clock
   * - scan_clk
     - 10 ns
     - tester, used in shift only

The chip must deliver core_clk and fab_clk with their rising edges aligned at the block's pins,
because the block matches its fab tree to the core tree at the fill transfer registers and times
the paths between them as synchronous. Each functional clock enters a root mux inside the block,
which selects scan_clk while scan_mode_i is high, so the chip needs no scan mux of its own for this
block.

The insertion delay from each clock pin to the registers of its ports is given under
`Port budgets`_.


Resets
======

The four resets (rst_core_n, rst_fab_n, rst_chan_n and rst_reg_n) are active low and independent.
Each is asserted asynchronously and must be held low for at least 40 ns with the clocks running, as
the interface document states under Resets. The resets may be released in any order. A port opens
again only after the logic on both sides of its crossing is out of reset and each side has seen that
the other is. The chip therefore needs no release sequence.

rst_core_n clears the configuration and loses every resident page, so software must write GEOMETRY
and WINDOW again after it where the reset values do not serve. The fab, channel and register resets
alone keep the resident pages.

In the shift mode the tester drives the resets against scan_clk, and they are timed like the other
inputs.


Port budgets
============

A port budget is the delay outside the block on the port's clock. The block's timing is closed
against the budgets below, which the delivered SDC carries as port delays and path bounds.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - fill_*
     - fab_clk
     - 810 ps, 0
     - 810 ps, 0
   * - chan_*, stat_*
     - chan_clk
     - 1000 ps, 0
     - 1000 ps, 0
   * - reg_ack_o, reg_rdata_o
     - reg_clk
     -
     - 5000 ps, 0
   * - reg_req_i, reg_write_i, reg_addr_i, reg_wdata_i
     - none
     - at most 900.9 ps to the registers that take them, no hold check
     -
   * - rst_core_n, rst_fab_n, rst_chan_n, rst_reg_n
     - none
     - at most 900.9 ps to the synchronizers, no hold check
     -
   * - scan_in_i, scan_out_o
     - scan_clk
     - 5000 ps, 0
     - 5000 ps, 0 in shift, no check in func

In the shift mode every port, functional ones included, is timed against scan_clk with 5000 ps and 0.

The delays count from the arrival of the port's clock at one register of the block, which the SDC
names with ``-reference_pin``. That register is the one whose clock arrival lies nearest the mean
arrival over all the registers of the same clock, at SS, TT and FF together. The timer chose it after
the clock tree, on the extracted routed layout with all three corners loaded, and wrote the
constraints with the choice resolved. A budget of 810 ps on fill_data_i therefore means that the data
must reach the pin 810 ps after fab_clk reaches that register, not 810 ps after the clock edge at the
block's fab_clk pin. The arrivals at the reference registers are:

.. list-table:: Reference registers and their clock arrival, early and late (views_dev)
   :header-rows: 1
   :widths: 12 43 15 15 15

   * - Clock
     - Reference register clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - fab_clk
     - ``u_fill_xfer.fab_tag_q[11]$_DFF_P_/CLK``
     - 242.3, 282.7
     - 184.3, 214.6
     - 151.7, 176.5
   * - chan_clk
     - ``g_chan[2].u_chan_fifo.out_tag_q[5]$_DFF_P_/CLK``
     - 170.3, 201.8
     - 128.8, 151.5
     - 105.4, 123.4
   * - reg_clk
     - ``u_reg_if.reg_rdata_o[9]$_DFF_P_/CLK``
     - 178.8, 208.9
     - 136.2, 158.7
     - 112.2, 130.5
   * - scan_clk (shift)
     - ``u_slot_alloc.owner_q[24][3]$_DFFE_PP_/CLK``
     - 372.6, 435.3
     - 283.1, 329.7
     - 232.7, 270.4

The arrivals include the block's derates. In the functional mode scan_clk reaches no register, so
the scan port delays of ``wsq_func.sdc`` count from the scan_clk edge at the pin. The reference
registers are chosen again whenever the views are built, so a later layout may name others.


Pin order and layers
====================

The pins are spread evenly over a span of each edge, in the order of the pin-order file, which is
delivered as ``wsq_pin_order.txt``. A section line in that file gives the edge, a group name and the
span as shares of the edge, and the ports follow from the west or south end. On the west edge the
span counts only the part below the SRAM row.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 12 34

   * - Edge
     - Group
     - Span
     - Pins
     - Ports
   * - south
     - fill
     - 0.02 to 0.46
     - 300
     - fill port
   * - south
     - clocks
     - 0.475 to 0.485
     - 2
     - fab_clk, core_clk
   * - south
     - channel_0, channel_1
     - 0.5 to 0.73
     - 200
     - channels 0 and 1 with their status ports
   * - south
     - channel_clock
     - 0.7355
     - 1
     - chan_clk
   * - south
     - channel_2, channel_3
     - 0.745 to 0.975
     - 200
     - channels 2 and 3 with their status ports
   * - west
     - clocks
     - 0.02 to 0.05
     - 2
     - scan_clk, reg_clk
   * - west
     - resets
     - 0.08 to 0.14
     - 4
     - rst_core_n, rst_fab_n, rst_chan_n, rst_reg_n
   * - west
     - scan
     - 0.18 to 0.40
     - 26
     - scan_mode_i, scan_en_i, scan_in_i, scan_out_o
   * - west
     - register
     - 0.44 to 0.97
     - 83
     - register port

The south pins are on M5 and the west pins on M4. In the LEF of views_dev each pin is a 24 nm by
84 nm shape at the edge. The south pins lie between x = 13.6 and 558.8 um, and the west pins between
y = 3.9 and 85.4 um.


Power
=====

The block has one supply, VDD, and ground, VSS. Their pins are the M9 straps of the power mesh: 53
straps of 1.6 um for each net, 10.8 um apart, running from y = 2.151 to 255.699 um. The VDD straps are
centred at x = 10.26 + 10.8k um and the VSS straps at x = 4.86 + 10.8k um (k = 0 to 52). Signals use M1
to M7, and M8 and M9 carry only power.

The static IR drop is computed from feed points on the M9 straps that stand for the chip's bumps,
not from every strap end. There are 78 points for each net, in six rows 43.2 um apart. Within a row
the points of one net are 43.2 um apart, and alternate rows are offset by half that pitch:

.. list-table:: Feed points of the IR analysis (k = 0 to 12)
   :header-rows: 1
   :widths: 30 35 35

   * - Rows at y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 23.76, 110.16, 196.56
     - 10.26 + 43.2k
     - 37.26 + 43.2k
   * - 66.96, 153.36, 239.76
     - 31.86 + 43.2k
     - 15.66 + 43.2k

The analysis assumes the chip's bumps, or its own grid's feeds, at these points. The drop in the
chip's grid up to them adds to the block's, so the chip's share must stay outside the block's limit. In
signoff_01, the whole sign-off run recorded in the run records, the block's own drop was 7.49% on VDD
and 8.19% on VSS against the specification's limit of 3%, both at the descriptor SRAMs. That item is
open.

Power at the sustained workload of the testbench was 178.2 mW in signoff_01, on the layout of commit
bb5b6ca. The figure is an estimate. It rests on the activity of the workload run, and the SRAM power
in it is taken from the specification's figures of 3.5 mW for each 2048 x 39 SRAM and 0.5 mW for each
64 x 28 SRAM, because the SRAM views carry no power data. Power has not yet been measured on the
final layout.


Scan
====

The block has twelve chains, from scan_in_i[n] to scan_out_o[n] (n = 0 to 11). All scan ports are on
the west edge. Every flop is on a chain except the stages of the reset and data synchronizers. The
chains pass between clock trees through DLLx1 lockup latches, so one scan_clk serves every chain.

.. list-table:: Chains (views_dev)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops
     - Lockup latches
   * - 0
     - 1312
     - two, from the fab tree to the register tree and from the register tree to the core tree
   * - 1 to 4, 6 to 10
     - 1312
     - none
   * - 5
     - 1313
     - none
   * - 11
     - 1312
     - one, from the core tree to the channel tree

The kit's scan flop has only an inverted output, so each flop inverts the data that it passes on. A
chain with an even number of flops delivers the pattern as it was shifted in, and a chain with an odd
number (chain 5 in views_dev) delivers it inverted. The lengths follow the stitching of each layout
and are listed in ``reports/scan_chains.txt`` of the build folder.

A shift runs as follows:

1. Stop the functional clocks and scan_clk. The root muxes have no glitch guard, so scan_mode_i may
   change only while both inputs of each mux are still.
2. Set scan_mode_i high, so that every root mux selects scan_clk and the SRAM chip enables are held
   low. Scan never writes or reads the page buffer.
3. Set scan_en_i high, so that every scan flop takes its scan input and every clock gate stays open.
4. Hold the four resets high, as the shift simulation of the final netlist does. A reset held low
   does not disturb a flop that shifts, but it resets its domain at the first scan_clk edge with
   scan_en_i low.
5. Apply one bit to each scan_in_i and pulse scan_clk for each bit. A bit appears at scan_out_o
   after as many pulses as its chain has flops, since scan_out_o follows the last flop of the chain.

To leave scan mode, stop scan_clk before scan_mode_i goes low, and start the functional clocks after.

scan_out_o is driven by an AND gate with scan_mode_i on each chain's end, so it is low whenever
scan_mode_i is low, whatever the chain holds. Capture with scan_mode_i high and scan_en_i low is not
a timing mode of the block.

In functional use the chip must tie scan_mode_i and scan_en_i low. scan_in_i then reaches no
register, and scan_clk may be left low.


What rests on typical-only SRAM views
=====================================

The kit gives the SRAMs typical timing only, and no power data. The same typical view serves SS, TT
and FF, with its derate widened to 0.90 and 1.10. Every timing figure on a path into or out of an
SRAM is therefore an estimate at every corner, and so are the SRAM share of the power and the IR
drop at the SRAMs. The port arcs of the models start or end at registers of the port logic, so they
rest on the cell views. The SRAMs enter them only as clock pins on the core tree, whose load the
typical view gives.
