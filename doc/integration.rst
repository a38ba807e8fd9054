=====================
wsq integration notes
=====================

wsq is handed to chip integration as one flat hard block in ASAP7. Its outline is 575.262 x 257.85
um, its signal pins are on the south and west edges, and its supply is taken from straps on M9. The
block has no hierarchy of its own below the top level, and every view describes the whole block.

The figures in these notes come from signoff_02, the whole sign-off run of commit ba3b8dd in the run
records. That run rebuilt the layout from an empty build folder, built the hand-off views from it and
read them back, gave SIGNOFF PASS and passed the project's own checks. Figures that rest on the
typical-only SRAM views are estimates, as set out in the last section.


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
has read nothing else, and fails on any error or on a constraint that names a missing object. A
model whose arcs are not slower at SS than at TT, and at TT than at FF, fails as well.

``make views-selftest`` runs the same check on a copy of the views in which ``wsq_tt.lib`` is cut
off after 200,000 bytes, and passes only if the check fails. It is not part of signoff_02, and it was
run in the same way on a copy of that run's views. The check reported 25 failures, all on the cut
file, among them::

    FAIL lib wsq_tt.lib: chan_data_o has no arc
    FAIL readback tt: the Liberty cell was not read
    FAIL readback tt: the model was not linked
    FAIL readback tt: no delay on the arc reg_clk reg_ack_o

The timer itself stopped reading the cut file with a syntax error at its line 5744.

In signoff_02 every read-back session of the delivered netlist, SPEF and SDC timed all the clocks of
its mode and found no negative slack:

.. list-table:: Read-back of the netlist with the delivered SPEF and SDC (signoff_02)
   :header-rows: 1
   :widths: 16 14 16 27 27

   * - Mode
     - Corner
     - Clocks
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - SS
     - 5
     - 31.75
     - 26.09
   * - func
     - FF
     - 5
     - 284.41
     - 7.07
   * - shift
     - SS
     - 1
     - 4098.12
     - 20.46
   * - shift
     - FF
     - 1
     - 4369.00
     - 8.07

These sessions read only the delivered files, so their slacks differ from the sign-off timing of the
same layout, which is given in the run records.


Instantiating the block
=======================

The chip reads ``wsq.lef`` after the kit's technology LEF and places ``wsq`` as a macro of class
BLOCK. Its pins are on the south and west edges, so the logic that talks to the block belongs beyond
those edges. Every routing layer is obstructed over the outline, so the chip routes no signal across
the block and reaches each pin from outside it. The chip grid connects to the VDD and VSS straps on
M9. For timing, the chip reads the Liberty of each corner in a session of that corner. The read-back
of the views in signoff_02 gave:

.. list-table:: Read-back of the views, arcs at the model's pins with no outside load (signoff_02)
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
     - 531.6, 425.2
     - 392.6, 317.9
     - 314.2, 255.8
   * - fill_valid_i setup and hold to fab_clk (ps)
     - -24.7, 256.0
     - -19.8, 198.6
     - -15.4, 167.3
   * - chan_clk to chan_valid_o[0], late and early (ps)
     - 518.8, 281.2
     - 379.9, 205.9
     - 300.5, 162.8
   * - stat_valid_i[0] setup and hold to chan_clk (ps)
     - 195.7, 52.1
     - 128.2, 44.5
     - 91.4, 44.2
   * - reg_clk to reg_ack_o, late and early (ps)
     - 507.3, 491.5
     - 364.1, 352.1
     - 280.7, 271.6

The arcs count from the clock pins of the block and include its clock insertion delay, which the
models also give as minimum and maximum clock tree paths. The models carry the block's own derates
(0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), so the chip must not derate the
``wsq`` cell again. The hold times at the inputs are large and positive because the insertion delay
exceeds the input paths. The fab tree is the latest of the port trees, so the setup time of
fill_valid_i is negative at every corner. The models describe the functional mode only. The scan
ports have no arcs in them, because scan_mode_i and scan_en_i are held at 0.

The resets are bounded inside the block by a maximum delay of 900.9 ps, not by a clock, because each
of them passes a reset synchronizer in every domain that it reaches. The models show this bound as a
setup check against the clock of each such domain, and the chip must time the resets as asynchronous
with the same bound. Up to revision 1.3 the register port inputs are bounded the same way, against
core_clk, because no reg_clk register takes them. Revision 1.4 takes them into reg_clk registers and
times them against reg_clk with the budget of `Port budgets`_, like the other ports.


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
block. In signoff_02 fab_clk reached the fill transfer registers 3.0 ps (SS), 3.9 ps (TT) and
5.1 ps (FF) ahead of core_clk on average, and 10.3 ps apart at the worst pair.

The clock trees of signoff_02 were measured by the clock check on the routed layout with extracted
parasitics, in the functional mode and without the derates. Insertion is the latest arrival at a sink
of the domain, and skew is the spread of the arrivals over all its sinks. The core_clk sinks include
the 26 SRAM clock pins.

.. list-table:: Clock insertion delay and skew in the functional mode (signoff_02)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Sinks
     - SS insertion, skew (ps)
     - TT insertion, skew (ps)
     - FF insertion, skew (ps)
   * - core_clk
     - 13978
     - 347.4, 50.2
     - 264.1, 37.3
     - 218.4, 32.7
   * - fab_clk
     - 1268
     - 338.6, 15.6
     - 255.7, 12.3
     - 209.6, 11.0
   * - chan_clk
     - 640
     - 175.5, 5.2
     - 133.4, 5.4
     - 110.3, 6.6
   * - reg_clk
     - 40
     - 208.2, 6.4
     - 158.5, 5.2
     - 130.1, 5.2

Every domain is within the specification's skew and insertion limits at each corner. In the shift
mode scan_clk reaches all 15,926 sinks through the root muxes, with an insertion delay of 488.6,
372.3 and 307.7 ps and a skew of 50.2, 37.3 and 32.7 ps at SS, TT and FF. These shift figures are
reported without a limit. The clock arrival at the register that each port budget counts from is
given under `Port budgets`_.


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
   * - reg_req_i, reg_write_i, reg_addr_i, reg_wdata_i (1.4)
     - reg_clk
     - 5000 ps, 0
     -
   * - reg_req_i, reg_write_i, reg_addr_i, reg_wdata_i (1.3 and earlier)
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
block's fab_clk pin.

The reference pins of signoff_02 were read from the ``-reference_pin`` options of the delivered
``wsq_func.sdc`` and ``wsq_shift.sdc``, in which every port delay of one clock names the same pin.
Their arrivals were read from ``reports/views_func_reference.txt`` and
``reports/views_shift_reference.txt`` of the build folder, which the session that writes each SDC
fills with the rising-edge arrival at the chosen pin at each corner. core_clk has no ports, so the
SDC names no register for it.

.. list-table:: Reference registers and their clock arrival, early and late (signoff_02)
   :header-rows: 1
   :widths: 12 43 15 15 15

   * - Clock
     - Reference register clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - fab_clk
     - ``u_fill_if.skid_data_q[80]$_DFF_P_/CLK``
     - 302.1, 350.8
     - 228.4, 264.5
     - 187.1, 216.3
   * - chan_clk
     - ``g_chan[0].u_chan_fifo.beat_q[0]$_DFFE_PP_/CLK``
     - 153.3, 180.9
     - 115.6, 136.2
     - 94.3, 111.1
   * - reg_clk
     - ``u_reg_if.reg_rdata_o[20]$_DFF_P_/CLK``
     - 184.4, 216.6
     - 138.5, 162.6
     - 113.0, 132.8
   * - scan_clk (shift)
     - ``g_engine[16].u_engine.wordline_q[9]$_SDFFE_PP0P_/CLK``
     - 428.5, 498.2
     - 327.7, 379.7
     - 270.6, 312.7

The arrivals include the block's derates, so they spread wider than the clock figures under
`Clocks`_. In the functional mode scan_clk reaches no register, so the scan port delays of
``wsq_func.sdc`` count from the scan_clk edge at the pin. The reference registers are chosen again
whenever the views are built, so a later layout may name others.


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

The south pins are on M5 and the west pins on M4. In the LEF of signoff_02 each pin is a 24 nm by
84 nm shape at the edge. The south pins lie between x = 13.6 and 558.8 um, and the west pins between
y = 3.9 and 85.4 um.


Power
=====

The block has one supply, VDD, and ground, VSS. Their pins are the M9 straps of the power mesh: 53
straps of 1.6 um for each net, 10.8 um apart, running from y = 2.151 to 255.699 um. The VDD straps are
centred at x = 10.26 + 10.8k um and the VSS straps at x = 4.86 + 10.8k um (k = 0 to 52). Signals use M1
to M7, and M8 and M9 carry only power. Below the M9 straps, M8 straps of 1.6 um run along x every
5.4 um for each net. They lie under the LEF's obstruction and are not pins.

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
chip's grid up to them adds to the block's, so the chip's share must stay outside the block's limit.

.. list-table:: Static IR drop of the block with ideal feed points (signoff_02, estimate)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Net
     - Drop
     - Share of 0.7 V
     - Worst point
   * - VDD
     - 14.6 mV
     - 2.08%
     - ``core_trunk_tap_4``, at (299.052, 41.31) um
   * - VSS
     - 12.1 mV
     - 1.74%
     - ``clkbuf_2_1_0_core_trunk_tap_5_out``, at (309.312, 45.9) um

Both rails are within the limit of 3%. The worst points lie in the logic strip near the middle of the
block, at BUFx24 buffers of the core clock trunk, not at the SRAMs.

Power at the sustained workload of the testbench was 180.9 mW in signoff_02, in the functional mode at
TT, with the activity counted from 12,931.1 to 32,752.7 ns of the workload run. The SRAMs account
for 166.4 mW of it, their Liberty power (81.4 mW) plus the specification's figures of 3.5 mW for
each 2048 x 39 SRAM and 0.5 mW for each 64 x 28 SRAM (85.0 mW), and the standard cells for 14.5 mW.
The activity comes from a simulation without cell delays, so glitch power is left out. The figure is
an estimate, and so is the IR drop, which is computed from the same power.


Scan
====

The block has twelve chains, from scan_in_i[n] to scan_out_o[n] (n = 0 to 11). All scan ports are on
the west edge. Every flop is on a chain except the stages of the reset and data synchronizers. The
chains pass between clock trees through lockup latches, so one scan_clk serves every chain. In
signoff_02 the two latches of chain 0 are DLLx1 and the one of chain 11 is DLLx2, which the clock-tree
stage sized up.

.. list-table:: Chains (signoff_02)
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

In signoff_02 the shift simulation of the final netlist delivered the pattern at every scan_out_o
after as many pulses as its chain has flops.

The kit's scan flop has only an inverted output, so each flop inverts the data that it passes on. A
chain with an even number of flops delivers the pattern as it was shifted in, and a chain with an odd
number (chain 5 in signoff_02) delivers it inverted. The lengths follow the stitching of each layout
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

The kit gives the SRAMs typical timing and power only. The same typical view serves SS, TT and FF,
with its derate widened to 0.90 and 1.10. Every timing figure on a path into or out of an SRAM is
therefore an estimate at every corner. The SRAM power adds the specification's figures to the
view's own, so the power and the IR drop are estimates as well. The port arcs of the models start or
end at registers of the port logic, so they rest on the cell views. The SRAMs enter them only as
clock pins on the core tree, whose load the typical view gives.


Revision 1.1
============

Revision 1.1 adds the channel hold, with which firmware pauses the grants to one channel while the
other three go on, and changes the identifier. The change is made on the routed layout of release
1.0.1, so the block keeps its frame, and the chip instantiates it as described under `Instantiating
the block`_.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Revision 1.1 against release 1.0.1
   * - ports
     - none added, removed or widened
   * - pin order, pin shapes, layers and positions
     - unchanged
   * - outline
     - unchanged, 575.262 x 257.85 um
   * - M8 and M9 straps, their vias, and the VDD and VSS pins
     - unchanged
   * - clocks, resets and port budgets
     - unchanged
   * - register map
     - CHAN_HOLD added at 0x0034, ID 0x5753_0101 instead of 0x5753_0100
   * - scan
     - twelve chains as before, with the new flops added to them, so the chain lengths change
   * - timing
     - that of the revised layout: setup +30.2 ps at SS and hold +3.4 ps at FF in the release run
       of release 1.1 (signoff_05), with the paths through the new cells in run record eco_01

Firmware tells the two revisions apart by ID. In release 1.0.1 address 0x0034 is unmapped, so CHAN_HOLD
reads as 0 there and a write has no effect. The register and the hold rules are given in the
interface document under Channel hold. rst_chan_n stays one port for all four channels, so the chip
cannot reset the interface of one held channel alone. A channel reset during a hold resets every
channel, and the held channel's passes wait until its HOLD bit is cleared.

``make views`` builds the views of revision 1.1 into ``build/eco/views``, beside those of release
1.0.1 in ``views/`` of the release's build folder (``build/flow/wsq/views``). They are the files of
`Views`_, with the same names (``wsq.gds``, ``wsq.lef``, ``wsq_ss.lib``, ``wsq_tt.lib``,
``wsq_ff.lib``, ``wsq.v``, ``wsq_ss.spef``, ``wsq_tt.spef``, ``wsq_ff.spef``, ``wsq_func.sdc``,
``wsq_shift.sdc`` and ``wsq_pin_order.txt``), and go through the same read-back check. The SDC files
name their reference registers afresh for the revised layout, as under `Port budgets`_. The Liberty
models and the SPEF files carry the timing of the revised layout.

Because a chain with an odd number of flops inverts the pattern, the tester must take the chain
lengths of revision 1.1 from the chain report of its own build, not from the figures under `Scan`_.

Revision 1.1 is release 1.1 (commit 525f7bf). Its timing, clock and chain figures are those of its
release run (signoff_05) and of run record eco_01. The figures in the other sections of these notes
are those of release 1.0.1 (signoff_02), which the release run of 1.1 rebuilt and signed off again
with the same figures.


Revision 1.2
============

Revision 1.2 stops the clock of every SRAM in the cycles in which the SRAM is not enabled, which
lowers the power at the workload from 180.9 mW to 111.6 mW (TT, estimates on the typical-only SRAM
views). It is laid out afresh from its RTL on the frame of revision 1.1, and it changes no port,
register or timing at the boundary, so the chip takes it in place of revision 1.1 with the same
instantiation, firmware and constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Revision 1.2 against revision 1.1
   * - ports, pin order, pin shapes, layers and positions, outline
     - unchanged, and held to the final database of 1.1 by the sign-off command's frozen check
   * - M8 and M9 straps and the VDD and VSS pins
     - drawn by the same power-grid stage as before
   * - clocks, resets and port budgets
     - unchanged
   * - register map and ID
     - unchanged, ID 0x5753_0101
   * - scan
     - twelve chains as before, stitched afresh, so the chain lengths and orders are those of the
       chain report of the revision's own build
   * - timing
     - that of the new layout: setup +27.5 ps at SS and hold +3.8 ps at FF in sign-off (lp_01 and
       the release run of 1.2, signoff_06)
   * - power at the workload
     - 111.6 mW, against 180.9 mW for 1.1 (signoff_06, estimates)

Firmware cannot tell 1.2 from 1.1 by ID, and needs not to, because both behave alike at the ports.
In shift mode scan_en_i opens every SRAM clock gate, so the SRAM clocks run on scan_clk with their
chip enables held low, as before.

``make views`` builds the views of revision 1.2 into ``build/lp/views``, with the same file names as
those of `Views`_ and the same read-back check. The Liberty models and SPEF files carry the timing of
the new layout, and the SDC files name their reference registers for it.

Revision 1.2 is release 1.2 (commit 8590041). Its timing, clock, chain and power figures are those of
its release run (signoff_06) and of run record lp_01, which judged the same layout.


Revision 1.3
============

Revision 1.3 is revision 1.2 with 112 groups of spare cells spread over the logic strip, for later
changes in the via and metal layers only, and with the revision byte of ID driven by tie cells. It
is laid out afresh from its RTL on the frame of revision 1.2. It changes no port, register or timing
at the boundary, and ID still reads 0x5753_0101, so the chip takes it in place of revision 1.2 with
the same instantiation, firmware and constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Revision 1.3 against revision 1.2
   * - ports, pin order, pin shapes, layers and positions, outline
     - unchanged
   * - clocks, resets and port budgets
     - unchanged
   * - register map and ID
     - unchanged, ID 0x5753_0101
   * - scan
     - twelve chains, stitched afresh with the 224 spare flops among their members, so the chain
       lengths and orders are those of the chain report of the revision's own build
   * - cells
     - 1,680 spare-group cells (112 groups of 13 spare cells and two ties, 205.8 um2) and 16 tie cells
       for the revision byte added
   * - timing and power
     - those of the new layout and its sign-off, against the targets of 1.2

Revision 1.3 is release 1.3 (commit 8c8b6be). Its timing, clock, chain and power figures are those
of its release run (signoff_07) and of run record spare_01, which judged the same layout.

``make views`` builds the views of revision 1.3 in ``build/spare/views``, with the same file names
as those of `Views`_ and the same read-back check.

A metal-only change on revision 1.3 alters the via and metal layers only. It may:

- move spare cell pins off their ties and connect them to the logic,
- take spare flops into use, which are already on the core clock tree and in the scan chains,
- flip a bit of the revision byte by moving its net to the other cell of its tie pair.

No cell is moved, added or removed. The ports, the outline and the power grid stay as they are, but
such a change comes with new hand-off views, because the netlist, the timing models, the parasitics
and the GDS change with it. A spare flop taken into use stays in its chain, so the chain lengths
stay as well.


Revision 1.4
============

Revision 1.4 is revision 1.3 with the admission bit of the fill port, the fill reset and the register
inputs repaired, as the specification lists under Port repairs. It is laid out afresh from its RTL on
the frame of revision 1.3, with the spare cells of 1.3 in the same grid. Ports, pins and outline are
those of 1.3, but the chip must take the changes below into its constraints, its bridge and its
firmware.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Revision 1.4 against revision 1.3
   * - ports, pin order, pin shapes, layers and positions, outline
     - unchanged, and held to the final database of 1.3 by the sign-off command's frozen check
   * - register port inputs
     - timed against reg_clk with 5000 ps and 0 (see `Port budgets`_), in place of the bound of
       900.9 ps to the core registers
   * - fill port
     - fill_admit_o never shows a die admissible for slots that the rule does not grant, and a first
       beat taken while its bit is high goes on; after rst_fab_n every page of which the port took all
       128 beats is kept, and the bridge presents again only the pages it had not finished
   * - register map and ID
     - unchanged map, ID 0x5753_0102
   * - scan
     - twelve chains, stitched afresh with the spare flops among their members
   * - timing and power
     - those of the new layout and its sign-off, against the targets of 1.3

Firmware tells revision 1.4 from 1.3 by ID. ``make views`` builds the views of revision 1.4 in
``build/fix/views``, with the same file names as those of `Views`_ and the same read-back check. Their
Liberty models carry the register port inputs with setup and hold arcs against reg_clk.
