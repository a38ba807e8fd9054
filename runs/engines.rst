engines: engine counts from 12 to 24
====================================

Cause
-----

The size requirement accepts 12 to 24 die engines, each serving one or two dies, but the RTL stopped
elaboration at any N_ENGINES other than 24. The released block stays at 24.

Change
------

Commit 5d155b0 adds ``wsq_die_pair``, an engine for two dies of one channel, and builds engines
0 to 23 - N_ENGINES from it. The other engines stay ``wsq_die_engine`` under their old instance
names. A two-die engine keeps each die's program order, group ring, pass and delivery number, and
shares one word pointer and one request register in pass select between the two dies. The rules are
in the specification (Operation, Engines with two dies).

The 24-engine netlist
---------------------

The netlist of commit 7a0d829, the last one before the change, was synthesized at 24 engines from a
checkout without local changes and kept as the reference. The netlist of a clean export of commit
aad61ea at 24 engines is the same file, byte for byte (51,691 cells, 15,897 registers), and ``make
equiv-netlists`` proved it equal to the reference, register by register::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register
    by register, assuming control_rule: off (glitches on clocks and resets are not looked for); boxes,
    compared at their pins alone: 26

The target was seen to fail once, on a copy of the reference in which one OR2x2 (``_053518_``) was
replaced by an AND2x2::

    diagnosis: suspect: _053518_ (OR2x2_ASAP7_75t_L) net _016947_, should be the golden's _016947_
    Verdict: NOT-EQUIVALENT (exit 1)

Proofs at 12 engines
--------------------

With N_ENGINES=12 in the environment, synthesis and, since e6ff9d3, the reference of ``make equiv``
both take 12 engines. In the 12-engine build of the Size section below, the synthesized netlist and
the final netlist were both proved equal to the RTL at 12 engines (``make equiv`` and ``make
equiv-final``, verdict EQUIVALENT, exit 0). The 12-engine netlist against the 24-engine RTL gave
NOT-EQUIVALENT (exit 1), as it must. The four-state reset simulation (``make check-reset-xsim`` with
RESET_NETLISTS naming the two 12-engine netlists) passed on both. Its RTL run elaborates 24 engines.

Bench
-----

``make bench-12`` builds the bench as the sign-off bench check does, with N_ENGINES=12 given to the
top, and runs every run of design.json. On a clean export of commit 27df021 all twelve runs ended in
BENCH PASS:

==============================  ==========  ==========
Figure                          12 engines  24 engines
==============================  ==========  ==========
reload_cycles_per_word          2.775       2.775
reload_cycles_per_word_spaced   2.809       2.809
status_to_next_pass_cycles      22.2        22.2
longest_wait_cycles             21,309.7    21,310
strings4_cycles_per_word        3.83        3.83
==============================  ==========  ==========

The 24-engine column is from ``signoff run signoff/wsq.toml -j 4 --only design,bench`` on the same
export (design 14 of 14, bench 19 of 19 items passed). The figures barely move because each channel
is the bottleneck at both counts. In the workload run two dies of each channel share one engine at
12 engines (dies 0 and 1, 6 and 7, 12 and 13, 18 and 19), and the shared word pointer still keeps
every channel busy, since one die sends while the other waits for its status.

The target was seen to fail once, on a copy of ``wsq_die_pair.sv`` with the die bit of the channel
tag inverted. Every run failed, for example::

    BENCH FAIL 5149.120 ns: die 0 delivers C0 before the group was filled

and make stopped with exit status 2.

The control unit tests (``tests/unit/run_control.sh``) run ``tb_die_pair`` on the eight pass-order
cases, with both dies of one engine against the model's order, random fills and random status delays.
All eight pass. The same broken copy failed there on the first word. The reference model's tests
(``python3 -m pytest -q model``) pass, 171 tests.

Size
----

The flow of aad61ea was run through detailed routing at both counts, each from a clean export of that
commit with its own build folder. The export took its tools folder from e6ff9d3, whose change
touches only the equivalence targets:

=========  ===========  =========  ==============  ============  ============  =========  ========  ===
N_ENGINES  Synth cells  Registers  Routed cells    Hold buffers  Setup slack   Hold       Overflow  DRC
=========  ===========  =========  ==============  ============  ============  =========  ========  ===
24         51,691       15,897     68,323          3.56%         +24.1 ps      +8.1 ps    0         0
12         48,871       14,979     64,843          3.46%         +50.1 ps      +8.1 ps    0         0
=========  ===========  =========  ==============  ============  ============  =========  ========  ===

Routed cells are the standard cells of the routed DEF without fill, decap and taps (``make
check-vt``). Slack is the flow's own figure after the repair on extracted wires, not a sign-off run.
The requirement's estimates were about 85,000 instances at 24 and 57,000 at 12. The specification
now gives the planned size from these runs (Sizes and margins, Engine count and size).

Synthesis alone was then run at 16 and 20 engines, and again at 12 and 24, from a clean export of
cdaa492 with its own build folder for each count (``make synth N_ENGINES=16
BUILD=build/engall/flow16 NUM_THREADS=4``). The engine count reaches synthesis from the environment
and is part of the synthesis stamp. The layout was not run at 16 and 20. The 12 and 24 counts are
the same as those of aad61ea:

=========  ===========  =========  ==============  ===========================
N_ENGINES  Synth cells  Registers  Cell area       Age registers in pass select
=========  ===========  =========  ==============  ===========================
12         48,871       14,979     6,809.7 um2     66
16         49,778       15,269     6,958.5 um2     120
20         51,139       15,575     7,125.8 um2     190
24         51,691       15,897     7,259.6 um2     276
=========  ===========  =========  ==============  ===========================

Cell area is the synthesis area less the 81,463.0 um2 of the SRAMs. A two-die engine has 319
registers against 173 for an engine of one die, so each pair saves one word pointer of 27. The rest
of the growth is in pass select, whose age registers (``older_q``) number one for each pair of
engines. The registers therefore grow by 72.5, 76.5 and 80.5 an engine in the three steps. The cells
grow by 227, 340 and 138 an engine, an average of 235, while the cell area grows by 37.2, 41.8 and
33.5 um2 an engine. A straight line between 12 and 24 engines is 33 cells above the count at 16 and
388 below the count at 20.

Wait with two-die engines
-------------------------

A review of the specification showed that a die of a two-die engine can wait behind more than the
five passes that the specification allowed. On a channel with a two-die engine beside engines of one
die, the partner's pass waits behind one pass of each other engine, and those engines load their
next passes before the die can take the word pointer. The specification now allows 2k - 1 passes
ahead of a die of a pair and k - 1 ahead of a die with its own engine, k being the number of engines
of the channel (Operation, Pass select and Engines with two dies). The RTL is unchanged.

Commit 25fcc64 gives every die its own bound in the smoke run. When the engine count leaves a channel
with engines of both kinds, the run then plans that channel's dies alone, one group for each die of
the pair and two for each of the others, so that the other engines stay busy while the pair sends for
its two dies in turn. ``make bench-23`` builds the bench at 23 engines, where channel 0 has the pair of
dies 0 and 1 and four engines of one die. All twelve runs passed at 12 and at 23 engines (``make
bench-12`` and ``make bench-23``), and at 24 engines ``signoff run signoff/wsq.toml -j 4 --only
design,bench`` passed design 14 of 14 and bench 19 of 19 items, all on 25fcc64:

============================================  ==========  ==========  ==========
Figure (core cycles)                          12 engines  23 engines  24 engines
============================================  ==========  ==========  ==========
longest_wait_cycles, every die busy           21,309.7    21,309.7    21,309.7
its bound, five passes ahead                  42,706.8    42,706.8    42,706.8
longest_wait_mixed_cycles, die 0 of the pair  \-          38,357.4    \-
its bound, nine passes ahead                  \-          76,802.3    \-
die with its own engine on channel 0          \-          17,047.7    \-
its bound, four passes ahead                  \-          34,182.9    \-
============================================  ==========  ==========  ==========

The bounds are the testbench's, at its core clock of 901 ps. Die 0 waited 34,560 ns, exactly nine
passes of 384 words at 10 ns, and the longest wait of dies 2 to 5 was exactly four passes, as the
specification now derives. This is still below the old bound,
because that bound counts every word ahead twice, so the old check could not fail at 23 engines. The
other figures did not move at either count (reload_cycles_per_word 2.775, spaced 2.809,
status_to_next_pass_cycles 22.2, strings4_cycles_per_word 3.83). The twelve runs at 24 engines took
25.3 s of simulation wall time together against the limit of 40 s. At 23 engines smoke took 3.9 s
against 3.5 s at 24.

The check was seen to fail once, with ``make bench-23 BENCH_ENGINES_TESTS=smoke
BENCH_ENGINES_ARGS=+wait_passes=4``, which allows every die four passes ahead as if it had an engine
of its own::

    BENCH FAIL 313796.130 ns: mixed channel: die 0 waited 38357.4 core cycles, bound 34182.9 for 4 passes ahead

Die 1 failed in the same way, and make stopped with exit status 2.

Every engine count
------------------

``make bench-all-engines`` runs ``make bench-engines`` at each count of BENCH_ENGINES_COUNTS (12 to
24 unless given), each in its own folder beside BENCH_ENGINES_DIR, and then tables the counts with
``scripts/engines_summary.py``. Each folder records the commit that its bench was built from. From
the count alone the summary derives which dies share an engine and how many passes can be ahead of
each die, as the RTL and the testbench do, and it fails on a missing log, a run that did not end in
BENCH PASS, a missing throughput figure, a missing or unexpected wait line, a missing or wrong line
for a die kind, or a wait over its bound. It is not part of ``make ci``.

First run: the collide run hung at 13 and 14 engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of all thirteen counts, on a clean export of commit c44027a (57 minutes, nearly all of
it in the C++ compile of each count), passed eleven counts and failed two::

    FAIL 13 engines: run collide did not end in BENCH PASS: BENCH FAIL watchdog: run collide still going at 250 us
    FAIL 14 engines: run collide did not end in BENCH PASS: BENCH FAIL watchdog: run collide still going at 250 us

At 13 and 14 engines channel 3 has engines of both kinds, and that is the channel that the status
flood of the collide run fills. The flood holds every fine status of channel 3 until all six are
held, and the testbench's channel handed the statuses of a channel over strictly in order, so a held
status also held back every status queued behind it. With ``+verbose`` at 13 engines, dies 22 and
23, which have engines of their own, send their fine passes first (F2 at 95,919 and 99,759 ns), and
the middle passes of dies 19 and 21 follow at 103,599 and 107,439 ns. Their statuses queued behind
the two held ones and were never handed over, so dies 19 and 21 never reached their fine passes and
only four statuses were ever held. The design had delivered every pass that the statuses allowed, so
this was a wait in the testbench, not a hang of the design. A channel answers each die's status read
on its own, so commit 77b7901 lets statuses that are due pass a held one during the flood
(``pass_held`` of the channel model), and the run then passes at 13 engines. The same commit makes
the wait check print the longest wait of each die kind with its bound, where the summary had only
the slowest die of each count of passes ahead and could give the other kind only an upper limit.

Second run: every count passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All thirteen counts were run again on a clean worktree of commit d488523, in three groups side by
side with three threads each (``make bench-all-engines BENCH_ENGINES_COUNTS="12 15 18 21 24"
BENCH_ENGINES_DIR=build/engall/x NUM_THREADS=3``, and likewise for 13 16 19 22 and 14 17 20 23),
and then tabled together. Every run of every count ended in BENCH PASS::

    engine counts: PASS, 13 counts, 0 problems

Every count gave 2.775 core cycles per word in the workload window and 2.809 with spaced fills. The
waits are the longest of each die kind in the smoke run, in core cycles, each from the bench's line
for that kind, with the die's bound, its passes ahead and the part of the run (B: every die busy,
M: the channel with engines of both kinds planned alone):

=========  ========  ==============================  ==============================
N_ENGINES  Runs      Dies of a pair                  Dies with their own engine
---------  --------  ------------------------------  ------------------------------
\          passing   Wait / bound (ahead, part)      Wait / bound (ahead, part)
=========  ========  ==============================  ==============================
12         12 of 12  21,309.7 / 42,706.8 (5, B)      \-
13         12 of 12  29,833.5 / 59,754.5 (7, B)      12,785.8 / 25,659.1 (3, B)
14         12 of 12  38,357.4 / 76,802.3 (9, B)      17,047.7 / 34,182.9 (4, B)
15         12 of 12  17,047.7 / 42,706.8 (5, B)      21,309.7 / 42,706.8 (5, B)
16         12 of 12  29,833.5 / 59,754.5 (7, M)      21,309.7 / 42,706.8 (5, B)
17         12 of 12  38,357.4 / 76,802.3 (9, M)      17,047.7 / 42,706.8 (5, B)
18         12 of 12  17,047.7 / 42,706.8 (5, B)      21,309.7 / 42,706.8 (5, B)
19         12 of 12  29,833.5 / 59,754.5 (7, M)      21,065.5 / 42,706.8 (5, B)
20         12 of 12  38,357.4 / 76,802.3 (9, M)      21,309.7 / 42,706.8 (5, B)
21         12 of 12  17,047.7 / 42,706.8 (5, B)      21,309.7 / 42,706.8 (5, B)
22         12 of 12  29,833.5 / 59,754.5 (7, M)      21,309.7 / 42,706.8 (5, B)
23         12 of 12  38,357.4 / 76,802.3 (9, M)      21,309.7 / 42,706.8 (5, B)
24         12 of 12  \-                              21,309.7 / 42,706.8 (5, B)
=========  ========  ==============================  ==============================

The longest waits are whole passes of 384 words at 10 ns: seven passes (26,880 ns) for a die of a
pair on a channel of four engines, nine on a channel of five, three and four for a die with its own
engine on those channels, and five on a channel of six engines or of three pairs. Some longest waits
are shorter than the passes that the bound allows: four passes (17,047.7) for the dies of a pair at
15, 18 and 21 engines and for the dies with their own engine at 17, and 21,065.5 at 19. The run did
not put the full count of passes ahead of those dies; why was not traced. No wait exceeds 2k - 1
passes for a die of a pair or k - 1 for a die with its own engine, as the specification derives, and
every wait is at most 49.9% of its bound.

The summary was seen to fail on the kept bad input ``tests/cases/engines/missing_figure_23``, whose
workload log lacks the spaced figure::

    FAIL 23 engines: FIGURE reload_cycles_per_word_spaced found 0 times, expected once
    engine counts: FAIL, 1 counts, 1 problems

``python3 -m pytest -q tests/test_engines_summary.py`` (part of ``make test-scripts``) passes nine
tests, among them that bad input, a missing log, a failed run, a wait over its bound, a missing
wait line, a missing die-kind line, a count where both kinds have five passes ahead, and the logs of
23 engines read as 24.

Not checked
-----------

Sign-off runs only at 24 engines, so the coverage, mutant and gate-level checks never elaborate
``wsq_die_pair``. On the export of 27df021 they still pass at 24 with the new file in the design's
list (coverage 3 of 3 and mutants 2 of 2 items, with no mutant drawn in ``wsq_die_pair``), and the
control survivor 95 in ``wsq_die_engine`` (reset of ``link_wait_q``) is the same as before the
change. Its checks are the bench at 12 and at every count up to 24, the control unit tests and the
equivalence proofs at 12. The 12-engine layout was routed but not taken through sign-off, and the
layout at 12 is not a deliverable. The collide run fails at 13 and 14 engines on the status flood of
the testbench described above, so status collisions on a channel with engines of both kinds are not
checked. No run comes near the half of the bound that allows for words of younger passes sent
first, which rests on the argument in the specification alone. Synthesis at 16 and 20 engines was
not proved equal to the RTL, and the layout was not run at those counts.

``wsq_die_pair`` repeats the program-order, ring and pass logic of ``wsq_die_engine`` for each of its
two dies instead of instantiating a shared unit. That keeps the one-die engines, and so the 24-engine
netlist, exactly as they were, which the proof above relies on. Merging the two into one unit would
need a new proof of the 24-engine netlist and a new bench run at 12.
