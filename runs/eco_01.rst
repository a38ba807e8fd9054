eco_01: revision 1.1, the channel hold, on the routed database of release 1.0.1
===============================================================================

Revision 1.1 adds CHAN_HOLD (0x0034) and the identifier 0x5753_0101 (Interface, Channel hold). It is
made as a functional ECO on the routed database of release 1.0.1. The released RTL, constraints,
layout scripts and synthesis script are unchanged. ``eco/rtl.patch`` and ``eco/tb.patch`` patch
copies of them under ``build/eco/src``. The stages are ``make eco-synth``, ``eco-diff``,
``eco-diff-proof``, ``eco-layout``, ``eco-repair``, ``eco-final`` and ``eco-gds``, all in
``eco/eco.mk``, and each stage is redone when the content of its inputs changes.

All figures on this page come from the build of commit 7c40c86 in one build folder, at 8 flow
threads. That build first rebuilt release 1.0.1 with ``make gds``, and then built the revision.
Figures on SRAM paths rest on the typical-only fakeram views and are estimates.

The release still rebuilds
--------------------------

``make gds`` rebuilt the release's routed DEF byte for byte from the locked files, from an empty
build folder:

====================  ==========================================================
file                  MD5
====================  ==========================================================
final/wsq.def         9d3ff937b6c55b9e5cedbc98a103ad6c (the same as router_commands)
====================  ==========================================================

The netlist difference
----------------------

The patched RTL was synthesized with the release's synthesis script, which is locked. It gave
52,064 cells, of which 15,905 are registers; the release had 15,897 registers.

Synthesis maps the whole block again, so only about half of the cells keep their names.
``scripts/eco_diff.py`` therefore compares the released netlist, which is the final netlist of the
routed database, with the revision's netlist by function:

- Anchors are the ports and the outputs of registers, clock gates, latches and macros, matched by
  name.
- Both netlists are simulated on 16,384 patterns, and a SAT solver proves every match that the
  difference uses.
- Where a new net equals a released gate's net while the new registers hold 0, the new net takes
  over that gate's loads. This is done in rounds, the cheapest substitution first.
- Every other changed cone is copied from the revision's netlist.

The patched start netlist, that is the released netlist with the difference made, was then proved
equal to the revision's synthesized netlist. The proof is register by register, with scan enable
held low (``make eco-diff-proof``: EQUIVALENT). The revision's netlist in turn is equal to the
patched RTL (``make eco-equiv``: EQUIVALENT).

====================================  ======
figure                                value
====================================  ======
cells added                           455
  of them new registers               8 (u_reg_if.hold_q[3:0], u_pass_select.hold_q[3:0])
cells removed from the logic          196
pins of released cells rewired        57
new nets                              455
released nets that gain or lose pins  774
substitutions                         11 (in 7 rounds)
sinks rebuilt from their cones        24 (2 of them found by the solver, not by the patterns)
====================================  ======

Cells added by kind: OA332 52, AO21 54, INV 52, AND4 41, OA21 35, AO332 32, AND3 30, OR4 27,
AND2 23, OR5 18, OA222 15, OR2 14, OR3 11, DFFHQN 8, AND5 8, NOR2 7, OA331 7, AO222 6, and 35
more cells of eight other kinds. Most of them rebuild the read multiplexer bits of CHAN_HOLD and
the identifier. The channel enable of pass select takes four gates, one for each channel.

Bounds for the sign-off goals, derived from these figures before the first sign-off run of the
revision, are in ``signoff/wsq_eco.toml``:

- cells_added: at most 455 + 455 / 4 = 569, that is the cells of the difference plus one repair
  buffer for every four of them.
- cells_moved: 0.
- nets_rerouted: at most 1.3 x (455 + 774) = 1,598, that is the nets of the difference plus 30%
  for the router's detours around them.

The layout stage
----------------

``eco/layout.tcl`` runs in the router on the released routed database
(``build/flow/wsq/final/wsq.odb``). Its notes (``build/eco/flow/reports/eco_layout.txt``):

- 455 cells added, 57 pins rewired, 0 of them found on a swapped pin.
- The 196 cells that the difference removes, and 4 buffers left without loads, stay placed as
  unused gates, because the frozen placement keeps every start cell. They are listed in
  ``reports/unused_cells.txt``.
- 72 new loads moved to the nearest net of their driver's repeater tree.
- Repair of the new and changed nets on placement estimates: 104 buffers and resized new cells.
  Every start cell and every untouched net was held (do-not-touch) during the repair.
- New registers, each with its clock leaf and its place in the chain:

  - ``u_pass_select.hold_q[3:0]`` take the local core_clk leaf of ``u_desc.issue_valid_q[1]``,
    3.4 um away, and join chain 6 after that register.
  - ``u_reg_if.hold_q[3:0]`` take the leaf of the configuration clock gate that drives
    ``u_reg_if.wordlines_q[10]``, 8.5 um away, and join chain 6 after that register.
  - Both groups are on core_clk segments, so no lockup latch is needed.
  - Each hop from a new register into a released scan input got a hold buffer:
    ``eco_scan_hold_0`` and ``eco_scan_hold_1``.

- Filler and decap cells: 163,219 lifted, 162,486 put back under their own names, and 733 removed
  under new cells (listed in ``reports/removed_fill.txt``). The gaps beside new cells took
  ``ECO_FILL_*`` fillers.
- Start cells moved: 0.
- Nets routed: 1,061, that is 455 new and the changed ones (``reports/rerouted_nets.txt``).
  Incremental global routing was followed by detailed routing of those nets, with 0 violations
  left.

``eco/repair.tcl`` read the routed revision on extracted wires at SS and FF in both modes:

- worst setup +22.6 ps;
- worst hold +5.6 ps, the release's own shift hold at FF;
- it repaired nothing, because every round that it tried was undone for no gain.

The release's gate (``make eco-gate``) reported:

- 0 unrouted nets;
- 0 router markers;
- 0 wiring faults;
- setup at SS: func +22.6 ps, shift +4,097.8 ps;
- hold: func at FF +8.1 ps, shift at FF +5.6 ps.

.. image:: wsq_eco_new_cells.png

The new cells alone (``make eco-picture``), shown over the box of all of them, (22, 8) to (340, 59) um. The cluster on the left is the
register unit at the west end of the logic strip. The one on the right is pass select. The
DRAINED and admission logic lies between them.

Slow-corner paths before and after
----------------------------------

``make eco-paths``, at SS in func mode on extracted wires:

=============================  ===========  ===========  =========================================
end                            release      revision     worst start in the revision
=============================  ===========  ===========  =========================================
into grant_q                   +227.9 ps    +176.0 ps    u_rst_chan_core.u_sync
into grant_valid_q             +207.3 ps    +155.8 ps    u_rst_chan_core.u_sync
into credit_q                  +73.9 ps     +22.6 ps     u_rst_chan_core.u_sync
into rdata_q                   +135.5 ps    +23.1 ps     u_reg_if.addr_q[4]
into admit_q                   +210.2 ps    +124.1 ps    u_reg_if.reserve_q[0]
HOLD copy into grant_q         none         +245.7 ps    u_pass_select.hold_q[1]
HOLD copy into rdata_q         none         +335.6 ps    u_pass_select.hold_q[0]
HOLD register into HOLD copy   none         +584.8 ps    u_reg_if.hold_q[3]
HOLD register into admit_q     none         +403.7 ps    u_reg_if.hold_q[2]
=============================  ===========  ===========  =========================================

The grant and credit paths lost about 51 ps. The new AND gate of each channel enable lies on the
path from the channel reset synchronizer through credit reload and the channel enable. The register
read data lost 112 ps, because the rebuilt multiplexer bits are deeper than the released ones. Both
still meet timing. The HOLD copy feeds the grant register from a local leaf with 245.7 ps to spare
(H4).

Clock trees with the new registers (``make eco-check-clocks``), core_clk in func:

======  ==========  ===========  ============================
corner  skew        insertion    release 1.0.1
======  ==========  ===========  ============================
SS      50.4 ps     347.9 ps     50.2 ps, 347.4 ps
TT      37.0 ps     264.3 ps     37.3 ps, 264.1 ps
FF      32.5 ps     218.6 ps     32.7 ps, 218.4 ps
======  ==========  ===========  ============================

Own checks on the revised layout
--------------------------------

``make eco-own-checks`` on the layout of 7c40c86:

- hold buffers 3.93% of standard-cell area (limit 5%);
- SLVT 1.00% of standard cells;
- clocks: pass in every domain, corner and mode;
- four-state reset simulation of the patched RTL, the revision's synthesized netlist and its final
  netlist: pass;
- 12 chains, 1,312 to 1,320 flops, 0.61% apart, every scan flop on a chain;
- scan shift simulation of all 12 chains with the new registers in chain 6: pass. The cut-hop case
  fails chain 5 as expected;
- floorplan check: pass.

The final netlist is equal to the revision's synthesized netlist, register by register with scan
held low (``make eco-equiv-final``: EQUIVALENT). Grant to channel FIFO write on the patched RTL is
6 cycles (``make eco-unit-control``). The sign-off results of the revision are in signoff_04.
