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

Not checked
-----------

Sign-off runs only at 24 engines, so the coverage, mutant and gate-level checks never elaborate
``wsq_die_pair``. On the export of 27df021 they still pass at 24 with the new file in the design's
list (coverage 3 of 3 and mutants 2 of 2 items, with no mutant drawn in ``wsq_die_pair``), and the
control survivor 95 in ``wsq_die_engine`` (reset of ``link_wait_q``) is the same as before the
change. Its checks are the bench at 12, the control unit tests and the equivalence proofs
at 12. The 12-engine layout was routed but not taken through sign-off, and the layout at 12 is not a
deliverable. The bound on a pass's wait with every die busy is derived in the specification for one
die per engine and argued there for two. The bench's check of that bound passed at 12.
