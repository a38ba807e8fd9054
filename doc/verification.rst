=====================
wsq verification plan
=====================

The specification and a Python reference model come before the RTL of the control units. The
self-checking top-level testbench is written from the specification by an engineer other than the
RTL's author, and checks every port against the reference model. Unit tests, two protocol models and a
few scripts cover what the ports cannot show, and the sign-off command makes the remaining checks.

The status column of each table says whether an item is in the repository or still planned.


Reference model
===============

The reference model is written in Python. It contains the pass order generator, the admission
arithmetic, the legality rules of GEOMETRY and WINDOW, the encoding of tags and status words, and the
SEC-DED behaviour seen at the ports. Its own tests run under pytest. It writes the expectation files in
tests/cases/ that the testbench reads, and each generated file names its generator.

Status: in the repository.


Testbench
=========

The testbench instantiates the design once, as ``dut``, at the periods of the specification. It does not
reach inside the design, and it passes its engine count to the design only when the build defines
BENCH_ENGINES, as the reduced engine-count build does. It models the bridge and four channel controllers:

* The bridge model presents pages in each die's program order, obeys fill_admit_o, and offers up to one
  beat per fab_clk cycle.
* Each controller model takes beats with random back-pressure, checks tags and data, returns a status
  word after the last beat of each delivery with a delay, can report a program failure, and answers a
  repeated pass as the interface requires.

The data of a page is a function of die, group and page, so the testbench recomputes it instead of
storing it. The pass order of each die is checked against the model's expectations, and any
interleaving of dies is accepted. Admission is checked against its rule where the outcome is decidable
at the ports. Assertions check that no word is delivered twice within one delivery of a pass, and that
the words of a pass arrive in order.

A run passes when its last line is ``BENCH PASS``, with no ``BENCH FAIL``, error, failed assertion or
crash, and every run has a watchdog. The runs take at most twelve sets of arguments, the sign-off command's limit and together fit
within the sign-off command's time for the testbench. They are made on the RTL, on the synthesized and
routed netlists from random start states, and on mutants.

.. list-table::
   :header-rows: 1
   :widths: 16 72 12

   * - Run
     - Cases
     - Status
   * - smoke
     - reset values, one pass change of a quiet design timed from the status word to the first beat of
       the next pass (``FIGURE status_to_next_pass_cycles``, bound 32 core cycles), pages of five dies
       through every pass, a die that fills its window of two groups and loses its admission bit, and
       all 24 dies busy with fills one beat every second core cycle, printing the longest wait from a
       status word to the next pass (``FIGURE longest_wait_cycles``) against each die's bound in the
       specification. At an engine count that leaves a channel with engines of both kinds (``make
       bench-23``), that channel's dies are then run again alone, those with an engine of their own
       for two groups (``FIGURE longest_wait_mixed_cycles``)
     - in the repository
   * - geometry
     - QLC on one plane at two strings and QLC on two planes at one string, with bursts of unmatched
       status words after each fine status, then TLC on two planes with random ready on all four
       channels and random gaps between fill beats
     - in the repository
   * - strings4
     - TLC at four strings, three dies reserving 45 slots while a page of a fourth die stands first at
       the fill port and is offered against its low admission bit (``FIGURE strings4_cycles_per_word``)
     - in the repository
   * - scan
     - scan mode, described below
     - in the repository
   * - failure
     - error injection from tests/cases/secded.hex with corrected and uncorrectable words, a failed
       middle pass resumed and a failed coarse pass flushed, stale status words after each, and
       commands refused for a die not halted and for a flush during a fill of the die. One injection
       names bit B without enabling it. Die 2 stays halted through these commands and is flushed
       last. Then, at two strings and two word lines, die 19 fails C1 and die 22 fails C3, and
       DIE_STATE must show the pass and group
     - in the repository
   * - halts
     - every die fails its first coarse pass during a channel reset and is resumed (dies 0, 1 and 15)
       or flushed. After each command HALTED must have cleared the die's own bit and kept every other.
       Then the failed answer of die 5 is held while dies 1 and 17 go through their passes with
       random ready, and eight dies hold slots at a window of three with every answer held, die 10
       below its reservation, while admission is checked.
     - in the repository
   * - registers
     - reset values at every address, GEOMETRY and WINDOW writes from tests/cases/config_writes.hex,
       read-only and unmapped addresses, STATUS clearing, writes refused in traffic, tag errors and
       pages of dies 24 to 31, early and stray status words, and rst_reg_n during an access
     - in the repository
   * - reset_chan
     - rst_chan_n held while the first groups fill and raised again in the first cycle of the
       passes, then rst_chan_n at chosen beats of a delivery and at the status handover, with and without
       back-pressure, then swept one core cycle at a time over 14 cycles so that it meets a grant in
       every cycle of the credit cadence. A failed answer held over two channel resets is given while
       the new delivery with the same delivery number waits in the channel FIFO, and must be dropped.
       For every die, in three sets of eight, a second channel reset 5 ns after the first meets the
       re-issued pass before a credit can return, and the pass must keep the delivery number of the
       first reset. Last, die 17 starts its pass before die 16, a channel reset meets both, and the
       pass of die 16 must lead when both are issued again.
     - in the repository
   * - reset_fill
     - rst_fab_n at chosen beats and phases of a page, rst_core_n alone and with rst_fab_n in
       mid-page, and an answer held over rst_core_n, given once with no pass in flight (unmatched) and
       once kept until the new delivery of the die starts (withdrawn by the controller model)
     - in the repository
   * - reset_all
     - from a random start state, rst_reg_n in each cycle of a register access, each reset alone in
       traffic, all resets together released in four orders, and rst_core_n with a read raised in it
     - in the repository
   * - collide
     - fine statuses held back and released at chosen offsets from the start of a fill page, the status
       FIFO of one channel run full, and fills one beat every second core cycle with first beats moved
       one fab cycle per page against eight dies that read every bank
     - in the repository
   * - workload
     - TLC, one plane, one string, eight dies with two on each channel, fills at one beat every two
       core cycles, ``FIGURE reload_cycles_per_word`` over a window of 22,000 core cycles, and the
       window's start and end for power analysis. Then fill beats evenly spaced at one every four
       fab cycles, and ``FIGURE reload_cycles_per_word_spaced`` over a window of 66,000 core cycles
       that opens 30,000 core cycles after the change.
     - in the repository

The scan run stops the functional clocks and first shows that scan_clk alone moves nothing in func
mode: after the resets are released, fill_ready_o and stat_ready_o stay low. With scan_mode_i high
the same release brings both up within 20 scan_clk cycles, fill_admit_o is all ones, and register
reads and writes complete, so every tree runs from scan_clk. Until the noise below, every output
must move only at a rising edge of scan_clk, which catches a tree that runs on the inverted clock. In
scan mode the bridge model then fills a group of die 0 and its coarse pass is granted until a word
reaches a channel port, and for 2,000 scan_clk cycles every input, scan_en_i and the four resets
take random values. Throughout, an
assertion in ``wsq_page_bank`` checks at every clock edge that the chip enable pin of each bank SRAM
is low while scan_mode_i is high (message ``enabled an SRAM in scan mode``). The run then returns to
func mode and sends two dies through their passes with scan_in_i moving. In every run the testbench
fails if scan_out_o is not 0 while scan_mode_i is low. The descriptor SRAMs are not watched by an
assertion, because their wrapper lies outside the units that hold the bench's checks, and they are
covered only by the argument that both SRAM wrappers gate the chip enable alike.

The controller model keeps the rules of the interface document. It withdraws an answer that it holds
for a die when the first word of a new delivery of that die arrives, and the held-answer cases check
the block under that behaviour. The testbench itself does not reach inside the design, so apart from
the assertions below, a read that meets a fill write at one SRAM edge is seen as a wrong or repeated
word at the channel port.

Each counterexample of the protocol models is a directed case of one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Counterexample
     - Run
   * - answer held across a core reset
     - reset_fill
   * - delivery number back at 0 after two channel resets, with a held failed answer
     - reset_chan
   * - fill claim against a read at the same SRAM edge
     - collide, workload
   * - word granted twice when a descriptor write follows a grant
     - collide
   * - word skipped when a channel reset meets a grant
     - reset_chan
   * - longest wait of a request with 24 engines
     - smoke
   * - longest wait of a die that shares its engine on a channel with engines of both kinds
     - smoke at 23 engines


Assertions
==========

Three assertions in the RTL check the pass-select rules and scan mode directly. They stand in
``ifndef SYNTHESIS`` blocks, so neither synthesis nor the netlists see them. The two pass-select
checks are armed by the first reset seen at a clock edge of the core domain, so a random start state
cannot trip them. The scan check needs no reset, because the chip enable is gated without a register.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - Rule
     - Message
   * - ``wsq_pass_select``
     - grant_o is one-hot or zero in every core cycle
     - pass select granted more than one engine in a cycle
   * - ``wsq_page_bank``
     - read_i and write_i are never both high in one cycle, so a bank is never read for reload and
       written by a fill at the same SRAM edge
     - read for reload and written by a fill in the same cycle
   * - ``wsq_page_bank``
     - the chip enable pin of every bank SRAM is low at each clock edge while scan_mode_i is high
     - enabled an SRAM in scan mode

Each assertion, and the scan run's check that the trees follow scan_clk, is seen to fail on a mutant
of its own. ``make assert-mutants`` copies the RTL into the build folder, applies each patch of
tests/cases/mutants, runs the named bench run in the simulator and passes only if that run fails with
the expected message. The same runs on the unchanged RTL must pass without any of the messages.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 18

   * - Patch
     - Change
     - Run
     - Result
   * - double_grant
     - the age matrix reads older_q[j][i] for both orders of a pair, so two legal requests are both
       the oldest
     - workload
     - caught at 6,022 ns
   * - bank_collision
     - the fill claim is left out of the legality of a request
     - workload
     - caught at 12,492 ns
   * - scan_enable
     - the bank SRAM wrapper passes its chip enable without the scan_mode_i gate
     - scan
     - caught
   * - scan_clock
     - every root mux passes its functional clock whatever scan_mode_i is
     - scan
     - caught with ``scan mode after reset``

The target was seen to fail once, while the checks were not yet compiled into the bench, with
``double_grant fails run workload without 'pass select granted more than one engine in a cycle'``.
Every assertion passes in every run of the sign-off bench check.


Throughput
==========

The workload run counts the words delivered at the four channel ports in each window and divides the
window's core cycles by that count. The bench check of the sign-off command gave these figures on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 10 18

   * - Phase
     - Fill beats
     - Window
     - Words
     - Core cycles per word
   * - peak
     - one every fab cycle
     - 22,000 core cycles from 12,931 ns
     - 7,929
     - 2.775
   * - spaced
     - one every four fab cycles
     - 66,000 core cycles from 59,783 ns
     - 23,494
     - 2.809

Both figures are held to 3.0. With spaced beats the fill port brings one page every 1,024 core cycles.
The 384 words that a page gives over its three passes take 1,067 core cycles at the channels' best rate,
so the spaced fills keep up with a margin of about 4%.

The spaced window opens only after a settling time. The eight dies leave the peak phase in step and
all wait for group 2 at once, while the bridge model sends one page of each die in turn, so no group is
complete before 24 spaced pages have arrived. A run that printed the count every 1,000 core cycles
showed no word leaving the block for about 7,000 core cycles. The settling time of 30,000 core cycles
gave 6,746 words, which is 4.45 core cycles per word.


Coverage and mutants
====================

The coverage and mutant checks of the sign-off command were run on the RTL and testbench of this
document, with the runs listed above. Lines reached 98.1% (931 of 949) and branches 97.4% (333 of
342). Of the mutants, 27 of 30 in the general draw and 19 of 20 in the control draw were caught,
against bars of 85% and 70%. The twelve runs took 26.5 s together in the bench check. The
gate-level check of the sign-off command then passed all twelve runs, the scan run included, on the
synthesized and final netlists that stood in the build folder, from three random starts and from all
ones. Those netlists were built from the RTL before the assertions and may lag it by other changes.

Two survivors of earlier runs are now caught by new cases.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - #
     - Change, as the mutant check lists it
     - Case
     - Caught by
   * - 21
     - ``wsq_clk_mux`` line 16: scan_clk inverted at pin B1 of the fab root mux
     - every output moves only at a rising edge of scan_clk in scan mode
     - scan
   * - 96
     - ``wsq_die_engine`` line 310: ``state_q == ARM`` stuck at 0 in the logic of sent_q of engine
       16
     - a second channel reset before a credit returns, for every die
     - reset_chan

The mutant check was run again with seeds 2 and 3, which draw other mutants, to see whether the bench
was fitted to the default draw. It was in part: both other draws fall below a bar. Each run had the
command ``signoff run signoff/wsq.toml --only mutants -j 4`` with its own ``--out`` folder, and the
seed given below, on the checkout at commit cdaa492. Later bench changes may move these figures.

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 44

   * - Draw
     - General
     - Control
     - Survivors (general; control)
   * - default
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 11, 13, 22; 95
   * - ``--seed 2``
     - 20 of 30 (66.7%), below the bar, with 2 more proved by the check and 1 set aside
     - 16 of 20 (80%)
     - 0, 4, 9, 15, 19, 20, 21, 22, 24, 25; 93, 102, 105, 106
   * - ``--seed 3``
     - 22 of 30 (73.3%), below the bar
     - 13 of 20 (65%), below the bar
     - 2, 6, 7, 13, 20, 21, 26, 27; 91, 93, 94, 95, 96, 97, 107

Numbers are those of each draw's own list (mutants/mutants.csv of the run), so 22 of the default draw
and 22 of seed 2 are different mutants. Below, a survivor is named by its draw and number (d1 for the
default draw, d2 for seed 2, d3 for seed 3).

Proofs of survivors
-------------------

Each proof applies the mutation as a patch in formal/survivors/ to a copy of rtl/ in the build folder
and compares the copy with rtl/. ``make survivors`` runs the SymbiYosys proofs and ``make
survivors-equiv`` the equivalence checker's. Every target names the result that it expects and fails
on any other.

A SymbiYosys proof reads a context twice, from rtl/ and from the patched copy, and a wrapper drives
both with the same inputs and asserts that their outputs are equal in every step. Clocks are free
inputs under ``multiclock``, so every clock waveform and every phase of an asynchronous reset is
covered, and the cell models of tb/cells/ give the clock gates their latches. Registers and memories
start at zero, so a register that no reset clears starts alike in both copies. Clock-gate latches
start free, except in the d1 13 proofs, where they start at zero too. The engine and FIFO
wrappers hold every reset low through their first steps, in which each clock rises at least twice, and
the reset synchronizer wrapper holds rst_ni low for two steps. A context includes the logic that
drives the mutated module where an argument depends on it, and inputs that come from other blocks are
free. The engine context holds one die engine with the descriptor table and the reset synchronizers of
rst_core_n and rst_chan_n. Its descriptor SRAM is replaced by a stand-in, and
the link data is a free input shared by both copies. That loses nothing, because both copies read the
same address until an output of the engine differs. A PDR result is a proof. A BMC result is bounded
by its number of steps, and a clock cycle takes at least two steps.

Four targets are kept to fail, one for each kind of proof. ``make survivor-d1_95_quiet_unsynced`` and
``make survivor-d1_95_miter_unsynced`` take chan_rst straight from rst_chan_n
(tests/cases/mutants/engine_link_unsynced.sv), and give counterexamples at steps 15 and 17. ``make
survivor-d3_20_fifo_all`` inverts the second stage of every synchronizer of the FIFO, and BMC finds a
difference at step 11. ``make survivor-equiv-scan_out_chain_high`` ties the chain input of the
scan-output gate high (tests/cases/mutants/scan_out_chain_high.patch), and the equivalence checker
finds scan_out_o differing.

.. list-table::
   :header-rows: 1
   :widths: 8 30 44 18

   * - Mutant
     - Change, as the mutant check lists it
     - Outcome
     - Command
   * - d1 22, d2 22, d3 21
     - ``wsq_scan_out`` line 9: scan_mode_i stuck at 1 at pin B of the gate of scan_out_o[10], stuck
       at 0 at that of scan_out_o[0], and inverted at that of scan_out_o[6]
     - Proved equivalent at ``wsq_scan_out`` with chain_i held at 0, the value that every instance in
       ``wsq`` ties it to. At the module's own ports each differs (first difference at scan_out_o, with
       chain_i free). The inversion is written with an INVx1 cell, because the checker takes only cells
       in the candidate.
     - ``make survivor-equiv-d1_22`` (and ``-ports``), likewise d2_22 and d3_21
   * - d1 95
     - ``wsq_die_engine`` line 320: the value after ``if (rst) begin`` stuck at 0, in link_wait_q of
       engine 23
     - Proved equivalent in the engine context. PDR proves that link_wait_q is never 1 in the restart
       state while chan_rst is low, which are the only places that read it, so an engine whose
       link_wait_q stays 0 acts alike. The miter of the engine with its mutant finds no difference
       in 60 steps (bounded, 68 min).
     - ``make survivor-d1_95_quiet``, ``make survivor-d1_95_miter``
   * - d3 96
     - ``wsq_die_engine`` line 337: link_req_o stuck at 0 in the set of link_wait_q of engine 9
     - Proved equivalent as d1 95, with engine 9 in the context. The miter finds no difference in
       60 steps (bounded, 58 min).
     - ``make survivor-d3_96_quiet``, ``make survivor-d3_96_miter``
   * - d1 11, d3 6
     - ``wsq_rst_sync`` line 11: the clock of the first stage inverted, in ``u_rst_reg_core`` and in
       ``u_rst_reg``
     - Not equivalent at the module's ports. BMC counterexample at step 4: rst_ni rises while clk_i
       is high, and the mutant releases rst_o at the first rising edge instead of the second. In
       ``wsq`` both synchronizers clear only the register handshake. A request raised at or after
       the release reaches the core side after two synchronizer stages, when both versions are out
       of reset. A request raised while rst_reg_n is low can see reg_ack_o one reg_clk cycle earlier
       for some phases of the two clocks, but the interface gives the handshake no latency, so the
       testbench cannot judge that from the specification. Listed, with no proof at the top.
     - ``make survivor-d1_11_ports``, ``make survivor-d3_6_ports``
   * - d2 19
     - ``wsq_rst_sync`` line 19: the D pin of the second stage of ``u_rst_fab_core`` stuck at 1
     - Not equivalent at the module's ports. BMC counterexample at step 3: rst_o falls at the first
       rising edge after the release. The core leaves the fill reset one core cycle early, while
       the fab side, released one to two fab cycles after the port, keeps fill_ready_o low until
       both sides have seen each other. Not proved at the top. Listed.
     - ``make survivor-d2_19_ports``
   * - d1 13
     - ``wsq_clk_gate`` line 8: core_clk inverted at the clock pin of the gate of word 0 of the
       channel 3 FIFO
     - Not equivalent at the module's ports. BMC counterexample at step 0: with clk_i high, the
       gated clock of the original is high and that of the mutant low. In the FIFO, word 0 takes its
       data at the falling edge instead of the next rising edge. The FIFO proofs add assumptions
       in the wrapper, each for a reason in the design: the write port changes only as core_clk
       rises, because reload drives it from registers; at most four words are written beyond the
       credits returned since the FIFO was last inactive, because pass select grants no more and
       reload writes only granted words; every reset is held low for four rising edges of each
       clock, far less than the 40 ns of the interface; and scan_en_i is 0, because in shift the
       words are scan flops. PDR decided neither proof. With every output compared it was stopped
       after 28 min, and with chan_data_o and chan_tag_o compared only while chan_valid_o is high
       after 31 min at frame 41. The targets now stop at 30 min and fail. Before the reset length
       was asked for, PDR found a counterexample in 34 steps: a reset pulse of one core cycle left
       the channel side with a stale write pointer, and it read word 0 in the cycle that the
       mutant rewrote it. Listed as undecided.
     - ``make survivor-d1_13_ports``, ``make survivor-d1_13_fifo``, ``make survivor-d1_13_fifo_valid``
   * - d2 20
     - ``wsq_sync_bit`` line 9: the clock of the first stage of ``u_core_live_sync`` in the channel 1
       status FIFO inverted
     - Not equivalent at the module's ports. BMC counterexample at step 2: the output follows d_i
       after one and a half cycles instead of two. stat_ready_o may then rise one chan_clk cycle
       earlier after a core reset. The interface gives no cycle count for that, so no bench check
       from the specification can see it. Not proved at the top. Listed.
     - ``make survivor-d2_20_ports``
   * - d3 20
     - ``wsq_sync_bit`` line 16: meta_qn inverted at the D pin of the second stage of bit 0 of the
       read pointer synchronizer of the channel 3 FIFO
     - Not equivalent at the module's ports (the output is inverted, BMC counterexample at step 1).
       In the FIFO the synchronized pointer is only compared with its own copy of one cycle before,
       so a constant inversion of one bit returns the same credits. Proved equivalent at the ports of
       ``wsq_chan_fifo``, with the four reset synchronizers that drive its clears and every other
       input free (PDR, 8 min 45 s).
     - ``make survivor-d3_20_ports``, ``make survivor-d3_20_fifo``
   * - d2 15, d3 7
     - ``wsq_sram_2048x39`` line 14: ``~scan_mode_i`` stuck at 1 in the chip enable of lane 2 and of
       lane 7 of bank 0
     - Not equivalent: the lane is read and written in scan mode. The assertion in ``wsq_page_bank``
       checks the chip enable of every lane in scan mode, as ``make assert-mutants`` shows with case
       scan_enable, but the mutant check removes assertions. No port check of the testbench sees the
       lane, and no proof was run. Listed.
     - none
   * - d2 21
     - ``wsq_sram_64x28`` line 14: the chip enable of the issue SRAM of the descriptor table stuck at
       1
     - The SRAM also reads while no engine asks. An engine takes the link data only in the cycle after
       an acknowledge, and the read of that cycle is the same in both. No proof was run, because the
       engine context replaces the SRAM. Listed.
     - none

The remaining survivors of seeds 2 and 3 change the logic of the die engines, pass select, slot
allocation, release and a status FIFO. No proof was run on them. Most can change what the ports show,
for example d2 4, which leaves die 1 halted after a resume. Those that a bench case now catches are
listed under `Bench cases for survivors`_ and `Engine and command survivors`_, the others are listed
there with their reasons, and `Both draws on the whole bench`_ gives the draws again with every case.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change, as the mutant check lists it
   * - d2 0
     - ``wsq_die_engine`` line 306: group_q[5] stuck at 0 in ``if (start)``, in the logic of group_q
       of engine 19, which shows from the die's 32nd group on
   * - d3 26
     - ``wsq_die_engine`` line 308: bit 6 of ``head_q + {4'd0, offset}`` stuck at 0, in the logic of
       group_q of engine 2, which shows from the die's 64th group on
   * - d2 4
     - ``wsq.sv`` line 450: ``command_die == 5'(DIE)`` stuck at 0 in resume_i of engine 1 (the halts
       run resumes dies 0 and 15 only)
   * - d2 102
     - ``wsq.sv`` line 451: ``command_die == 5'(DIE)`` stuck at 1 in flush_i of engine 2
   * - d2 93
     - ``wsq_die_engine`` line 252: bit 0 of ``string_q + 3'd1`` inverted, in string_q of engine 19
   * - d2 24
     - ``wsq_die_engine`` line 256: the value after ``step_q <= PASS_FINE;`` stuck at 1 in ``step_q <=
       PASS_MIDDLE;``, in tail_q of engine 22
   * - d2 25
     - ``wsq_slot_alloc`` line 300: bit 1 of the constant inverted in ``inject_a_i == 9'(i)``, in
       flip_mask
   * - d2 9
     - ``wsq_pass_select`` line 151: bit 0 of a constant inverted in ``older_q[i]``, in older
   * - d2 106
     - ``wsq_pass_select`` line 182: ``new_pass[i] & new_pass[j]`` stuck at 1 in ``older_q[i][j] <=
       1'b1;``
   * - d3 95
     - ``wsq_pass_select`` line 183: new_pass[6] stuck at 0 in ``new_pass[i] & new_pass[j]``, in
       older_q
   * - d3 97
     - ``wsq_pass_select`` line 182: rst stuck at 1 as the condition of ``older_q[i][j] <= 1'b1;``
   * - d3 107
     - ``wsq_pass_select`` line 120: ``grant_chan_q == 2'(c)`` stuck at 0, in credit_q
   * - d2 105
     - ``wsq_stat_fifo`` line 129: core_clear stuck at 0 in ``~core_clear``, in rd_valid_o of the
       channel 2 status FIFO
   * - d3 2
     - ``wsq_die_engine`` line 320: bit 3 of the reset value of ptr_word_q of engine 5 inverted
   * - d3 13
     - ``wsq_pkg`` line 71: ptr_slot_q[5] stuck at 0 in ``3'b001 << bank``, in reading_bank_o of
       engine 4
   * - d3 27
     - ``wsq_die_engine`` line 181: ``(state_q == SEND) & ~restart & ~ptr_ok_q`` stuck at 0, in
       take_link of engine 12
   * - d3 94
     - ``wsq_die_engine`` line 181: ``state_q == SEND`` stuck at 0, in take_link of engine 8
   * - d3 91
     - ``wsq_release`` line 169: ``die_q == 5'(d)`` stuck at 1, in done_o
   * - d3 93
     - ``wsq_slot_alloc`` line 404: rst stuck at 1 in the next value of reserve_q

Bench cases for survivors
-------------------------

Five survivors of the list above are caught by cases added to the halts, reset_chan and failure
runs. Each mutation was applied by hand, is kept as a patch in tests/cases/mutants/, and fails its
run in ``make assert-mutants`` with the message given.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - Mutant
     - Change
     - Case
     - Patch and message
   * - d2 9
     - the age of engine 1 against engine 17 is read from the row of engine 0, so both can be granted
       in one cycle, or neither
     - halts: dies 1 and 17 run through all their passes with random ready on channels 0 and 2
       while die 0 is idle
     - d2_9_older_row, a word of die 1 or 17 delivered out of place or with wrong data
   * - d2 25
     - an injection at encoded bit 264 (lane 6, data bit 30) also flips bit 266, and one at bit 266
       flips nothing
     - failure: bit A 264 flipped with bit B 266 named but not enabled, which must be corrected
       (tests/cases/secded.hex)
     - d2_25_inject_bit_a, ``uncorrectable flag 1, expected 0``
   * - d3 91
     - a matched good status of any die also ends the awaited pass of die 5
     - halts: the failed answer of die 5 is held while dies 1 and 17 go through their passes, and
       die 5 may start no pass before its answer
     - d3_91_done_die_5, ``die 5 starts M0 before the status of C0``
   * - d3 93
     - the reservation of die 10 stays 0
     - halts: eight dies hold slots at a window of three with every answer held, seven with two
       groups and die 10 with one. The three free slots are die 10's reservation, so the admission
       check expects the seven not admitted.
     - d3_93_reserve_die_10, ``expected 000400 from the held pages``
   * - d3 97
     - engines 16 and 17 that load a pass in the same cycle keep their earlier order
     - reset_chan: die 17 starts its pass before die 16 and rst_chan_n meets both. The passes are
       issued again together, so die 16's must lead channel 2.
     - d3_97_same_cycle_age, ``die 17 led channel 2 after the reset``

With these cases the mutant check was run again, ``signoff run signoff/wsq.toml --only mutants
--seed N -j 4`` with its own ``--out`` folder. Seed 2 ran on commit a0e3e45, before the held answer of
the halts run moved from die 21 to die 5, which touches none of its mutants. Seed 3 ran on commit
b48c492.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Draw
     - General
     - Control
     - Survivors (general; control)
   * - ``--seed 2``
     - 22 of 30 (73.3%), below the bar, with 2 more proved by the check and 1 set aside
     - 16 of 20 (80%)
     - 0, 4, 15, 19, 20, 21, 22, 24; 93, 102, 105, 106
   * - ``--seed 3``
     - 22 of 30 (73.3%), below the bar
     - 16 of 20 (80%)
     - 2, 6, 7, 13, 20, 21, 26, 27; 94, 95, 96, 107

Four survivors stay open, because no check that follows from the specification can tell them from
the design.

d2 106 keeps older_q[5][9] at 1 in every cycle in which neither engine loads a pass, so engine 5 wins
every contest with engine 9. d3 95 makes engine 6 the older when engines 2 and 6 load a pass in the
same cycle. In both, the two engines are on different channels, which never share a credit, and the
one that loses a contest can be granted in the next cycle, in which the winner is masked. The
interface gives the grant no latency and leaves the order of words of different dies free, so the
bench cannot judge the delay.

d2 105 leaves the read valid of the channel 2 status FIFO ungated in the first core cycle of a clear,
while active_q is still high. With rst_core_n, release is reset in that cycle and takes nothing. With
rst_chan_n, release can take a status word that the FIFO would have dropped, and counts it in
UNMATCHED_STATUS because the engine is restarting. The design gives the same count when the reset
comes one core cycle later, and the interface gives no cycle count from a status handover to
release, so as with d2 20 the bench cannot judge it.

d3 107 drops the test of the previous grant from the credit reload of channel 2. It is equivalent
from reset, though no proof was run. credit_init_q is set only by rst or chan_rst, which clear
grant_valid_q in the same cycle. While credit_init_q is set no engine of channel 2 is legal, so
grant_chan_q names another channel whenever grant_valid_q is high, and the dropped term is always 1.


Engine and command survivors
----------------------------

Four of the survivors above are now caught by cases in the failure and halts runs. Each patch in
tests/cases/mutants/ makes the change by hand in a copy of rtl/, for the die whose engine the mutant
check named, and ``make assert-mutants`` shows the run failing with the message given.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - Case
     - Patch and message
   * - d2 4
     - a resume never reaches the engine of die 1
     - halts: dies 0, 1 and 15 are resumed, and after every command HALTED must have cleared the
       die's own bit and kept every other
     - d2_4_resume_die1, ``after the resume of die 1,``
   * - d2 102
     - the engine of die 2 takes the flush of every die
     - failure: die 2 stays halted while die 8 is flushed and is flushed last
     - d2_102_flush_die2, ``HALTED(2) after the flush of die 8``
   * - d2 93
     - the next string on word line 0 has bit 0 inverted in the engine of die 19
     - failure: at two strings and two word lines die 19 must send C1 after C0
     - d2_93_string_wordline0, ``die 19 delivers C0 where C1 is due``
   * - d2 24
     - the engine of die 22 enters the tail of its block after any middle or fine pass
     - failure: at two strings and two word lines die 22 must send C3 after F0
     - d2_24_tail_early, ``die 22 delivers``

Dies 19 and 22 then fail C1 and C3 and are flushed, so the failure run sends eight more passes on
channel 3. In ``make bench-engines BENCH_ENGINES=24`` it grew from 45 to 83 us of simulated time, and
the halts run from 57 to 60 us.

The mutant check was run again with each seed on commit 60df42d, with the command above and ``-D
flow=`` naming the layout of the main build folder. With seed 2 it caught 22 of 30 in the general draw
(73.3%, below the bar) and 18 of 20 in the control draw (90%), d2 4, 24, 93 and 102 among them. Seed
3 gave 22 of 30 and 13 of 20 as before, because none of its survivors in this group has a case.

The other six survivors of this group are left without a case:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Reason
   * - d2 0, d3 26
     - Group bits above bit 3 reach the ports only in DIE_STATE(d)[16:9] of a halted die, because the
       channel tag and the status word carry four bits. The change shows from group 32 of die 19
       and group 64 of die 2. The coarse pass of group g needs g - S fine statuses of the die, so at
       eight strings and TLC on one plane die 19 must send about 80 passes (30,700 words) and die 2
       about 176 (67,600 words). At one word every 10 ns of a channel that is about 310 us and
       680 us of simulated time, against 1.35 ms for the twelve runs together in the same command
       before these cases, and the gate-level runs repeat it. Not added.
   * - d3 27, d3 94
     - Both force take_link to 0 in engines 12 and 8. take_link is 1 only in SEND with ptr_ok_q low,
       that is after a page ended before the link to the next page was read. The link is asked for at
       the start of the page and served within a few tens of cycles, because each engine asks once a
       page and a descriptor write takes one cycle a page, while a page takes at least 255 cycles at
       one grant every second cycle. A copy of the engine in the build folder that prints every cycle
       of SEND with ptr_ok_q low printed none in the twelve runs at 24 engines. Equivalent from reset by this
       argument, not proved.
   * - d3 2
     - The reset value of ptr_word_q of engine 5 becomes 8. ARM sets it to 0 before any load that
       pass select can grant, and the only earlier load, at a channel reset in ARM, is an empty
       request. Equivalent from reset, not proved.
   * - d3 13
     - Engine 4 reports a read of bank 2 as one of bank 0, so a new page may be placed in the bank
       that it reads. The fill claim then holds back some of its grants. Slot numbers do not reach the
       ports, and the order and timing of words of different dies are free within the bounds that the
       testbench checks, so no check from the specification sees it.

Both draws on the whole bench
-----------------------------

With both sets of cases merged (commit 2986582, all twelve runs passing at 12, 23 and 24 engines),
the mutant check was run once more for each seed, ``signoff run signoff/wsq.toml --only mutants
--seed N -j 3`` with ``-D flow=`` naming the layout of the release run and its own ``--out`` folder:

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 44

   * - Draw
     - General
     - Control
     - Survivors (general; control)
   * - ``--seed 2``
     - 24 of 30 (80%), below the 85% bar, with 2 more proved by the check and 1 set aside
     - 18 of 20 (90%)
     - 0, 15, 19, 20, 21, 22; 105, 106
   * - ``--seed 3``
     - 22 of 30 (73.3%), below the 85% bar
     - 16 of 20 (80%)
     - 2, 6, 7, 13, 20, 21, 26, 27; 94, 95, 96, 107

Every survivor left has its outcome above: proved equivalent (d2 22, d3 20, d3 21, d3 96), not
equivalent at its module's ports with no port check that the specification allows (d2 19, d2 20,
d3 6, d2 105, d2 106, d3 95, d3 13), argued equivalent from reset without a proof (d3 2, d3 27,
d3 94, d3 107), a scan-mode SRAM enable that only an assertion sees (d2 15, d3 7), an SRAM read
with no effect (d2 21), or too long a run to reach (d2 0, d3 26). The general draws of both seeds
stay below the bar of the default draw, so the bench still catches fewer mutants of other draws
than of the one it was improved against; this is listed as a weakness, not a failed check, since
the sign-off command judges the default draw.

In ``make assert-mutants`` the mutant d2_9_older_row fails the halts run on the merged bench with
the double-grant assertion and a delivery without its first-beat flag, not the data message of the
branch where it was added, so its expected message names all three.

Unit tests
==========

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Unit
     - Checks
     - Status
   * - SEC-DED matrix
     - the masks in the encoder and decoder against the generated matrix
     - in the repository
   * - SEC-DED encoder and decoder
     - every single-bit error and sampled double-bit errors in every lane
     - in the repository
   * - channel and status FIFOs
     - order and throughput at random clock ratios, with resets on either side at random times, and no
       word duplicated, reordered or invented after a clear
     - in the repository
   * - fill interface and transfer
     - beat order, the hold of a first beat whose die is not admitted, and dropping until a first beat
     - in the repository
   * - die engine
     - pass order, word and page pointers and page links of one engine against a request register
       model
     - in the repository
   * - reload latency
     - grant to FIFO write for an uncontended grant, failing above seven core cycles. ``make
       check-latency`` builds it on the RTL list of the delivered revision's design description and
       runs it in CI and in ``make signoff``. ``make selftest-latency`` judges the same run against five
       cycles and a copy of the RTL in which no word reaches the FIFO, and both must fail
     - 6 core cycles on revision 1.4 (check-latency)


Protocol models
===============

Two Murphi models in formal/ check the protocol. ``make model`` builds them with rumur and runs each
on four threads under a five-minute limit, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 16 46 26 12

   * - Model
     - Checks
     - Size
     - Status
   * - messages
     - slot ownership, freed slots, pages and passes identified by their tags, the pass order against
       the controller's own table, status completing only its own delivery, reservations and admission,
       and the absence of a state without an enabled rule
     - two dies on one channel, one page a group, two strings, two word lines, W = 4, seven slots,
       pages of two words
     - in the repository
   * - pass select
     - no word granted twice, every word of a delivery granted, no bank read and written at one edge,
       credits within the FIFO depth, the oldest legal request granted, and a wait of engine 1 of at
       most eight cycles
     - three engines, two channels, two banks, passes of two words, a FIFO of two entries
     - in the repository

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Run
     - Disturbances
     - States
     - Time
   * - messages_fill
     - one fill reset, one core reset
     - 1,699,281
     - 27 s
   * - messages_channel
     - one channel reset, one program failure
     - 9,567,516
     - 128 s
   * - pass_select
     - one reset of channel 0
     - 4,385,978
     - 230 s

The models leave out the data bits and the code, the timing of the clock crossings, banks and slot
choice in the message model, the page order within a pass, a second channel's credits and the cap of
eight holding dies. No trace combines a channel reset with a fill or core reset. The pipeline model
resets only channel 0 and only once, does not model the release read or the delivery number, and
watches only engine 1 for starvation. Neither model proves that progress stays possible, because the
liveness check did not finish within ten minutes. The six counterexamples they found are directed
cases of the testbench, and their decisions are stated in the specification and the interface document.


Scan and reset simulations
==========================

A scan shift simulation of the routed netlist in shift mode drives a pattern into each of the twelve
chains and checks that it appears at the chain's output after the chain's length.

A short four-state simulation of the design starts from unknown state and asserts each reset. After
reset, none of the control outputs fill_ready_o, fill_admit_o, chan_valid_o, stat_ready_o and reg_ack_o
may be unknown.

Status: ``make scan-sim`` and ``make check-reset-xsim`` pass on the layouts of 1.0.1 and 1.1 in
signoff_05, the reset simulation on the RTL, the synthesized and the final netlist of each. Revision
1.2 has its own targets, described under `Revision 1.2`_.


Sign-off checks
===============

The sign-off command is configured in signoff/. It runs the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in every mode at the slow and
fast corners with extracted parasitics and the derates, port budgets and skew at the port registers,
slew, capacitance and fanout, placement, routing, antennas, the power grid and static IR drop, and DRC
and LVS. The project writes no copy, wrapper or test of these checks. Every miss stands in
signoff/pending with its figure until it is closed.

CI runs the lock, design and testbench checks with mutants, the flow at full size through detailed
routing, the early check on the placed design, the floorplan check script, and the equivalence proof of
the last netlist against the RTL. A full sign-off rebuilds the block from a clean checkout and runs
outside CI.


Project scripts
===============

These targets are not measured by the sign-off command and have scripts of their own.

.. list-table::
   :header-rows: 1
   :widths: 35 53 12

   * - Target
     - Script
     - Status
   * - hold-buffer share
     - hold buffers inserted by the flow against standard-cell area, on the routed design in both
       modes; on revision 1.3 judged without the spare and tie-pair cells and reported with them
     - passes on the layouts of 1.0.1, 1.1 and 1.2 in the release run of 1.2 (signoff_06), and on
       1.3 (spare_01)
   * - skew and insertion delay
     - per functional domain, at every corner, from the routed clock trees
     - passes on the layouts of 1.0.1, 1.1 and 1.2 in the release run of 1.2 (signoff_06)
   * - SLVT share
     - SLVT cells against all cells of the routed netlist; on revision 1.3 judged without the spare
       and tie-pair cells and reported with them
     - passes on the layouts of 1.0.1, 1.1 and 1.2 in the release run of 1.2 (signoff_06), and on
       1.3 (spare_01)
   * - chain balance
     - lengths of the twelve stitched chains
     - passes on the layouts of 1.0.1, 1.1 and 1.2 in the release run of 1.2 (signoff_06)
   * - floorplan rules
     - utilization, keep-outs in the SRAM channels and gaps, pin sides and order, SRAM orientation,
       chains and routing layers, held against the placed design and the flow settings. It is seen to
       fail once on a copy of a placed design with one SRAM turned.
     - passes on the layouts of 1.0.1, 1.1 and 1.2 in the release run of 1.2 (signoff_06)
   * - clock-pin slew
     - needed only if the constraints set a slew limit on clock paths, then measured at every pin of
       the clock trees at each corner and mode
     - skipped on every layout, because the constraints set no clock-path slew limit
   * - reload latency and throughput
     - the reload latency unit test and the workload figure above
     - in the repository
   * - spare cells (revision 1.3)
     - ``scripts/check_spares.py`` on the synthesized netlist, the routed layout and the database of
       every stage, with ``make selftest-spares``; see Revision 1.3 below
     - passes (spare_01)
   * - released sources
     - ``scripts/released_sources.py`` against ``signoff/released_sources.txt``, with ``make
       selftest-released-sources``
     - passes
   * - spare reach
     - ``doc/spare_reach.py`` prints the specification's tables of the wire to a spare cell, and
       ``make selftest-spare-reach`` gives it a wire RC without the signal setting
     - in the repository


Revision 1.1
============

Revision 1.1 adds the channel hold. Its RTL and testbench changes are patches to the released files.
``make eco-sources`` applies them to copies under ``build/eco/src``, and ``make eco-bench`` runs the
patched bench at 24 engines in Verilator, as the bench check builds it, with ``make eco-bench-12``
and ``make eco-bench-23`` at 12 and 23 engines. The revision has its own sign-off configuration.
The sign-off command allows a bench twelve runs, and the release has twelve, so each hold case runs
inside the release run of its subject. The run takes ``+test=CASE,CASE``, and runs the cases in
turn, each from a reset of its own (``eco/runs.txt``). The release's cases in those runs are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 72 12

   * - Run
     - Cases
     - Status
   * - hold_traffic (in run smoke,hold_traffic)
     - HOLD of one channel set in mid-traffic, with the write never refused. At most four words and
       one beat after reg_ack_o, DRAINED rises, no grant while held, and the other channels go on as
       before. The held passes resume whole when HOLD is cleared, and every page reaches its die in
       order
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_ready_low (in run geometry,hold_ready_low)
     - HOLD set while chan_ready_i of that channel is low, kept low past reg_ack_o and past DRAINED
       (review fault H2)
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_admit (in run strings4,hold_admit)
     - a long hold of one channel while pages of its dies are offered first at the fill port. No die
       of the held channel without slots is admitted, and the other channels keep sending (H3)
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_edges (in run collide,hold_edges)
     - HOLD set and cleared in the cycle of a grant to the channel, and in the cycle of a fill claim
       of the bank of the held pass
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_reset_chan (in run reset_chan,hold_reset_chan)
     - rst_chan_n during a hold of one channel with traffic on the other three. Their passes are
       issued again at once, and those of the held channel wait until HOLD is cleared (H1)
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_reset_core (in run reset_all,hold_reset_core)
     - rst_core_n during a hold clears HOLD and DRAINED
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - hold_pair (in run halts,hold_pair)
     - both dies of a pair on a held channel
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - registers
     - extended with the ID of revision 1.1 and CHAN_HOLD
     - passes at 24, 12 and 23 engines (make eco-bench)
   * - workload
     - extended so that it runs with every HOLD bit clear and meets both throughput goals
     - passes at 24, 12 and 23 engines (make eco-bench)

Every run of the revision passed in Verilator at 24, 12 and 23 engines on the sources of commit
0331210 (make eco-bench, eco-bench-12, eco-bench-23). ``make eco-bench-xsim`` runs the same twelve
runs, the folded hold cases with them, in the four-state simulator at 24 engines; all twelve passed on
the sources of commit 928761c. hold_edges no longer sees inside pass select: it makes 31 holds of channel 1 at
stepped offsets after words at the channel port and after fill beats, and prints their count. A
probe that is not in the repository met all four edges of the change request in the simulator at
12, 18, 23 and 24 engines with seeds 1 to 3, but the two claim edges fall in a window of about
eight holds, and a change in how fills pick banks could lose them without any check failing. The
twelve runs take 25.2 s in a row in Verilator; the sign-off bench check counted 44 s with the
machine loaded, over the 40 s that the sign-off command asks for, which slows its gate-level and
mutant runs but fails no check. ``make eco-assert-mutants`` shows eleven RTL mutants of the revision (hold ignored in
pass select, DRAINED without the credit condition or without HOLD, admission not gated or also
refused to holders, the old identifier, HOLD not reset or reset by rst_reg_n, a CHAN_HOLD write
refused in traffic, DRAINED during credit reload, HOLD lost on a channel reset) each failing its run.
A twelfth, pass select using the register unit's HOLD without the copy, passes every run and is
listed as missed: it only acts one core cycle earlier, and the register port sets no cycle by which a
hold must act. Review fault H4 is covered by timing, not by a run of the bench, as the design review
gives.

The reference model takes the revision as a parameter, 1.0.1 by default, so the existing tests and
the generated expectation files are those of the release. With revision 1.1 it gives the new ID,
CHAN_HOLD, admission under a hold, and a model of pass select, credits and channel ports at word and
beat level in which a reset, a hold or a release can be applied between steps. It bounds counts of
words and beats, not cycles, because reload and the crossings take no time in it. Its tests ran with
``python3 -m pytest model`` on commit cb95264, and 284 passed, 112 of them for revision 1.1. Every new
test was seen to fail on a copy of the model with one change, which was not kept:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Change that makes it fail
   * - test_id_by_revision, test_chan_hold_is_unmapped_in_the_release
     - ID of 1.1 left at 0x5753_0100, or CHAN_HOLD present in 1.0.1
   * - test_chan_hold_fields
     - DRAINED set without HOLD, or DRAINED read in bits [7:4]
   * - test_chan_hold_write_is_never_refused
     - a CHAN_HOLD write ignored while a die holds slots
   * - test_hold_in_mid_traffic
     - pass select ignores HOLD, or takes it one step late
   * - test_hold_bound_with_the_last_beat_waiting
     - DRAINED without the full credit count, or the credit returned when the last beat is taken
       instead of loaded
   * - test_admission_of_a_held_channel
     - admission ignores HOLD, or also refuses a held die that holds slots
   * - test_long_hold_leaves_holder_places_to_the_other_channels
     - admission ignores HOLD
   * - test_rst_core_n_clears_hold_and_drained
     - rst_core_n keeps HOLD
   * - test_rst_chan_n_during_a_hold
     - rst_chan_n clears only the held channel
   * - test_a_held_pass_keeps_the_word_pointer_of_its_pair
     - a held pass gives the word pointer to its partner
   * - test_hold_set_and_cleared_around_a_grant
     - pass select takes HOLD one step late
   * - test_revision_with_hold_clear_matches_the_release
     - revision 1.1 with HOLD clear needs one more unreserved slot to admit a die, or one more credit
       to grant a word

The expectation file of admission has no case with exactly seven dies holding slots, so a change to
the cap of eight holders in revision 1.1 alone was not seen by the comparison of the two revisions.


Revision 1.2
============

Revision 1.2 gates the clock of every SRAM. Its RTL is that of revision 1.1 with the SRAM wrappers,
the page bank, the descriptor table and the top changed and ``wsq_sram_clk_gate`` added.
``make lp-sources`` assembles it under ``build/lp/src`` with the testbench of revision 1.1, which is
not changed for it.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Target
     - What it runs
     - Status
   * - ``make lp-bench``, ``lp-bench-12``, ``lp-bench-23``
     - every run of the testbench of revision 1.1 on the RTL of 1.2, in Verilator as the bench check
       builds it, at 24, 12 and 23 engines
     - all twelve runs pass at each count
   * - ``make lp-check-reset-xsim``
     - the four-state reset simulation of the RTL, the synthesized and the final netlist, with the
       release's reset testbench inside ``wsq_lp_reset_xsim_tb``. The wrapper binds a watcher to
       every SRAM macro model. From 20 ns into the first reset on, each of the 26 clock pins must
       stay 0, neither 1 nor unknown, because the testbench makes no SRAM access, and the wrapper
       fails unless all 26 watchers reported.
     - passes on all three (lp_01, signoff_06)
   * - ``make lp-selftest-reset-xsim``
     - the same wrapper on the RTL of revision 1.1, whose SRAM clocks run on. It must fail with an
       SRAM clock high after reset.
     - fails as expected
   * - ``make lp-duty``, ``lp-duty-selftest``
     - the workload run at 24 engines, twice with the same seed, with a probe bound into both SRAM
       wrappers. The report gives the duty of every SRAM in the sign-off window and in the
       spaced-fill window, and fails unless every clock edge at a macro pin falls in an enabled
       cycle. The selftest shows the report failing on a log with one count line missing.
     - passes (duties under Gated SRAM clocks in the specification)
   * - ``make lp-scan-sim``
     - the scan shift simulation of the final netlist of 1.2 through all twelve chains, with the
       cut-hop case that must fail
     - passes (lp_01, signoff_06)

The sign-off mutant check of revision 1.2 (lp_01) caught 26 of 30 general mutants (86.7%, the bar
is 85%) and 19 of 20 control mutants. The draw is that of the changed design, so its numbers are not
those of the release's draw. Four survivors are the release's d1 11, d1 13, d1 22 and d1 95 under
new numbers (11, 13, 23 and 95), with the same changes and the same outcomes as given under `Proofs
of survivors`_. The fifth, number 21, is new to this draw: ``u_clk_mux_core.func_select`` stuck at
1 at pin A2 of the core root mux. The mux output is then core_clk OR scan_clk while scan_mode_i is
high. The scan procedure stops the functional clocks before scan mode is entered, and the
testbench's scan run stops them low, so the mutant shifts and captures exactly as the design does
there. It would differ only with core_clk stopped high or running in scan mode. The testbench is
that of revision 1.1 and is not changed for it, and no proof was run. Listed. One mutant of the draw
changes a gate enable (number 18, enable_q of bank 2 inverted at the gate of one lane). The lane
then takes no clock edge in the cycles of its reads, and the run failure catches it.

Revision 1.3
============

Revision 1.3 adds spare cells and the tie pairs of the revision byte. Its RTL is that of revision
1.2 with the top and the register interface changed and ``wsq_spare_group`` and ``wsq_rev_ties``
added. ``make spare-sources`` assembles it under ``build/spare/src`` with the testbench of revision
1.2, which is not changed for it. The spare cells drive nothing that the testbench can observe, and
the testbench reads ID, whose revision byte now comes from the tie pairs.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Target
     - What it runs
     - Status
   * - ``make spare-bench``, ``spare-bench-12``, ``spare-bench-23``
     - every run of the testbench on the RTL of 1.3, in Verilator as the bench check builds it, with
       the models of the nine new kit cells in ``tb/cells``, at 24, 12 and 23 engines
     - all twelve runs pass at each count (spare_01)
   * - ``make spare-check-netlist``
     - the synthesized netlist holds 112 groups of 15 cells and the 16 tie-pair cells, every spare
       input is on its own group's tie, and each revision bit is read from its pair: the check
       traces the bit's net forward through logic to ``u_reg_if.rdata_q[i]``
     - passes (spare_01)
   * - ``make spare-check-layout``
     - on the routed layout: the count of each kind, every group cell fixed, every spare input on
       its own group's tie, each revision bit on its pair, and the largest distance from any
       placement site of the strip to a cell of each kind against the reach of 26.4 um
     - passes, 24.3 um at most (spare_01)
   * - ``make spare-check-stages``
     - every spare and tie-pair cell with its cell, place and tie connections, the same in the
       database of every stage from the scan swap to the final views; the scan input, scan enable
       and clock of the spare flops are left out, because the stitch and the clock tree connect them
     - passes on all ten (spare_01)
   * - ``make selftest-spares``
     - the check on two hand-written groups that pass, then with one input moved to the other
       group's tie (layout and stages) and on a netlist that lost a buffer, each of which must fail
     - fails as expected
   * - ``make spare-check-reset-xsim``
     - the four-state reset simulation of the RTL, the synthesized and the final netlist of 1.3
       under the wrapper of revision 1.2 that watches every SRAM clock pin
     - passes on all three (spare_01)
   * - ``make spare-scan-sim``
     - the scan shift simulation of the final netlist through all twelve chains, spare flops
       included, with the cut-hop case that must fail
     - passes (spare_01)
   * - ``make check-released-sources``, ``selftest-released-sources``
     - the files and make settings that build the layouts of 1.0.1, 1.1 and 1.2 against their
       content at 8590041, from ``signoff/released_sources.txt``; the selftest gives it a manifest
       with one wrong sum
     - passes; fails as expected

The sign-off mutant check of revision 1.3 (spare_01) caught 26 of 30 general mutants (86.7%, the bar
is 85%) and 19 of 20 control mutants. The survivors are numbers 11, 13, 21 and 23 of the general
draw and 95 of the control draw, with the same changes as in the draw of revision 1.2 and the same
outcomes as listed there. No mutant of the draw falls inside ``wsq_spare_group`` or
``wsq_rev_ties``. A change of a spare input's tie would show in no output, because no spare output
is read, and ``make spare-check-layout`` catches it on the layout instead. A wrong tie of a revision
bit is caught by the testbench's read of ID.


Revision 1.4
============

Revision 1.4 repairs the admission bit, the fill reset and the register inputs. ``make fix-sources``
assembles its RTL under ``build/fix/src``: the sources of 1.3 with ``wsq``, ``wsq_fill_if``,
``wsq_fill_xfer``, ``wsq_slot_alloc``, ``wsq_release``, ``wsq_reg_if`` and ``wsq_rev_ties`` from
``fix/rtl``. Its testbench is that of 1.3 with the files of ``fix/tb``, which add one case for each
repair, judge ID 0x5753_0102, and follow the fill reset of the interface document: after rst_fab_n
the bridge model presents again only the pages of which the port had not taken every beat, and the
run reset_fill checks that no page is moved past its place. The runs are listed in
``fix/bench_runs.txt``, still twelve, with each new case added to a run of related cases.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Case (run)
     - What it checks
     - On the RTL of 1.3
   * - admit_window (strings4)
     - one die fills its window of W groups at three geometries with no status answered. At the
       first fab edge after the last beat of the page that fills it, fill_admit_o of the die must be
       0, and DIE_STATE never shows more than W x ppg slots
     - fails: the bit is still high
   * - admit_release (halts)
     - a monitor at every fab edge that fill_admit_o never admits a die that the admission rule
       refuses for slots, while a die falls below its reservation by a release among holders whose
       statuses are held, at TLC on two strings and at QLC on two planes. The bridge presents on
       every high bit, and the released die must fill its next group
     - fails: a holder shows admissible
   * - reset_fill_tail (reset_fill)
     - rst_fab_n asserted from 7 core cycles before to 10 core cycles after the edge that takes the
       last beat of a page, with the next page presented back to back, on eight dies; no TAG_ERRORS,
       every page delivered in its place with its data, and LOST_PAGES and STATUS[1] counting only
       the pages that the bridge model had not finished
     - fails with TAG_ERRORS
   * - reg_late (registers)
     - a WINDOW write after a GEOMETRY read, with reg_req_i at the reg_clk edge and one of
       reg_write_i, reg_addr_i or reg_wdata_i 2.8 to 5.0 ns later; WINDOW must read 4 and STATUS[0]
       stay clear
     - fails: WINDOW reads 2

``make fix-bench-selftest`` builds the testbench of 1.4 on the RTL of 1.3 and runs each new case
alone. It passes only if each case fails there with the message of its fault. CI runs it, and the
sign-off configuration wsq_fix runs the whole testbench of 1.4 with coverage and mutants.
