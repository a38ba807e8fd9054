============
Revision 1.4
============

Revision 1.4 is release 1.3 with three repairs at the ports (Specification, Port repairs): the
admission bit of the fill port, the fill reset, and the register inputs, which are now taken on
reg_clk and timed against it with their 5.0 ns budget. It reads ID 0x5753_0102 and keeps the ports,
pins, pin order, outline, register map and spare cells of 1.3. It is laid out afresh from its RTL
with the flow of 1.3 and a route ECO that buffers data ports left bare by a timing repair. The chip
takes over the changes listed in the integration notes under Revision 1.4.

Revision 1.4 is signed off but not released. Its sign-off run on the build of commit cd80e69 (run
record fix_01) gave SIGNOFF PASS wsq_fix with the locked limits of wsq_spare, and every own check
passed on the same layout. No release run has built it beside the four releases.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision 1.4
     - Release 1.3
     - Source of 1.4
   * - setup, SS
     - +57.9 ps
     - +18.5 ps
     - fix_01, slack
   * - hold
     - +2.1 ps (shift, FF)
     - +2.2 ps
     - fix_01, slack
   * - power at the workload, TT
     - 110.9 mW
     - 112.4 mW
     - fix_01, power (estimate)
   * - static IR drop, VDD / VSS
     - 1.41% / 2.02%
     - 1.44% / 1.37%
     - fix_01, ir (estimate)
   * - hold buffers without spare cells
     - 3.61%
     - 4.07%
     - fix_01, own check
   * - SLVT without spare cells
     - 0.87%
     - 1.44%
     - fix_01, own check
   * - core_clk skew / insertion at SS
     - 53.9 / 356.3 ps
     - 52.7 / 367.6 ps
     - fix_01, clock check
   * - grant to channel FIFO
     - 6 core cycles
     - 6 core cycles
     - check-latency, fix_01
   * - reload, peak / spaced fills
     - 2.775 / 2.819 cycles
     - 2.775 / 2.81 cycles
     - fix_01, goals
   * - coverage, lines / branches
     - 98.4% / 97.8%
     - 98.3% / 97.7%
     - fix_01, coverage
   * - mutants, general / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - fix_01, mutants

Open for revision 1.4: no release run; hold closes by 2.1 ps; at TT and FF most SRAM clock leads are
below their aim; the bench at 12 and 23 engines ran outside CI; and the open items of 1.3 below.


===========
Release 1.3
===========

Release 1.3 of wsq is commit 8c8b6be. It is revision 1.3 of the block: revision 1.2 with 112
groups of spare cells over the logic strip, for later changes in the via and metal layers only, and
with the revision byte of the identifier driven by eight tie pairs (Specification, Spare cells). It
keeps the function, register map, identifier (0x5753_0101), ports, pins, pin order, outline,
constraints and testbench of revision 1.2, so the chip takes it in place of 1.2 (Integration notes,
Revision 1.3). It is laid out afresh from its RTL. Releases 1.0.1, 1.1 and 1.2 stay buildable and
unchanged.

A clean clone of 8c8b6be, with the locked limits beside it, was given to ``make release``. In one run
of 272 minutes (run record signoff_07) it:

* emptied the build folder and rebuilt releases 1.0.1, 1.1 and 1.2, whose final DEFs are the
  released files byte for byte (MD5 9d3ff937b6c55b9e5cedbc98a103ad6c,
  f3b6c26ddb3f50ae15b47ab2972bbd29 and 645e6adbe1ae05aefa003d57f78e7c5f), as ``make
  check-released-defs`` confirmed at the end of the run;
* built revision 1.3 from its RTL to the GDS, and the views of all four with their read-back checks;
* signed off each configuration with the release bars, SIGNOFF PASS for wsq, wsq_eco, wsq_lp and
  wsq_spare, and ran every own check of each on its layout, the spare checks of 1.3 among them;
* compared every file and make setting that builds the three earlier releases with their content at
  8590041 (``make check-released-sources``).

Run record spare_01 signed off the same layout with ``--record`` at commit 5337a49. The commits from
5337a49 to 8c8b6be add run records, documents and a hold-buffer check that also counts the four hold
cells of the routed repair; they change no file that a layout or a sign-off reads, and the final DEF
of 1.3 is the file of spare_01 byte for byte (MD5 ab950861e10a4c588c47acf4520e37ea). Commits after
8c8b6be add the records of the release run and documents only.

.. figure:: ../runs/wsq_spare_routed.png
   :alt: routed layout of release 1.3

   Routed layout of release 1.3 on M3 to M5, the 112 spare groups in red.

What revision 1.3 changes
=========================

* ``spare/rtl``: ``wsq_spare_group`` holds 13 spare cells (NAND2xp5 and NOR2xp33 x2, AOI22xp5,
  OAI22xp5, XOR2xp5, INVx2 x2, BUFx4, DFFHQNx1 x2, ICGx1) and the two tie cells that hold their
  inputs, each instance dont_touch. The top holds 112 groups, their flops on the core root clock.
  ``wsq_rev_ties`` drives the revision byte of ID from one TIEHIx1 and one TIELOx1 a bit, and
  ``wsq_reg_if`` reads the byte from it.
* ``tb/cells`` gains models of the nine new kit cells, beside the testbench's other models.
* ``spare/flow``: the floorplan marks every spare and tie-pair cell dont_touch; the scan stage
  places the groups fixed on a 28 x 4 grid after the swap; the stitch and the clock-tree stage lift
  the mark on the spare flops only for their own edits; a repair of the routed database puts one
  hold cell ahead of each reset synchroniser whose removal is below 20 ps; the final stage reads the
  repaired database.
* ``scripts/check_spares.py`` checks the spare cells on the synthesized netlist, on the routed
  layout (with the reach of 26.4 um) and across the databases of every stage.
* ``signoff/wsq_spare.toml`` holds ports, pins, pin order and outline to the final database of 1.2.
* CI no longer lays out 1.0.1, 1.1 and 1.2, and fails instead when a file or make setting that
  builds them differs from 8590041 (``make check-released-sources``).

Figures of release 1.3
======================

Every figure comes from the release run (signoff_07), configuration wsq_spare, or from the project's
own checks on the layout of 1.3 in the same ``make release``, unless the source names another run.
Run record spare_01 has the same layout file. The column for release 1.2 gives its figure from the
same run (configuration wsq_lp), equal to that of signoff_06. Figures on SRAM paths, SRAM power and
IR drop rest on the typical-only SRAM views and are estimates. The wait bounds and the throughput
targets apply with every HOLD bit clear. Shares marked "without spares" leave the 1,696 spare and
tie-pair cells out of the cells, as the specification asks.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 20 20

   * - Target
     - Limit
     - Release 1.3
     - Release 1.2
     - Source
   * - Power at the workload
     - at most 130 mW
     - 112.4 mW at TT, estimate
     - 111.6 mW
     - signoff_07 power and goals
   * - Core clock
     - 1.11 GHz (0.9009 ns)
     - met at SS with 5% OCV, setup WNS +18.5 ps
     - +27.5 ps
     - signoff_07 slack
   * - Setup, SS 0.63 V 100 C, both modes
     - no negative slack
     - none in func or shift
     - none
     - signoff_07 slack (45 items)
   * - Hold, SS, TT and FF, both modes
     - no negative slack
     - worst +2.2 ps (FF), removal +9.0 ps (shift, FF)
     - +3.8 ps
     - signoff_07 slack
   * - Hold buffers
     - at most 5% of standard-cell area
     - 4.07% without spares (5,783 cells, 446.6 um2), 3.99% with them
     - 3.99%
     - ``make spare-check-hold-buffers``, signoff_07
   * - Skew per functional domain, SRAM pins and spare flops included
     - at most 60 ps
     - core_clk 52.7 / 40.0 / 37.1 ps at SS / TT / FF, others at most 15.1 ps
     - 50.0 / 35.6 / 31.6 ps
     - ``make spare-check-clocks``, signoff_07
   * - Insertion delay per functional domain
     - at most 380 ps
     - core_clk 367.6 / 279.8 / 234.7 ps, others at most 345.5 ps
     - 357.6 / 273.7 / 227.8 ps
     - ``make spare-check-clocks``, signoff_07
   * - SRAM clock gates
     - one strong gate per SRAM (design review G1)
     - 21 ICGx8DC and 5 ICGx6p67DC; leads 0.9 to 37.8 ps at SS, 13 of 26 below the 20 to 40 ps aim
     - 16 and 10; 2 of 26 outside
     - spare_01
   * - SLVT share
     - at most 35% of cells
     - 1.44% without spares, 1.40% with them
     - 0.59%
     - ``make spare-check-vt``, signoff_07
   * - Static IR drop per rail
     - at most 3%
     - VDD 1.44% (10.0 mV), VSS 1.37% (9.6 mV), estimate
     - VDD 2.34%, VSS 1.52%
     - signoff_07 ir
   * - Scan chains
     - 12, lengths within 5%
     - 12 chains of 1,329 to 1,334 flops (0.38%) with the 224 spare flops, 3 lockup latches, every
       chain shifts
     - 1,312 to 1,313
     - ``make spare-check-chains``, ``make spare-scan-sim``, signoff_07
   * - Four-state reset
     - no control output unknown; every SRAM clock low
     - passes on RTL, synthesized and final netlists, 26 SRAM clock pins watched
     - passes
     - ``make spare-check-reset-xsim``, signoff_07
   * - Spare cells
     - 112 groups, every input on its group's tie, reach 26.4 um
     - 1,680 group cells and 16 tie-pair cells kept from synthesis to the final views, 24.3 um at
       most from any site of the strip
     - none
     - ``make spare-check-netlist spare-check-layout spare-check-stages``, signoff_07
   * - Grant to channel FIFO
     - at most 7 core cycles
     - 6 cycles, on the units of 1.1, which 1.2 and 1.3 keep
     - 6 cycles
     - tests/unit/tb_reload_latency.sv (``make eco-unit-control``)
   * - Reload throughput, peak-rate fills
     - one word per 3 core cycles
     - 2.775 core cycles per word
     - 2.775
     - bench run workload, signoff_07 goals
   * - Reload throughput, fills one every four fab cycles
     - one word per 3 core cycles
     - 2.81 core cycles per word
     - 2.81
     - bench run workload, signoff_07 goals
   * - Die area
     - at most 148,400 um2
     - 148,331 um2, outline, ports, pins and pin order frozen to 1.2
     - same
     - signoff_07 goals, frozen, ``make spare-check-floorplan``
   * - Routing
     - M1 to M7 signals, M8/M9 power
     - no open, short or router violation, no global-route overflow
     - same
     - signoff_07 routing, spare_01
   * - DRC and LVS
     - no error beyond a stock block's
     - DRC PASS, LVS PASS
     - same
     - signoff_07
   * - Equivalence
     - final netlist equal to the RTL
     - proved against the RTL of 1.3
     - proved against the RTL of 1.2
     - signoff_07 equiv and rtl, ``make spare-equiv spare-equiv-final``, CI
   * - Mutants and coverage
     - bars of the sign-off command
     - 26 of 30, 19 of 20; 98.3% lines, 97.7% branches
     - same
     - signoff_07

Open items of release 1.3
=========================

``signoff/pending`` is empty. These points hold no check back:

* Setup closes by +18.5 ps and hold by +2.2 ps, against +27.5 and +3.8 ps in 1.2, both on SRAM
  paths of the typical-only views.
* 13 of 26 SRAM clock leads at SS are below the 20 to 40 ps aim (2 of 26 in 1.2), 0.9 ps at the
  least (bank 2, lane 5). The aim is no limit, and the clock and slack checks pass (spare_01, signoff_07).
* The plan of the change gave 14 cells a group while its own table lists 15 (13 spare cells and two
  ties, 1.837 um2); the group is built to the table.
* The flow reads the removal of the reset synchronisers about 10 ps better than sign-off, so the
  routed repair keeps 20 ps; the placement estimate read 25 ps better still, so no earlier stage
  could pad it.
* The bench of 1.3 at 12 and 23 engines is outside CI and was run once (spare_01).
* The open items of 1.2, 1.1 and 1.0.1 remain as listed below.

===========
Release 1.2
===========

Release 1.2 of wsq is commit 8590041. It is revision 1.2 of the block: revision 1.1 with a clock
gate at each of the 26 SRAMs, which clocks an SRAM only in the cycles in which its chip enable is
high (Specification, Gated SRAM clocks). It keeps the function, register map, identifier
(0x5753_0101), ports, pins, pin order, outline, constraints and testbench of revision 1.1, so the
chip takes it in place of 1.1 (Integration notes, Revision 1.2). It is laid out afresh from its RTL.
Releases 1.0.1 and 1.1 stay buildable and unchanged.

A clean clone of 8590041, with the locked limits beside it, was given to ``make release``. In one run
of 235 minutes (run record signoff_06) it:

* emptied the build folder and rebuilt release 1.0.1 and revision 1.1, whose final DEFs are the
  released files byte for byte (MD5 9d3ff937b6c55b9e5cedbc98a103ad6c and
  f3b6c26ddb3f50ae15b47ab2972bbd29), as ``make check-released-defs`` confirmed at the end of the run;
* built revision 1.2 from its RTL to the GDS, and the views of all three with their read-back checks;
* signed off each configuration with the release bars, SIGNOFF PASS for wsq, wsq_eco and wsq_lp, and
  ran every own check of each on its layout.

Commits after 8590041 add run records, documents, the routed picture of revision 1.2 and a shorter
CI (the bench of 1.2 at 12 and 23 engines left it); they change no file that a layout or a sign-off
reads.

.. figure:: ../runs/wsq_lp_routed.png
   :alt: routed layout of release 1.2

   Routed layout of release 1.2.

What revision 1.2 changes
=========================

* ``lp/rtl``: ``wsq_sram_clk_gate`` holds one ICGx8DC cell. ``wsq_sram_2048x39`` and
  ``wsq_sram_64x28`` each contain one, enabled by their chip-enable input (``enable_q`` of the bank,
  or the descriptor table's chip-enable term) and opened by scan_en_i. The page bank, the
  descriptor table and the top pass scan_en_i down. The chip enable still reaches the macro pin.
* ``lp/flow/cts.tcl`` puts each SRAM's gate where the release puts its tap buffer, and
  ``lp/flow/sram_taps.tcl`` moves its clock input to the tree net that gives the lead aim, with the
  gate's delay counted, and sizes it among ICGx4, ICGx5, ICGx6p67DC and ICGx8DC. The layout has
  16 ICGx8DC and 10 ICGx6p67DC.
* ``lp/flow/scan_stitch.tcl`` never ends the last chain on a flop that launches a crossing.
* ``lp/tb/wsq_lp_reset_xsim_tb.sv`` watches every SRAM clock pin in the four-state reset simulation,
  and ``make lp-duty`` measures the SRAM duties of the workload.
* ``signoff/wsq_lp.toml`` holds ports, pins, pin order and outline to the final database of 1.1, and
  its locked limits add the power goal of 130 mW.

Figures of release 1.2
======================

Every figure comes from the release run (signoff_06), configuration wsq_lp, or from the project's
own checks on the layout of 1.2 in the same ``make release``, unless the source names another run.
Run record lp_01 has the same layout file. The column for release 1.1 gives its figure from the same
run (configuration wsq_eco), equal to that of signoff_05. Figures on SRAM paths, SRAM power and IR
drop rest on the typical-only SRAM views and are estimates. The wait bounds and the throughput
targets apply with every HOLD bit clear.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 20 20

   * - Target
     - Limit
     - Release 1.2
     - Release 1.1
     - Source
   * - Power at the workload
     - at most 130 mW
     - 111.6 mW at TT, estimate
     - 180.9 mW
     - signoff_06 power and goals
   * - Core clock
     - 1.11 GHz (0.9009 ns)
     - met at SS with 5% OCV, setup WNS +27.5 ps
     - +30.2 ps
     - signoff_06 slack
   * - Setup, SS 0.63 V 100 C, both modes
     - no negative slack
     - none in func or shift
     - none
     - signoff_06 slack (45 items)
   * - Hold, SS, TT and FF, both modes
     - no negative slack
     - worst +3.8 ps (FF)
     - +3.4 ps
     - signoff_06 slack
   * - Hold buffers
     - at most 5% of standard-cell area
     - 3.99% (5,696 cells, 437.0 um2)
     - 3.93%
     - ``make lp-check-hold-buffers``, signoff_06
   * - Skew per functional domain, SRAM pins included
     - at most 60 ps
     - core_clk 50.0 / 35.6 / 31.6 ps at SS / TT / FF, others at most 15.2 ps
     - 50.4 / 37.0 / 32.5 ps
     - ``make lp-check-clocks``, signoff_06
   * - Insertion delay per functional domain
     - at most 380 ps
     - core_clk 357.6 / 273.7 / 227.8 ps, others at most 344.1 ps
     - 347.9 / 264.3 / 218.6 ps
     - ``make lp-check-clocks``, signoff_06
   * - SRAM clock gates
     - one strong gate per SRAM (design review G1)
     - 16 ICGx8DC and 10 ICGx6p67DC; leads 22.1 to 45.0 ps at SS, 2 of 26 outside the 20 to 40 ps aim
     - taps, 9 of 26 outside
     - lp_01
   * - SLVT share
     - at most 35% of cells
     - 0.59%
     - 1.00%
     - ``make lp-check-vt``, signoff_06
   * - Static IR drop per rail
     - at most 3%
     - VDD 2.34% (16.4 mV), VSS 1.52% (10.6 mV), estimate
     - VDD 2.06%, VSS 1.75%
     - signoff_06 ir
   * - Scan chains
     - 12, lengths within 5%
     - 12 chains of 1,312 to 1,313 flops (0.08%), 3 lockup latches, every chain shifts
     - 1,312 to 1,320
     - ``make lp-check-chains``, ``make lp-scan-sim``, signoff_06
   * - Four-state reset
     - no control output unknown; every SRAM clock low
     - passes on RTL, synthesized and final netlists, 26 SRAM clock pins watched
     - passes (control outputs)
     - ``make lp-check-reset-xsim``, signoff_06
   * - Grant to channel FIFO
     - at most 7 core cycles
     - 6 cycles, on the units of 1.1, which 1.2 does not change
     - 6 cycles
     - tests/unit/tb_reload_latency.sv (``make eco-unit-control``)
   * - Reload throughput, peak-rate fills
     - one word per 3 core cycles
     - 2.775 core cycles per word
     - 2.775
     - bench run workload, signoff_06 goals
   * - Reload throughput, fills one every four fab cycles
     - one word per 3 core cycles
     - 2.81 core cycles per word
     - 2.81
     - bench run workload, signoff_06 goals
   * - Die area
     - at most 148,400 um2
     - 148,331 um2 (575.262 x 257.85 um), outline, ports, pins and pin order frozen to 1.1
     - same
     - signoff_06 goals, frozen, ``make lp-check-floorplan``
   * - Routing
     - M1 to M7 signals, M8/M9 power
     - no open, short or router violation, no global-route overflow
     - same
     - signoff_06 routing, lp_01
   * - DRC and LVS
     - no error beyond a stock block's
     - DRC PASS, LVS PASS
     - same
     - signoff_06
   * - Equivalence
     - final netlist equal to the RTL
     - proved against the RTL of 1.2
     - proved against the patched RTL
     - signoff_06 equiv and rtl, ``make lp-equiv lp-equiv-final``, CI
   * - Mutants and coverage
     - bars of the sign-off command
     - 26 of 30, 19 of 20; 98.3% lines, 97.7% branches
     - 27 of 30, 19 of 20; 98.3% lines, 97.7% branches
     - signoff_06

Of the power, the SRAM views draw 12.4 mW (1.1: 81.4 mW), at a bank duty of 0.120 and a descriptor
duty of 0.0010 in the sign-off window. The twelve runs of the testbench of revision 1.1 pass on the
RTL of 1.2.

Open items of release 1.2
=========================

``signoff/pending`` is empty. These points hold no check back:

* Setup closes by 27.5 ps and hold by 3.8 ps in sign-off, and the core_clk insertion leaves 22 ps to
  its limit at SS, all on the typical-only SRAM views.
* The mutant draw of 1.2 has a new survivor, the core root mux's function select stuck at 1, which
  acts alike while the functional clocks stand still low in scan mode. The testbench is that of 1.1
  and was not changed for it.
* Two SRAM leads, lanes 6 and 7 of bank 2, lie 5 ps above the 20 to 40 ps aim. The aim is not a
  limit, and setup and hold at every SRAM pin pass.
* The open items of release 1.1 below hold for 1.2 where they concern the RTL and testbench of 1.1.
  Those of its ECO (the unused gates, the ECO's global-route overflow) do not apply, because 1.2 is
  laid out afresh.


===========
Release 1.1
===========

Release 1.1 of wsq is commit 525f7bf. It is revision 1.1 of the block: release 1.0.1 with the
channel hold, CHAN_HOLD at 0x0034, with HOLD[3:0] to pause a channel and DRAINED[11:8] to show that
its FIFO is empty, and the identifier 0x5753_0101 (Interface, Channel hold). It is a functional ECO
on the routed database of release 1.0.1, which stays the base. The released RTL, constraints,
layout scripts and synthesis script are unchanged and locked. The revision's RTL and bench changes
are patches in ``eco/``, and its layout stage is a script of its own there.

A clean clone of 525f7bf, with the locked limits beside it, was given to ``make release``. In one run
of 147 minutes (run record signoff_05) it:

* emptied the build folder and rebuilt release 1.0.1 to the GDS, whose routed DEF is the release's
  file byte for byte (MD5 9d3ff937b6c55b9e5cedbc98a103ad6c);
* built the views of both configurations and checked them by reading them back;
* signed off release 1.0.1 with the release bars, SIGNOFF PASS with 29 checks passed, and ran its own
  checks;
* made revision 1.1 on that routed database, ran its routed checks and proved its netlists equal to
  the patched RTL;
* signed off revision 1.1 with the release bars, SIGNOFF PASS with 30 checks passed, the frozen check
  among them with no start cell moved, and ran every own check of the revision on the ECO'd layout.

With the release bars the lock check compared the limits with the locked copies, and the record
check compared each configuration's figures with the committed ``runs/signoff.csv``. Commits after
525f7bf add a four-state run of the revision's bench (``make eco-bench-xsim``, all twelve runs
pass), the routed picture of revision 1.1, run records and documents; they change no file that the
layout or the sign-off of either configuration reads.

.. figure:: ../runs/wsq_eco_routed.png
   :alt: routed layout of release 1.1

   Routed layout of release 1.1.

.. figure:: ../runs/wsq_eco_new_cells.png
   :alt: new cells of revision 1.1

   The new cells of revision 1.1, alone over the box of all of them.

What revision 1.1 changes
=========================

* ``eco/rtl.patch``:

  * The register unit holds HOLD, written on the direct path and never refused.
  * Pass select registers a four-bit copy of HOLD on a local core_clk leaf and gates the channel
    enable with it. DRAINED is formed from the copy and the credit state.
  * The slot allocator refuses dies of a held channel that hold no slot.

* ``eco/tb.patch`` adds seven hold cases. Each runs inside the release run of its subject, so that
  the bench keeps the twelve runs that the sign-off command allows.
* ``scripts/eco_diff.py`` derives the gate-level difference between the released netlist and the
  revision's synthesized netlist, and each step of it is proved.
* ``eco/layout.tcl`` makes the difference on the routed database:

  * 455 cells added;
  * 196 removed cells left as unused gates, because the frozen placement keeps every start cell;
  * 104 repair buffers on new and changed nets only;
  * 733 filler and decap cells removed under new cells;
  * no start cell moved;
  * 1,061 nets routed.

* ``make signoff``, ``make release`` and ``make views`` build and judge both configurations, and CI
  runs the ECO with its routed checks and proofs.

Figures of release 1.1
======================

From the release run (signoff_05) and run record eco_01. Every figure that signoff_04 recorded is
equal, as the record check required.

* Setup at SS +30.2 ps; hold +3.4 ps, the release's own FF path into an SRAM write-data pin (release
  1.0.1: +50.7 ps and +3.2 ps).
* core_clk skew 50.4 / 37.0 / 32.5 ps and insertion 347.9 / 264.3 / 218.6 ps at SS / TT / FF.
* Frozen: cells_added 561 (bound 569), cells_moved 0, nets_rerouted 1,217 (bound 1,598); ports,
  pins, pin order, outline, placement and M8, V8 and M9 unchanged.
* DRC and LVS clean.
* The final netlist is equal to the patched RTL, through the revision's synthesized netlist.
* 12 scan chains of 1,312 to 1,320 flops, each shifting. Hold buffers 3.93%, SLVT 1.00%.
* Grant to channel FIFO 6 cycles.
* Bench, coverage and mutants: 12 runs pass in 33.2 s; coverage 98.3% lines and 97.7% branches;
  mutants 27 of 30 and 19 of 20. Throughput with every HOLD bit clear is 2.775 and 2.81 core cycles
  per word.
* Power 180.9 mW and IR drop 2.06%, both estimates.

Open items of release 1.1
=========================

``signoff/pending`` is empty. These points hold no check back, and are kept in view, beside those of
release 1.0.1 below:

* The setup margin of the grant and credit loop fell from +73.9 ps to +22.6 ps at SS in the ECO
  stage's extraction, and the register read data from +135.5 ps to +23.1 ps, because the rebuilt read
  multiplexer bits are deeper (eco_01). Sign-off reads the worst setup path at +30.2 ps.
* The ECO's incremental global route reported an overflow of 7 tracks before rerouting the nets
  with their neighbours, and printed no figure after; detailed routing and sign-off's DRC are clean
  (signoff_05).
* 196 unused gates stay in the layout, with their inputs on live nets.
* The pass-select copy of HOLD can be removed without any bench run failing, since the register
  port sets no cycle by which a hold must act; it is listed as a missed mutant.
* hold_edges meets its internal edges by construction and no longer observes them.
* No mutant of the sign-off command's default draw falls in the new logic; ``make
  eco-assert-mutants`` covers it with eleven mutants of its own.
* At SS the SRAM clock pins are 6.8 to 38.9 ps ahead of their launching registers, and 9 of 26
  (7 in release 1.0.1) lie below the 20 to 40 ps aim. The aim is not a limit, and setup and hold at
  every SRAM pin pass.

=============
Release 1.0.1
=============

Release 1.0.1 of wsq is commit b6c342d. It changes no target, no limit and no function of the
24-engine block: the routed layout is byte for byte that of release 1.0. It fixes what a reading of
release 1.0 found.

A clean clone of b6c342d, with the locked limits beside it, was given to ``make release``, which
rebuilt the layout from an empty build folder, built the views, ran the whole sign-off with the
release bars (``--release``, without ``--record``) and then the project's own checks. The result is
SIGNOFF PASS, with 29 checks passed and every own check passing (run record signoff_03, 72
minutes). With the release bars the lock check compared the limits
with the locked copies, and the record check compared the run's figures with the committed
``runs/signoff.csv``. The release runs of 1.1 and 1.2 (signoff_05 and signoff_06) rebuilt it byte
for byte and signed it off again with the same figures.

.. figure:: ../runs/wsq_routed.png
   :alt: routed layout of release 1.0.1

   Routed layout of release 1.0.1, which is that of release 1.0.

Changes
=======

* The layout scripts keep to OpenROAD's commands. The router's own commands and options (13 of them,
  in 27 calls) are called through stand-in procedures in ``tools/``, and ``make
  check-openroad-commands`` reads every command and option of ``flow/``, ``scripts/`` and
  ``constraints/`` against the installed OpenROAD's list, in CI and in ``make signoff``. The routed
  DEF and the final netlist of a 24-engine build are the same files before and after the move
  (runs/router_commands.rst).
* ``make release`` runs the release bars. ``make signoff`` keeps ``--record`` for a run after a change
  that moves the figures.
* The surviving mutants of the default draw and of two other draws (seeds 2 and 3) are proved
  equivalent, shown to differ, or listed with the proof's result, each with its make target, in the
  verification plan (Coverage and mutants). The other draws caught fewer mutants than the default
  one (general 66.7% and 73.3% against 90%), which showed that the bench had been improved against
  the default draw.
* The bench has run at every engine count from 12 to 24, and every run passes at every count
  (``make bench-all-engines``, runs/engines.rst). The first such run hung the collide run at 13 and
  14 engines, in the testbench's status queue, which is fixed; each die kind's longest wait is now
  printed against its own bound. Synthesis at 16 and 20 engines joins 12 and 24, and the planned
  size in the specification rests on the four counts.

Commits after b6c342d change the testbench and records only, and no file of the RTL, the
constraints or the layout flow. The collide run now plans four groups a die, so that fine statuses
are released against fill pages: with two, every page was filled before the first fine pass and the
run released none, at every engine count. Nine bench cases catch survivors of the seed 2 and seed 3
draws. All twelve runs pass at 12, 23 and 24 engines on the merged bench, and CI runs it; the
release run itself used the bench of b6c342d.

Figures
=======

The figures of the release run equal those of release 1.0 (its Figures table below), as the record check
required.

Open items
==========

``signoff/pending`` is empty. These points hold no check back, and are kept in view:

* Every SRAM path, the SRAM power and the IR drop rest on typical-only SRAM views, so those figures
  are estimates. The hold margin at FF into the SRAM write-data pins is 3.2 ps.
* The GDS has empty cells for the two SRAM kinds, which the chip must fill with the SRAM layouts.
* Engine counts from 12 to 23 are benched at every count, but only 24 is signed off; the layout was
  run at 12 and 24 engines only.
* The 25 ps skew bound of the core tree was tried on two placements only (cts_02).
* Mutants of other draws are caught less often than those of the default draw: 24 and 22 of 30 with
  seeds 2 and 3, against 27 of 30. The remaining survivors are listed with their outcomes in the
  verification plan; several are argued without a proof, and the proof for d1 13 is undecided.
* The one-bit delivery number can match a stale status after two channel resets, as the interface
  states.

===========
Release 1.0
===========

Release 1.0 of wsq is commit ba3b8dd. It is the block that chip integration takes: the routed layout
at 24 die engines, its netlist, the constraints of both modes and the pin order, with the views that
``make views`` builds from the database that ``make signoff`` signs off.

A clean worktree checkout of ba3b8dd was given to ``make signoff``, which rebuilt the layout from an
empty build folder, built the views, ran the whole sign-off with ``--record`` and then the project's
own checks. The result is SIGNOFF PASS with every own check passing (run record signoff_02). The
commits after ba3b8dd add run records, the recorded figures and documents, and change no file that
the build reads.

RTL freeze was declared at commit d141af3. Three changes came after it, each with its reason: the
gated scan outputs (the four-state reset check, run record reset_01), the bench assertions inside
```ifndef SYNTHESIS`` (the design review's double-grant finding), and the engine-count range (the
size requirement, with the 24-engine netlist proved unchanged in run record engines). The outline is
fixed at the numbers derived at freeze (Specification, Sizes and margins).

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and its testbench
     - ``rtl/``, ``tb/``, with the reference model in ``model/`` and unit tests in ``tests/unit/``
   * - Constraints by mode
     - ``constraints/wsq_func.sdc``, ``constraints/wsq_shift.sdc``, and the stand-alone SDC of each
       mode among the views
   * - Layout scripts
     - ``flow/`` (floorplan, pins, power grid, scan swap and stitch, placement, clock tree, hold,
       routing, final database, GDS merge, views), with the synthesis script in ``tools/``
   * - Pin order
     - ``flow/pin_order.txt``, copied among the views
   * - Views
     - GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF at SS, TT and FF, SDC for func and
       shift, pin order, all from ``make views`` (see the integration notes)
   * - Sign-off configuration and limits
     - ``signoff/``, with the figures of the release run in ``runs/signoff.csv``

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Limit
   * - setup WNS, func, SS
     - +50.7 ps
     - 0
   * - worst hold, both modes, SS to FF
     - +3.2 ps
     - 0
   * - core_clk skew and insertion at SS
     - 50.2 ps, 347.4 ps
     - 60 ps, 380 ps
   * - static IR drop, VDD and VSS
     - 2.08%, 1.74% (estimate)
     - 3%
   * - hold buffers
     - 3.95% of standard-cell area
     - 5%
   * - reload throughput, peak and spaced fills
     - 2.775 and 2.809 core cycles per word
     - 3.0
   * - die area
     - 148,330 um2
     - 148,400 um2
   * - power at the workload, TT
     - 180.9 mW (estimate)
     - none

Open items
==========

``signoff/pending`` is empty. These points hold no check back, and are kept in view:

* Every SRAM path, the SRAM power and the IR drop rest on typical-only SRAM views, so those figures
  are estimates. The hold margin at FF into the SRAM write-data pins is 3.2 ps.
* The GDS has empty cells for the two SRAM kinds, which the chip must fill with the SRAM layouts.
* Engine counts from 12 to 23 are built and benched (12 and 23 in CI), but only 24 is signed off.
* Mutant survivors 11, 13, 22 and 95 are argued as equivalent in the verification plan, not proved.
* The one-bit delivery number can match a stale status after two channel resets, as the interface
  states.
