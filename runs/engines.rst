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

Not checked
-----------

Sign-off runs only at 24 engines, so the coverage, mutant and gate-level checks never elaborate
``wsq_die_pair``. On the export of 27df021 they still pass at 24 with the new file in the design's
list (coverage 3 of 3 and mutants 2 of 2 items, with no mutant drawn in ``wsq_die_pair``), and the
control survivor 95 in ``wsq_die_engine`` (reset of ``link_wait_q``) is the same as before the
change. Its checks are the bench at 12, the control unit tests and the equivalence proofs
at 12. The 12-engine layout was routed but not taken through sign-off, and the layout at 12 is not a
deliverable. The wait bound is checked at 12, 23 and 24 engines only, so a channel with two pairs
and two engines of one die (13, 16, 19 and 22 engines) is not run. No run comes near the half of the
bound that allows for words of younger passes sent first, which rests on the argument in the
specification alone.

``wsq_die_pair`` repeats the program-order, ring and pass logic of ``wsq_die_engine`` for each of its
two dies instead of instantiating a shared unit. That keeps the one-die engines, and so the 24-engine
netlist, exactly as they were, which the proof above relies on. Merging the two into one unit would
need a new proof of the 24-engine netlist and a new bench run at 12.
