signoff_05: release run of release 1.1
======================================

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit 525f7bf, with the
locked limits in ``../shared/lock`` beside the clone and ``build/`` linked to an empty folder. The
run started at 04:04 and ended at 06:31 (147 minutes), with exit 0. A four-state run of the
revision's bench (``make eco-bench-xsim``, about 20 s) ran beside it once, in another checkout.

In one make call it:

1. emptied the build folder, rebuilt release 1.0.1 from synthesis to the GDS and built the views of
   both configurations with their read-back checks;
2. ran the sign-off command on ``signoff/wsq.toml`` with ``--release`` and without ``--record``, and
   the project's own checks of release 1.0.1;
3. made revision 1.1 on the routed database (``eco-gds``), ran its routed checks (``eco-gate``) and
   its proofs (``eco-equiv``, ``eco-equiv-final``);
4. ran the sign-off command on ``signoff/wsq_eco.toml`` with ``--release``, and the own checks of
   the revision.

Sign-off command 1.6d. Both verdicts are SIGNOFF PASS. Figures on SRAM paths, SRAM power and IR drop
rest on the typical-only SRAM views and are estimates.

Rebuilt databases
-----------------

- The routed DEF of release 1.0.1 (``5_2_route.def``) and the final DEF have MD5
  9d3ff937b6c55b9e5cedbc98a103ad6c, the figure of runs/router_commands.rst: the released database
  rebuilt byte for byte.
- The final DEF of revision 1.1 has MD5 f3b6c26ddb3f50ae15b47ab2972bbd29. It is the same file as the
  revision's DEF that signoff_04 judged, built in another folder from the same layout inputs.

wsq (release 1.0.1)
-------------------

Verdict line::

    SIGNOFF PASS wsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         PASS     2 of 2: 0 of 54 locked files missing or changed; the limits are included
bench        PASS     19 of 19 items, 12 runs, 35.8 s of simulation
coverage     PASS     lines 98.3%, branches 97.7%
mutants      PASS     27 of 30 (all, 90%), 19 of 20 (control, 95%), default draw
slack        PASS     45 of 45; setup +50.7 ps (func, SS), hold +3.2 ps (FF)
power, ir    PASS     180.9 mW at the workload, TT; VDD 2.08% (14.6 mV), VSS 1.74% (estimates)
goals        PASS     3 of 3: 2.775 and 2.809 core cycles per word, die 148,331 um2
record       PASS     22 of 22: every recorded figure within its band of runs/signoff.csv
others       PASS     design, size, structure, crossings, placement, grid, routing, macros,
                      corners, parasitics, clocks, electrical, sdc, constrained, exceptions,
                      gatesim, equiv, rtl, drc (258 rules on 302 windows) and lvs
===========  =======  =====================================================================

Coverage is higher than in signoff_03 (98.1%, 97.4%) because the bench has grown since b6c342d; the
record check compared it with runs/signoff.csv and passed.

Own checks of release 1.0.1, from the same run::

    PASS hold buffers: 5596 cells, 431.4 um2, 3.95 % of standard-cell area (limit 5.0 %)
    func SS core_clk 13978 sinks 26 SRAMs insertion 347.4 ps skew 50.2 ps: pass (TT 37.3, FF 32.7)
    clocks: 0 failures
    PASS slvt: 562 of 69359 standard cells, 0.81 % (limit 35.0 %)
    PASS reset xsim rtl / synth / final
    PASS openroad commands: 4105 commands in 32 files, 27 of them stand-ins from tools/router_procs.tcl
    PASS chains.balance: lengths 1312 to 1313, 0.08 % apart (limit 5 %)
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS scan shift case cut_hop.case: chains [5] failed, [5] expected (exit 1)

wsq_eco (revision 1.1)
----------------------

The ECO stage's routed check (``eco-gate``) found no unrouted net and no router violation, and
reported setup +22.6 ps at SS and hold +5.6 ps at FF in its own extraction. The proofs of the
equivalence checker, in the same run:

- the revision's synthesized netlist against the patched RTL (``eco-equiv``): equivalent, with
  registers matched by the checker, not paired one to one;
- the start netlist with the difference made (``eco-diff-proof``) and the final netlist
  (``eco-equiv-final``) against the synthesized netlist: equivalent, register by register, with
  scan_en_i held at 0.

Verdict line::

    SIGNOFF PASS wsq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         PASS     2 of 2: 0 of 54 locked files missing or changed; the limits are included
frozen       PASS     8 of 8: ports, pins, pin order, outline, placement, M8, V8 and M9 with
                      0 changes against the released DEF
bench        PASS     19 of 19 items, 12 runs, 33.2 s of simulation
coverage     PASS     lines 98.3% (945 of 961), branches 97.7%
mutants      PASS     27 of 30 (all, 90%), 19 of 20 (control, 95%), default draw
slack        PASS     45 of 45; setup +30.2 ps (func, SS, u_rst_chan_core.u_sync to
                      u_pass_select.credit_q[1][2]), hold +3.4 ps (FF, bank 1 code_q[38] to
                      an SRAM write-data pin)
power, ir    PASS     180.9 mW at the workload, TT; VDD 2.06% (14.4 mV), VSS 1.75% (estimates)
goals        PASS     6 of 6: 2.775 and 2.81 core cycles per word, die 148,331 um2,
                      cells_added 561 (at most 569), cells_moved 0 (at most 0),
                      nets_rerouted 1,217 (at most 1,598)
record       PASS     30 of 30: every recorded figure within its band of runs/signoff.csv,
                      the hold figures of the bench among them
others       PASS     design, size (52,000 cells), structure, crossings, placement, grid,
                      routing, macros, corners, parasitics, clocks, electrical, sdc,
                      constrained, exceptions, gatesim, equiv, rtl, drc (258 rules on 302
                      windows) and lvs
===========  =======  =====================================================================

Hold figures of the bench with their runs: at most 4 words and 16 beats after reg_ack_o across the
hold runs (2 words and 8 beats in traffic), DRAINED after 155.4 to 255.3 cycles, the other
channels at 11.1 cycles per word while one is held, passes issued again 35.5 cycles after a channel
reset, 31 holds in hold_edges.

The rtl check of both configurations notes that 18 of about 49,400 compare points, the free-slot
count of the slot allocator, rest on 20,000 random cycles and not on a proof. The check passes with
that note; the equivalence checker proves the revision's synthesized netlist equal to the patched
RTL as a whole (``eco-equiv``).

Own checks of revision 1.1, on the ECO'd layout, from the same run::

    PASS hold buffers: 5596 cells, 431.4 um2, 3.93 % of standard-cell area (limit 5.0 %)
    func SS core_clk 13986 sinks 26 SRAMs insertion 347.9 ps skew 50.4 ps: pass
    func TT core_clk 264.3 / 37.0 ps, FF 218.6 / 32.5 ps; fab_clk, chan_clk, reg_clk skew 4.5 to 14.4 ps
    clocks: 0 failures
    PASS slvt: 702 of 69920 standard cells, 1.00 % (limit 35.0 %)
    PASS reset xsim rtl / synth / final (patched RTL, revision's synthesized and final netlists)
    PASS chains.balance: lengths 1312 to 1320, 0.61 % apart (limit 5 %)
    PASS chains.coverage: 15753 of 15753 scan flops on chains, 0 repeated
    PASS chains.lockups: 3 tree crossings, each through a lockup latch on the launching tree
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS scan shift case cut_hop.case: chains [5] failed, [5] expected (exit 1)
    floorplan: 21 passed, 0 failed (outline frozen, macros, keep-outs, 818 pins in order, layers)

The floorplan check's scan.chains item says "not checked, the chains are not stitched at this
stage"; the chain check above covers the stitched chains.

Against signoff_04
------------------

Every figure of revision 1.1 that signoff_04 recorded is equal here (the record check compared 30
of them): setup +30.2 ps, hold +3.4 ps, power, drop, coverage, mutants, the frozen figures and the
bench's hold and throughput figures. The bench's 12 runs took 33.2 s of simulation, under the 40 s
that the sign-off command asks for; signoff_04 counted 41 to 47 s with the machine loaded.

At SS, 9 of the 26 SRAM clock pins lead their launching registers by less than the 20 to 40 ps
aim (7 in release 1.0.1); the range is 6.8 to 38.9 ps in both. The aim is not a limit.

Read in the logs of this run, and open
--------------------------------------

- The ECO's incremental global route of the 1,061 nets reported an overflow of 7 tracks and then
  rerouted those nets with their neighbours in up to three passes, with no figure printed after
  them. The repair step warned that the global routes it held overflowed their gcell edges by 43
  tracks; its rounds were all undone. Detailed routing ended with 0 violations, and the sign-off
  DRC, routing and LVS checks passed, so no check fails on it, but the ECO's global-route overflow
  is not measured to zero.
- The setup margin at SS is +30.2 ps in sign-off (+22.6 ps in the ECO stage's own extraction),
  against +50.7 ps in release 1.0.1; the register read data and the grant and credit loop carry
  it (run record eco_01).
- Hold at FF closes by 3.4 ps into an SRAM write-data pin, a release path, on typical-only SRAM views.
- 196 removed gates stay in the layout as unused cells, because the frozen placement keeps every
  start cell.
