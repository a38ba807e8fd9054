=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and who had only the
requirements and the plan. Each finding below comes with a failing case, and the plan was changed for
every one. A second review of the settled plan raised five further cases, which are listed in the
second table. The result column is filled in as the named tests and runs are made.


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
     - not yet run
   * - 2
     - Reserving W groups per die gives 15 slots per TLC die at four strings, so three dies fit and the
       best rate is 3.7 core cycles per word.
     - high
     - Reserve only R, with W as a cap. The target range 4R <= 48 is stated, and the workload geometry
       is fixed.
     - workload throughput figure, and a four-string run at its lower rate
     - not yet run
   * - 3
     - W = 7 is accepted at TLC on one plane, then two planes and QLC are written, and no die can be
       admitted again.
     - high
     - All geometry fields and W are checked together on any write, and refused while a die holds a
       slot. Legal reset values. Configuration is reset by rst_core_n only.
     - register writes in every order, idle and in traffic, and rst_reg_n in mid-traffic
     - not yet run
   * - 4
     - W = 6 at four strings. The middle pass of (0,0) and the coarse pass of (1,1) are both ready, and
       a tag of die and pass alone lets the controller program the wrong word line.
     - high
     - 16-bit channel tag with page and group sequence number. The status word echoes them, and release
       matches it to one pass.
     - page identity checked by the channel model, and a directed unmatched-status run
     - not yet run
   * - 5
     - An engine that advances on the registered grant presents the same word again and is granted
       twice. Advancing on the combinational grant puts the fan-out into the loop, 785 to 915 ps
       against about 824 ps.
     - high
     - Request registers inside pass select, the engine masked for the cycle after its grant, and the
       loop registers in one compact region.
     - testbench assertion that no word is delivered twice, and placed slow-corner timing of the loop
     - not yet run
   * - 6
     - Channel 0 is back-pressured with a full FIFO and no credit when rst_chan_n clears the FIFO. The
       credit either stays at 0, or returns while words are still in reload and eight words enter
       four entries.
     - high
     - Reload drops the words in flight, credits return only when none remain, and every outstanding
       pass is issued again from its first word.
     - rst_chan_n in each cycle of a page transfer, with and without back-pressure, ending with all 48
       slots free
     - not yet run
   * - 7
     - rst_core_n pulses after beat 39 of a page, the bridge resumes at beat 40, and the block takes it
       as word 0 of a new page.
     - high
     - The page is abandoned on both sides, its slot freed and the loss flagged. Unmatched status is
       dropped and counted, and far-side valid stays low from the synchronized reset.
     - each reset in every beat of a page, alone and together, with the first access after each reset
     - not yet run
   * - 8
     - In R0 and MY the SRAM clock pin ends 165 um of unbuffered wire, about 76 ps on M7. Its slew is two
       to three times the clock slew limit, and it costs about 1,300 hold cells.
     - high
     - SRAM pairs placed R180 and MX, with the clock within 26 um of the strip. The clock offset is set
       and checked at SS, TT and FF with the SRAM derate.
     - clock slew and skew of the routed design at every corner, and hold buffers at the SRAM inputs
     - not yet run
   * - 9
     - The bank address register sits up to 330 um from the grant register, which the stage count
       left out. Counted in, the first word reached the FIFO at the limit.
     - high
     - Stage table with distances, six cycles of the seven, and the spare cycle held in reserve.
     - unit test of the grant-to-FIFO latency, and placed timing of each stage
     - not yet run
   * - 10
     - In shift, scan_clk reaches the fab and core root muxes by separate wires. A 200 ps difference
       costs about 330 endpoints three hold cells each.
     - medium
     - The two root muxes side by side, fed from one scan_clk buffer.
     - hold at FF in shift on the fill transfer paths, in the routed sign-off run
     - not yet run
   * - 11
     - The FIFO depth was derived with four core cycles for all synchronization, though the write
       pointer alone takes 2 to 3 chan_clk cycles.
     - low
     - Recomputed. The refill stays within the cover of three words, so four entries remain.
     - workload throughput figure
     - not yet run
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
     - not yet run
   * - R2
     - After rst_fab_n the block drops beats through the next fill_last_i, so a bridge that restarts
       at the first beat of a page loses that whole page without a count.
     - high
     - fill_first_i. After a fill or core reset, beats are dropped until a first beat.
     - fill and core resets in every beat of a page
     - not yet run
   * - R3
     - A status word that reports a failed program had no defined outcome. A failed fine pass could
       free its group and lose the pages needed to program it again.
     - high
     - The die halts and keeps its pages, the failure is recorded, and software resumes or flushes
       the die.
     - failed-pass run with halt, resume and flush
     - not yet run
   * - R4
     - A fill claimed its bank for a whole page, 256 core cycles. While every ready pass read that
       bank, reads stopped for the whole page and the reload rate fell below the target.
     - medium
     - A fill beat claims its bank only for the cycle in which it is written.
     - evenly spaced fills run, workload throughput figure, and the pass-select protocol model
     - not yet run
   * - R5
     - A descriptor write for a new page in the same cycle as an issue or release read of the
       single-port descriptor SRAMs had no rule, so one access could be lost.
     - high
     - The write wins over both reads, and a losing read repeats in the next cycle.
     - descriptor collision run, with fills and releases at once
     - not yet run
