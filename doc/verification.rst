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
       commands refused for a die not halted and for a flush during a fill of the die
     - in the repository
   * - halts
     - every die fails its first coarse pass during a channel reset and is resumed or flushed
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
       first reset.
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

Four mutants survive. None changes what the ports show from a reset on, for the reasons below. The
sign-off command's own proof did not decide any of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - #
     - Change, as the mutant check lists it
     - Reason
   * - 11
     - ``wsq_rst_sync`` line 11: core_clk inverted at the clock pin of the first stage of
       ``u_rst_reg_core``
     - The first stage samples on the falling edge, so the core's view of rst_reg_n is released
       one core cycle earlier when the port rises in the high phase of core_clk, and in the same
       cycle otherwise. That is the behaviour of the unchanged design for a port released up to
       one cycle earlier, which an asynchronous reset allows. Only the settling time of the first
       stage is shorter, and simulation does not model it.
   * - 13
     - ``wsq_clk_gate`` line 8: core_clk inverted at the clock pin of the gate of word 0 of the
       channel 3 FIFO
     - The gate latches its enable in the high phase and clocks the word at the falling edge, so
       the word takes the same data and enable half a cycle earlier. The channel side reads the
       word only behind the write pointer, which still moves at the next rising edge, and the core
       writes a word only after the synchronized read pointer has freed it. Only the timing of the
       half-cycle path differs.
   * - 22
     - ``wsq_scan_out`` line 9: scan_mode_i stuck at 1 at the gate of scan_out_o[10]
     - The RTL ties the gate's chain input low, so the output is 0 whatever the other input is.
       After stitching the mutant would drive scan_out_o in func. The testbench's check of
       scan_out_o covers that only in the gate-level runs of the final netlist.
   * - 95
     - ``wsq_die_engine`` line 320: the next value of link_wait_q of engine 23 stuck at 0
     - link_wait_q is read only in the restart state together with a low chan_rst. It is 1 only in
       the cycle after a link acknowledge, which needs the sending state. An engine leaves the
       sending state for the restart state only because chan_rst rose during that cycle, and the
       reset synchronizer then holds chan_rst for at least the following cycle, so link_wait_q is
       0 again before chan_rst can be low. The register never changes the state, the delivery
       number or the pointers.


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
     - grant to FIFO write for an uncontended grant, failing above seven core cycles
     - in the repository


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

Status: both in the repository, as ``make scan-sim`` and ``make check-reset-xsim``. Neither was
run for the figures of this document.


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
     - hold buffers inserted by the flow against standard-cell area, on the routed design in both modes
     - planned
   * - skew and insertion delay
     - per functional domain, at every corner, from the routed clock trees
     - planned
   * - SLVT share
     - SLVT cells against all cells of the routed netlist
     - planned
   * - chain balance
     - lengths of the twelve stitched chains
     - planned
   * - floorplan rules
     - utilization, keep-outs in the SRAM channels and gaps, pin sides and order, SRAM orientation,
       chains and routing layers, held against the placed design and the flow settings. It is seen to
       fail once on a copy of a placed design with one SRAM turned.
     - planned
   * - clock-pin slew
     - needed only if the constraints set a slew limit on clock paths, then measured at every pin of
       the clock trees at each corner and mode
     - planned
   * - reload latency and throughput
     - the reload latency unit test and the workload figure above
     - in the repository
