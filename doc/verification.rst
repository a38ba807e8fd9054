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
override parameters or reach inside the design. It models the bridge and four channel controllers:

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
crash, and every run has a watchdog. The runs take at most twelve sets of arguments and together fit
within the sign-off command's time for the testbench. They are made on the RTL, on the synthesized and
routed netlists from random start states, and on mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Run
     - Cases
     - Status
   * - smoke
     - a few pages of several dies through every pass
     - planned
   * - geometries
     - TLC and QLC on one and two planes at several string counts, one of them at four strings at its
       lower rate
     - planned
   * - back-pressure
     - random back-pressure on all four channels
     - planned
   * - failures and errors
     - a failed pass with halt, resume and flush, and a corrected and an uncorrectable word set up by
       error injection
     - planned
   * - resets
     - each reset alone in mid-traffic and all together, at the minimum length, from a random start
       state, in each cycle of a transfer between clocks, and an access in the first cycle after each
       reset ends
     - planned
   * - admission
     - a page of a die that cannot be admitted offered ahead of pages of admitted dies
     - planned
   * - registers
     - GEOMETRY and WINDOW written in every order, idle and in traffic, counters and STATUS clearing
     - planned
   * - status
     - a status word that matches no pass, and one for a pass still being sent
     - planned
   * - collisions
     - fills and releases at once on the descriptor table, and evenly spaced fills against reads of
       their bank
     - planned
   * - workload
     - TLC, one plane, one string, eight dies with two on each channel, resident pages of every die
       first, fills at one beat every two core cycles whenever fill_admit_o allows. It prints
       ``FIGURE reload_cycles_per_word`` over a stated window of at least 20,000 core cycles, and gives
       the switching activity for power analysis.
     - planned
   * - latency
     - from a quiet design with one resident group, the core cycles from the status word that ends a
       pass to the first beat of the next pass, printed as a figure and bounded by the reload stages
       plus the crossings
     - planned

Cases are combined into fewer runs where the limit of twelve requires it. Each counterexample of the
protocol models becomes a case of one of these runs.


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
   * - reload latency
     - grant to FIFO write for an uncontended grant, failing above seven core cycles
     - planned


Protocol models
===============

Two Murphi models check the protocol before the control RTL exists. Each must finish within five
minutes on four threads, or is cut down, and ``make model`` runs both outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 42 28 12

   * - Model
     - Checks
     - Size
     - Status
   * - messages
     - fills and admission, issue and delivery numbers, status and release, failure with resume and
       flush, channel reset, fill reset in mid-page and core reset. A message that a state does not
       expect is an error. It checks slot ownership, page identity, pass order and freedom from
       deadlock.
     - two dies, one or two channels, slots for the reservations of two dies plus one, one or two
       pages per group, two strings
     - planned
   * - pass select
     - cycle by cycle, the request registers, age matrix, per-word bank claims, credits, the mask after
       a grant and the registered grant. It checks that no word is granted twice, that no bank is read
       and written in one cycle, that credits stay between 0 and the FIFO depth, that the oldest legal
       request wins, and that no request starves while fills come at most every second cycle.
     - the smallest number of engines, banks and channels at which requests collide
     - planned

The models leave out the data bits and the code, the timing of the clock crossings, and every size
beyond the smallest at which requests collide. What they find, and each decision that their writer had
to take, is added to the specification.


Scan and reset simulations
==========================

A scan shift simulation of the routed netlist in shift mode drives a pattern into each of the twelve
chains and checks that it appears at the chain's output after the chain's length.

A short four-state simulation of the design starts from unknown state and asserts each reset. After
reset, none of the control outputs fill_ready_o, fill_admit_o, chan_valid_o, stat_ready_o and reg_ack_o
may be unknown.

Status: both planned.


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
     - planned
