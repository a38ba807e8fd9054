=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and who had only the
requirements and the plan. Each finding below comes with a failing case, and the plan was changed for
every one. A second review of the settled plan raised five further cases, which are listed in the
second table. The result column names the run or test that covers each case.


Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - TLC, one plane, four strings, three dies admitted with 45 reserved slots. A page of a fourth die
       waits at the fill port, the pages that the admitted dies need queue behind it, and no slot is
       ever freed.
     - high
     - fill_admit_o, one registered bit per die. The bridge presents only pages whose bit is high.
     - testbench run that offers a page of a non-admitted die ahead of pages of admitted dies
     - bench run strings4 passes
   * - 2
     - Reserving W groups per die gives 15 slots per TLC die at four strings, so three dies fit and the
       best rate is 3.7 core cycles per word.
     - high
     - Reserve only R, with W as a cap. The target range 4R <= 48 is stated, and the workload geometry
       is fixed.
     - workload throughput figure, and a four-string run at its lower rate
     - workload: reload_cycles_per_word 2.775 against the goal of 3.0, and bench run strings4 passes
   * - 3
     - W = 7 is accepted at TLC on one plane, then two planes and QLC are written, and no die can be
       admitted again.
     - high
     - All geometry fields and W are checked together on any write, and refused while a die holds a
       slot. Legal reset values. Configuration is reset by rst_core_n only.
     - register writes in every order, idle and in traffic, and rst_reg_n in mid-traffic
     - bench run registers passes
   * - 4
     - W = 6 at four strings. The middle pass of (0,0) and the coarse pass of (1,1) are both ready, and
       a tag of die and pass alone lets the controller program the wrong word line.
     - high
     - 16-bit channel tag with page and group sequence number. The status word echoes them, and release
       matches it to one pass.
     - page identity checked by the channel model, and a directed unmatched-status run
     - every bench run checks page identity and passes, and bench run registers passes
   * - 5
     - An engine that advances on the registered grant presents the same word again and is granted
       twice. Advancing on the combinational grant puts the fan-out into the loop, 785 to 915 ps
       against about 824 ps.
     - high
     - Request registers inside pass select, the engine masked for the cycle after its grant, and the
       loop registers in one compact region.
     - testbench assertion that no word is delivered twice, and placed slow-corner timing of the loop
     - no word delivered twice in any bench run. core_clk met at the slow corner after routing (route_02, +46.4 ps)
   * - 6
     - Channel 0 is back-pressured with a full FIFO and no credit when rst_chan_n clears the FIFO. The
       credit either stays at 0, or returns while words are still in reload and eight words enter
       four entries.
     - high
     - Reload drops the words in flight, credits return only when none remain, and every outstanding
       pass is issued again from its first word.
     - rst_chan_n in each cycle of a page transfer, with and without back-pressure, ending with all 48
       slots free
     - bench run reset_chan passes, ending with all 48 slots free
   * - 7
     - rst_core_n pulses after beat 39 of a page, the bridge resumes at beat 40, and the block takes it
       as word 0 of a new page.
     - high
     - The page is abandoned on both sides, its slot freed and the loss flagged. Unmatched status is
       dropped and counted, and far-side valid stays low from the synchronized reset.
     - each reset in every beat of a page, alone and together, with the first access after each reset
     - bench runs reset_fill and reset_all pass
   * - 8
     - In R0 and MY the SRAM clock pin ends 165 um of unbuffered wire, about 76 ps on M7. Its slew is two
       to three times the clock slew limit, and it costs about 1,300 hold cells.
     - high
     - SRAM pairs placed R180 and MX, with the clock within 26 um of the strip. The clock offset is set
       and checked at SS, TT and FF with the SRAM derate.
     - clock slew and skew of the routed design at every corner, and hold buffers at the SRAM inputs
     - hold met at SS, TT and FF after routing (route_02, +2.1 ps). Clock slew and skew at every corner not yet run
   * - 9
     - The bank address register sits up to 330 um from the grant register, which the stage count
       left out. Counted in, the first word reached the FIFO at the limit.
     - high
     - Stage table with distances, six cycles of the seven, and the spare cycle held in reserve.
     - unit test of the grant-to-FIFO latency, and placed timing of each stage
     - grant to FIFO write 6 cycles by tests/unit/tb_reload_latency.sv. core_clk met after routing (route_02, +46.4 ps)
   * - 10
     - In shift, scan_clk reaches the fab and core root muxes by separate wires. A 200 ps difference
       costs about 330 endpoints three hold cells each.
     - medium
     - The two root muxes side by side, fed from one scan_clk buffer.
     - hold at FF in shift on the fill transfer paths, in the routed sign-off run
     - hold met in both modes at SS, TT and FF after routing (route_02, +2.1 ps)
   * - 11
     - The FIFO depth was derived with four core cycles for all synchronization, though the write
       pointer alone takes 2 to 3 chan_clk cycles.
     - low
     - Recomputed. The refill stays within the cover of three words, so four entries remain.
     - workload throughput figure
     - workload: reload_cycles_per_word 2.775 against the goal of 3.0
   * - 12
     - The SRAM row was stated as 581 um wide instead of 571 um.
     - low
     - Corrected to 571 um.
     - floorplan check script
     - not yet run

One risk is not yet a fault. The hold-buffer budget, about 800 um2, already carries the SRAM inputs,
the fill transfer in both modes and the scan hops between trees. The hold-buffer share is reported for
every routed run.


Cases of the second review
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - After rst_chan_n, the controller answers the delivery that it received before the reset. The
       answer matches the re-issued fine pass while it is still being sent, and its group's slots are
       freed and refilled under the reload.
     - high
     - One-bit delivery number in the channel tag and the status word, toggled at every re-issue.
       A status for a pass still being sent is dropped. The limit after two channel resets is stated.
     - channel reset runs, and the unmatched-status run
     - bench runs reset_chan and registers pass
   * - R2
     - After rst_fab_n the block drops beats through the next fill_last_i, so a bridge that restarts
       at the first beat of a page loses that whole page without a count.
     - high
     - fill_first_i. After a fill or core reset, beats are dropped until a first beat.
     - fill and core resets in every beat of a page
     - bench run reset_fill passes
   * - R3
     - A status word that reports a failed program had no defined outcome. A failed fine pass could
       free its group and lose the pages needed to program it again.
     - high
     - The die halts and keeps its pages, the failure is recorded, and software resumes or flushes
       the die.
     - failed-pass run with halt, resume and flush
     - bench runs failure and halts pass
   * - R4
     - A fill claimed its bank for a whole page, 256 core cycles. While every ready pass read that
       bank, reads stopped for the whole page and the reload rate fell below the target.
     - medium
     - A fill beat claims its bank only for the cycle in which it is written.
     - evenly spaced fills run, workload throughput figure, and the pass-select protocol model
     - bench run collide passes, workload: reload_cycles_per_word 2.775, and the pass-select model finishes without an error
   * - R5
     - A descriptor write for a new page in the same cycle as an issue or release read of the
       single-port descriptor SRAMs had no rule, so one access could be lost.
     - high
     - The write wins over both reads, and a losing read repeats in the next cycle.
     - descriptor collision run, with fills and releases at once
     - bench run collide passes


Counterexamples of the protocol models
======================================

The protocol models found six cases. Each changed the specification or the interface document, and
each is a directed case of a bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - The controller holds its answer to C(0,0) across rst_core_n. The new C(0,0) has the same
       group and delivery number, and the held answer completes it before it is programmed.
     - high
     - The controller withdraws every answer it holds for a die when the first word of a new delivery
       of that die arrives.
     - answer held over rst_core_n, given with no pass in flight and kept into the new delivery
     - bench run reset_fill passes
   * - P2
     - A failed answer is held across two channel resets, which bring the delivery number back to 0,
       and halts the die while the re-issued delivery is still in the channel FIFO.
     - high
     - A status word matches only after the last word of its delivery is in the channel FIFO, and the
       controller withdraws held answers.
     - held failed answer given while the new delivery waits in the FIFO
     - bench run reset_chan passes
   * - P3
     - A fill claims bank 0 in the cycle in which a read of bank 0 is granted, and the read and the
       write meet at one SRAM edge.
     - high
     - The claim is shown to pass select two cycles before the write.
     - fills every second core cycle against reads of every bank
     - bench runs collide and workload pass
   * - P4
     - A descriptor write in the cycle after a grant takes the issue read, the request register still
       holds the granted word, and the word is granted twice.
     - high
     - The engine reloads its request register after every grant, with an empty request if its next
       word is not ready.
     - first beats moved one fab cycle per page against the grants
     - bench run collide passes
   * - P5
     - A channel reset in the cycle of a grant re-issues word 0, and the registered grant then moves
       the engine to word 1, so the re-issued delivery lacks word 0.
     - high
     - A channel reset clears the registered grant, and a restarting engine ignores it.
     - rst_chan_n swept over 14 consecutive core cycles
     - bench run reset_chan passes
   * - P6
     - A younger request waits while older passes send their words and fills claim its bank, and the
       wait was not bounded in the specification.
     - medium
     - The bound from the pass-select rules is stated in the specification.
     - longest wait from a status word to the next pass with 24 dies busy
     - bench run smoke passes, longest_wait_cycles 21,309.7 against 42,707


Review of engines with two dies
===============================

An independent review of the specification of engines with two dies raised the five cases below. No
case showed wrong data, a lost page or a deadlock, so the RTL was not changed. The block is released with 24
engines, where every engine serves one die and cases E1 and E2 cannot arise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - E1
     - 12 engines. Die 1 becomes ready while die 0 sends, and die 2 ten cycles later. Die 2's pass is
       loaded first and goes ahead of die 1's, although Pass select defined age by readiness.
     - medium
     - Age is defined as the order of loads for a new pass, which starts for a die of a pair when it
       takes the word pointer. An age per die would need 24 rows, and the orders agree at 24 engines.
     - the wait bound of E2, which allows for the later age
     - bench run smoke passes at 12, 23 and 24 engines
   * - E2
     - 23 engines, channel 0. Die 1 is ready while die 0's pass waits behind dies 2 to 5, which then
       load their next passes before die 1 can. Die 1 waits for nine passes, not five.
     - medium
     - Bound restated per channel: 2k - 1 passes ahead of a die of a pair and k - 1 ahead of a die
       with its own engine, with k engines on the channel. The share of each die is stated.
     - bench run smoke with each die's own bound, and at 23 engines a second phase on the mixed
       channel
     - make bench-23 passes on 25fcc64, die 0 waited 38,357.4 core cycles against 76,802.3. With
       four passes allowed instead of nine the check failed.
   * - E3
     - The tie rule for the word pointer named the wrong die.
     - low
     - Already fixed in 35596bc. The die that did not take the pointer last goes first, as in the RTL.
     - reading of the hand-over logic of wsq_die_pair
     - no test forces a tie
   * - E4
     - An older pass granted in one cycle is masked in the next, so a younger pass can be granted
       while the bank of the waiting pass alone is claimed.
     - low
     - The mask after a grant, and an empty request at a page change, are named as further ways in
       which an older request is blocked.
     - the factor of two in the wait bound
     - bench run smoke passes at 12, 23 and 24 engines
   * - E5
     - The bound was given as 42,707 core cycles, while 3,845 words at 10 ns are 42,679.5 cycles of
       0.9009 ns, 42,711.5 with the latency of 32.
     - low
     - 42,712 at 0.9009 ns. 42,707 is the bound at the testbench's clock of 901 ps (42,706.8).
     - bench run smoke at 24 engines
     - bound unchanged at 24 engines


Review of revision 1.1
======================

The change plan of revision 1.1 was reviewed against the requirements, the released specification,
interface and RTL, with cases worked through them. Four faults were shown, and the plan was fixed for
each. The change request that the specification and the interface document now describe carries
these fixes. Two open points were settled in the plan and are listed in the second table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - H1
     - Firmware sets HOLD[1], waits for DRAINED[1] and pulses rst_chan_n. The one synchronizer clears
       all four FIFOs and the credits of every channel, so the outstanding passes of the 18 dies of
       channels 0, 2 and 3 are issued again from word 0.
     - high
     - rst_chan_n is stated to be shared, and the hold serves a pause without it. A channel reset
       during a hold issues the other channels' passes again at once and the held channel's after
       the hold.
     - bench case hold_reset_chan (in run reset_chan), rst_chan_n during a hold of one channel with
       traffic on the other three
     - passes at 24, 12 and 23 engines (make eco-bench), in the four-state simulator (make
       eco-bench-xsim) and in the bench check of the release run of 1.1 (signoff_05); reference
       model test passes
   * - H2
     - The FIFO's read pointer, and with it the credit, advances when beat 3 is loaded into the output
       register, not when it is taken. With chan_ready_i low after beat 2, DRAINED reads 1 while a
       beat is still on the port, and five words can leave after reg_ack_o.
     - medium
     - DRAINED means that every granted word has been read out of the FIFO, and the last beat may
       still wait for chan_ready_i. The bound is four words and one beat. No crossing is added.
     - bench case hold_ready_low (in run geometry), chan_ready_i of the held channel low across the
       write, reg_ack_o and DRAINED
     - passes at 24, 12 and 23 engines, four words and one beat seen (make eco-bench), in the
       four-state simulator (make eco-bench-xsim) and in the bench check of the release run of 1.1
       (signoff_05); reference model test passes
   * - H3
     - At the reset geometry (R = 6, W = 2), a long hold on channel 0 while pages of its dies are
       offered first lets six dies of channel 0 take six of the eight holder places and 36 slots. At
       least one other channel then has no die with pages and sends nothing.
     - medium
     - While HOLD[c] is set, a die of channel c that holds no slot is not admitted, and its
       fill_admit_o bit is low.
     - bench case hold_admit (in run strings4), a long hold with the held channel's pages offered
       first, checking that the other channels keep sending
     - passes at 24, 12 and 23 engines (make eco-bench), in the four-state simulator (make
       eco-bench-xsim) and in the bench check of the release run of 1.1 (signoff_05); reference
       model test passes
   * - H4
     - The configuration registers sit at the west end of the strip, about 250 um from pass select.
       A HOLD flop there feeds chan_ok over 250 um into a loop that closed with +64.7 ps at placement
       (place_01). A HOLD flop placed at pass select instead hangs 250 um from its clock-gate leaf,
       on a tree that uses 50.2 ps of its 60 ps skew (signoff_02).
     - medium
     - HOLD is written and read in the register unit, and a four-bit copy registered inside pass
       select on a local core_clk leaf feeds chan_ok. The extra core cycle lies within the reg_clk
       synchronization ahead of reg_ack_o.
     - routed slow-corner timing of the copy's paths into the grant register (timing section of run
       record eco_01), and the clock check's skew with the new flops
     - passes: the copy feeds the grant register with +245.7 ps at SS from a local core_clk leaf
       3.4 um away; core_clk skew 50.4 ps at SS with the new flops, against 50.2 ps released (eco_01),
       and the same skew in the release run of 1.1, whose slack check passed (signoff_05)

.. list-table::
   :header-rows: 1
   :widths: 4 30 32 24 10

   * - #
     - Open point
     - Decision
     - Covered by
     - Result
   * - O1
     - path of a CHAN_HOLD write
     - The direct path, like an ERR_INJECT write, so the geometry check never refuses it.
     - bench case hold_traffic (in run smoke), which writes CHAN_HOLD in mid-traffic
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - O2
     - scan of the new flops
     - Each new flop joins a core_clk segment of its nearest chain, or gets a lockup latch where it
       joins another tree.
     - the chain check and the scan shift simulation of the revised layout
     - passes: the eight new flops join chain 6 on core_clk segments with no lockup latch; 12
       chains 0.61% apart; all 12 chains shift (eco_01)


Review of revision 1.2
======================

The change plan of revision 1.2 was reviewed against the requirements, the released specification,
RTL and run records, and the Liberty views of the SRAMs and clock gates, with cases worked through
them. One serious fault and one error of arithmetic were shown, and the plan was fixed for both. The
gated edges, read data held while a clock is stopped, four-state reset, scan shift and capture, the
enable's setup path and building beside the releases were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - G1
     - The ICGx1 of ``wsq_clk_gate`` in place of each SRAM's tap buffer. At 25 fF it gives about
       144 ps of delay and 290 ps of slew at SS, and 187 ps of slew at TT against the 60 ps
       clock-pin limit. The SRAM clocks arrive about 109 ps later, insertion reaches 406 to 449 ps,
       skew 105 to 150 ps, leads turn negative, read data misses setup by 60 to 85 ps and
       write-data hold at FF falls to about -43 ps.
     - high
     - A strong gate behind ``wsq_sram_clk_gate``, sized among ICGx4, ICGx5, ICGx6p67DC and
       ICGx8DC by the lead of its SRAM, with a cell model for the simulations. ICGx8DC at 25 fF gives
       about 36 ps of delay and 41 ps of slew at SS.
     - the clock check (skew, insertion and the lead of every SRAM at SS, TT and FF) and the sign-off
       clocks, electrical and slack checks on the routed layout of 1.2
     - passes: 16 ICGx8DC and 10 ICGx6p67DC, SRAM clock-pin slew 36 to 43 ps in the clock-tree
       stage; core_clk skew 50.0/35.6/31.6 ps and insertion 357.6 ps at SS; setup +27.5 ps and
       hold +3.8 ps in sign-off (lp_01, and the same in the release run of 1.2, signoff_06)
   * - G2
     - 180.9 - 24 x 2.986 x 0.7 = 130.7 mW at a bank duty of 0.3, above the 130 mW bar that the plan
       said would still hold there.
     - low
     - The power is about 103.2 + 71.7 d + 6.0 d_desc mW, with break-even duties of 0.29 with the
       descriptor SRAMs always enabled and 0.37 with them idle.
     - the bank and descriptor duties measured on the RTL workload before layout (make lp-duty), and
       the sign-off power of 1.2
     - passes: d = 0.120 and d_desc = 0.0010 in the sign-off window, 0.158 and 0.0019 in the
       spaced-fill window (make lp-duty); 111.6 mW at the workload in sign-off (lp_01 and
       signoff_06)


Review of revision 1.3
======================

The change plan of revision 1.3 was reviewed, and four faults were shown: one serious, one of medium
weight and two minor. The plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Synthesis removes every spare cell, because no output of a group is read, and one cell of
       each identifier tie pair, because it has no load. It may also fold the revision byte into
       the read logic, so that no pair is left to rewire.
     - high
     - The RTL attribute dont_touch on every cell instance of ``wsq_spare_group`` and
       ``wsq_rev_ties``. The synthesized netlist is checked for the 15 cells of each group (13
       spare cells and the group's two ties) and 16 tie-pair cells, with each revision bit read
       from its pair.
     - make spare-check-netlist on the synthesized netlist
     - passes: 112 groups of 15 cells and 16 tie-pair cells, each revision bit read from its pair
       (spare_01, and the release run signoff_07)
   * - S2
     - The placement stage's tie repair (``repair_tie_fanout -separation 1``) and the scan stitch's
       removal of unloaded ties can rewire or delete spare and identifier ties. The scan swap
       replaces every flop, so groups placed before it would lose the places of their flops.
     - medium
     - Every spare and tie-pair cell dont_touch in the database from the floorplan on, lifted only on
       the spare flops for the edits of the scan swap, stitch and clock-tree stages. The groups are
       placed after the swap and before global placement. On the first layout the tie repair left
       every tie with dont_touch loads as it was, and reported 112 ties that keep several loads for
       that reason.
     - make spare-check-stages, comparing the DEF of every stage, and make spare-check-layout on the
       routed layout
     - passes: 1,696 spare and tie-pair cells as placed after the scan swap in all ten stage
       databases, every spare input on its group's tie (spare_01, and the release run signoff_07)
   * - S3
     - Spare cells serve no present function, so they add cells, area and clock load that no target
       of the design asks for.
     - low
     - None to the design. Their purpose, count and cost are stated in the specification, and the
       size figures against the planned size leave them out.
     - Specification, Spare cells (revision 1.3); make spare-check-hold-buffers and make
       spare-check-vt, which report each share without and with the spare cells
     - stated; hold buffers 4.07% without and 3.99% with them, SLVT 1.44% and 1.40% (release run
       signoff_07, SIGNOFF PASS)
   * - S4
     - The testbench and the four-state reset check have no models of nine kit cells that the
       revision instantiates: NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5, INVx2, BUFx4,
       TIEHIx1 and TIELOx1.
     - low
     - Models of the nine cells beside the testbench's other cell models.
     - the testbench and the four-state reset check on the RTL of 1.3
     - passes: all twelve runs at 24 engines (make spare-bench), the reset check on the RTL and both
       netlists (spare_01); the sign-off bench and the reset check again in the release run
       signoff_07


Faults of release 1.3 at the ports
==================================

Four faults at the fill and register ports were shown on the RTL of release 1.3, each with a failing
case at 24, 12 and 23 engines within the interface's rules. Revision 1.4 repairs all four
(specification, Port repairs). No independent review of the repair plan was held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 24 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - One die at W = 2, R = 6 fills its window; fill_admit_o stays high after the sixth page, and a
       seventh page is taken, three groups against W = 2.
     - high
     - The window term is the held count below W x ppg, which counts a page from its first beat.
     - case admit_window of the testbench, which fails on 1.3 (make fix-bench-selftest)
     - passes on 1.4 (fix_01)
   * - P2
     - After a release fill_admit_o shows holders admissible for one to seven fab cycles. A page
       presented then takes two beats and blocks the port, and the released die cannot fill its next
       group.
     - high
     - Free count, reservations and holder count from one cycle of the slot table in aligned
       stages; a first beat taken on a high bit goes on.
     - case admit_release, which fails on 1.3
     - passes on 1.4 (fix_01)
   * - P3
     - rst_fab_n a few cycles after a page's last beat loses that page although the port took all
       its beats, and every later page of the die is filed one place off.
     - high
     - Only rst_core_n clears the fill pipeline; under rst_fab_n the taken beats drain, and the page
       in progress is abandoned at the end of the reset only without its last beat. The interface
       states which pages the bridge presents again.
     - case reset_fill_tail, which fails on 1.3, and the run reset_fill
     - passes on 1.4 (fix_01)
   * - P4
     - A register write whose address, data or direction arrives 2.8 to 5.0 ns after the reg_clk
       edge, within its budget, writes the wrong register or value.
     - high
     - The inputs are taken into reg_clk registers at the request's first edge and timed against
       reg_clk with 5.0 ns.
     - case reg_late, which fails on 1.3; the sign-off crossing and slack checks of wsq_fix
     - passes on 1.4 (fix_01)
