signoff_07: release run of release 1.3
======================================

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit 8c8b6be, with the
locked limits in ``../shared/lock`` beside the clone and ``build/`` linked to an empty folder. The
run started at 21:29 and ended at 02:00 (272 minutes), with exit 0. Nothing else ran on the machine
beside it. A first attempt on commit 5337a49 was stopped before its end; it is recorded below under
"First attempt, stopped". The commits from 5337a49 to 8c8b6be add run records, documents and a
hold-buffer check that also counts the hold cells of the routed repair; they change no file that a
layout or a sign-off reads, and all four final DEFs came out the same in both runs.

In one make call it:

1. emptied the build folder, rebuilt release 1.0.1 and revisions 1.1 and 1.2, and built revision
   1.3 from its RTL to the GDS, with the views of all four and their read-back checks (four of four
   passed);
2. ran the sign-off command on ``signoff/wsq.toml`` with ``--release``, and the own checks of
   release 1.0.1;
3. ran the routed checks and proofs of revision 1.1, the sign-off command on
   ``signoff/wsq_eco.toml`` with ``--release``, and the own checks of revision 1.1;
4. ran the routed checks and proofs of revision 1.2, the sign-off command on
   ``signoff/wsq_lp.toml`` with ``--release``, and the own checks of revision 1.2;
5. ran the routed checks and proofs of revision 1.3 (``spare-gate``, ``spare-equiv``,
   ``spare-equiv-final``), the sign-off command on ``signoff/wsq_spare.toml`` with ``--release``,
   and the own checks of revision 1.3, the spare checks among them;
6. compared the final DEFs of 1.0.1, 1.1 and 1.2 with their released MD5s (``make
   check-released-defs``), and every file and make setting that builds them with its content at
   8590041 (``make check-released-sources``).

Sign-off command 1.6d. All four verdicts are SIGNOFF PASS. Figures on SRAM paths, SRAM power and IR
drop rest on the typical-only SRAM views and are estimates.

Rebuilt databases
-----------------

====================  ================================  ===================================
Configuration         final DEF MD5                     against
====================  ================================  ===================================
wsq (1.0.1)           9d3ff937b6c55b9e5cedbc98a103ad6c  the released file, byte for byte
wsq_eco (1.1)         f3b6c26ddb3f50ae15b47ab2972bbd29  the released file, byte for byte
wsq_lp (1.2)          645e6adbe1ae05aefa003d57f78e7c5f  the released file, byte for byte
wsq_spare (1.3)       ab950861e10a4c588c47acf4520e37ea  the DEF of spare_01, byte for byte
====================  ================================  ===================================

The lines of the two comparisons at the end of the run::

    PASS released DEF build/flow/wsq/final/wsq.def: MD5 9d3ff937b6c55b9e5cedbc98a103ad6c, as released
    PASS released DEF build/eco/flow/final/wsq.def: MD5 f3b6c26ddb3f50ae15b47ab2972bbd29, as released
    PASS released DEF build/lp/flow/final/wsq.def: MD5 645e6adbe1ae05aefa003d57f78e7c5f, as released
    PASS released sources 1.0.1: 47 files and 26 settings as at 8590041
    PASS released sources 1.1: 63 files and 32 settings as at 8590041
    PASS released sources 1.2: 65 files and 33 settings as at 8590041

Verdict lines
-------------

::

    SIGNOFF PASS wsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of wsq, wsq_eco and wsq_lp are those of signoff_06 (setup +50.7, +30.2 and +27.5 ps;
hold +3.2, +3.4 and +3.8 ps; power 180.9, 180.9 and 111.6 mW), and the record check of each passed
against ``runs/signoff.csv``. Each lock check found 0 of 95 locked files missing or changed.

wsq_spare (revision 1.3)
------------------------

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         PASS     3 of 3: 0 of 95 locked files missing or changed; no pending row; the
                      limits are included
frozen       PASS     4 of 4: ports, pins, pin order and outline with 0 changes against the
                      final DEF of revision 1.2
bench        PASS     19 of 19 items, 12 runs, 32.7 s of simulation
coverage     PASS     lines 98.3%, branches 97.7%
mutants      PASS     26 of 30 (all, 86.7%, bar 85%), 19 of 20 (control, 95%), default draw;
                      survivors 11, 13, 21, 23 and 95, none inside the spare wrappers
slack        PASS     45 of 45; setup +18.5 ps (func, SS), hold +2.2 ps (FF)
power, ir    PASS     112.4 mW at the workload, TT; VDD 1.44% (10.0 mV), estimates
goals        PASS     4 of 4: power 112.42 mW (at most 130), 2.775 and 2.81 core cycles per
                      word, die 148,331 um2
record       PASS     30 of 30: every recorded figure within its band of runs/signoff.csv
drc          PASS     258 rules, 0 violations; GDS wires and cells equal to the database
others       PASS     design, size, structure, crossings, placement, grid, routing, macros,
                      corners, parasitics, clocks, electrical, sdc, constrained, exceptions,
                      gatesim, equiv, rtl and lvs
===========  =======  =====================================================================

Own checks of revision 1.3, on its layout, from the same run::

    PASS hold buffers: 5783 cells, 446.6 um2, 4.07 % of standard-cell area without 1,696 left-out cells (3.99 % with them) (limit 5.0 %)
    func SS core_clk 14210 sinks 26 SRAMs insertion 367.6 ps skew 52.7 ps: pass
    func TT core_clk 279.8 / 40.0 ps, FF 234.7 / 37.1 ps: pass
    sram func SS: 26 SRAM clock pins lead the mean of their launching registers by 0.9 to 37.8 ps, 13 outside the aim of 20 to 40 ps
    clocks: 0 failures
    PASS slvt: 991 of 69039 standard cells without 1,696 left-out cells, 1.44 % (1.40 % with them) (limit 35.0 %)
    PASS reset xsim rtl / synth / final
    PASS chains.balance: lengths 1329 to 1334, 0.38 % apart (limit 5 %)
    PASS chains.coverage: 15977 of 15977 scan flops on chains, 0 repeated
    PASS chains.lockups: 3 tree crossings, each through a lockup latch on the launching tree
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS scan shift case cut_hop.case: chains [5] failed, [5] expected (exit 1)
    floorplan: 21 passed, 0 failed
    PASS spares: 112 groups of 15 cells and 8 tie pairs, 1696 cells
    PASS spares: every group cell FIXED, every tie pair placed
    largest distance of any kind 24.30 um (bound 26.4 um)
    PASS stage build/spare/flow/final/wsq.def: 1696 spare cells as in build/spare/flow/2_3_scan.def
    PASS spares: all checks

The netlist and layout spare checks also traced each revision bit from its tie pair to
``u_reg_if.rdata_q``, three to five cells before the register, and found every spare input on its
own group's tie cell. The stage check compared the spare cells of all ten stage databases. The
proofs of the revision's netlists against its RTL came out EQUIVALENT, its routed check found no
unrouted net, no router violation and no negative slack, and its views passed their read-back
(``PASS readback func ss``: setup slack 31.75 ps, hold slack 26.09 ps on the views alone).

The own checks of releases 1.0.1, 1.1 and 1.2 in the same run gave the lines of signoff_06: hold
buffers 3.95%, 3.93% and 3.99%, SLVT 0.81%, 1.00% and 0.59%, chains 1312 to 1313, 1312 to 1320
and 1312 to 1313, clocks 0 failures, every reset simulation and scan shift passing, and the
floorplan checks of 1.1 and 1.2 at 21 of 21.

Against spare_01
----------------

The layout is the file that spare_01 judged, and every figure that spare_01 recorded is equal here;
the record check compared 30 of them.

Open
----

- Setup at SS closes by 18.5 ps and hold at FF by 2.2 ps, against 27.5 and 3.8 ps in 1.2, on
  typical-only SRAM views.
- 13 of 26 SRAM clock leads at SS are below the 20 to 40 ps aim (the aim is no limit).
- The bench of 1.3 at 12 and 23 engines is outside this run and CI; it passed once in spare_01.

First attempt, stopped
----------------------

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit 5337a49, with
the locked limits in ``../shared/lock`` beside the clone and ``build/`` linked to an empty folder. It
started at 17:41. A CI run of the same commit ran beside it for its first 15 minutes. The run was
stopped at 20:53, 3 hours and 12 minutes in, during the sign-off of wsq_lp, to free the machine
for the CI run of the final commit before the session ended. The end of the sign-off of wsq_lp, the
sign-off of wsq_spare, their own checks and the final comparisons were not reached. It is therefore
no release run of 1.3, which needs all four configurations signed off in one run.

First attempt: rebuilt databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run emptied the build folder, rebuilt releases 1.0.1, 1.1 and 1.2 and built revision 1.3 from
its RTL to the GDS, with the views of all four and their read-back checks (four of four passed). The
final DEFs, read in the run's build folder after it had built them:

====================  ================================  ===================================
Configuration         final DEF MD5                     against
====================  ================================  ===================================
wsq (1.0.1)           9d3ff937b6c55b9e5cedbc98a103ad6c  the released file, byte for byte
wsq_eco (1.1)         f3b6c26ddb3f50ae15b47ab2972bbd29  the released file, byte for byte
wsq_lp (1.2)          645e6adbe1ae05aefa003d57f78e7c5f  the released file, byte for byte
wsq_spare (1.3)       ab950861e10a4c588c47acf4520e37ea  the DEF of spare_01, byte for byte
====================  ================================  ===================================

First attempt: verdicts reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS wsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both with ``--release``, so the lock check compared the limits with the locked copies and the record
check compared each configuration's figures with ``runs/signoff.csv``. The own checks of both passed
in the same run::

    PASS hold buffers: 5596 cells, 431.4 um2, 3.95 % of standard-cell area (limit 5.0 %)
    PASS slvt: 562 of 69359 standard cells, 0.81 % (limit 35.0 %)
    PASS chains.balance: lengths 1312 to 1313, 0.08 % apart (limit 5 %)
    PASS hold buffers: 5596 cells, 431.4 um2, 3.93 % of standard-cell area (limit 5.0 %)
    PASS slvt: 702 of 69920 standard cells, 1.00 % (limit 35.0 %)
    PASS chains.balance: lengths 1312 to 1320, 0.61 % apart (limit 5 %)

with the clock checks (0 failures), the four-state reset simulation of RTL, synthesized and final
netlists and the scan shift of all twelve chains with the cut-hop case failing as it must, for 1.0.1
and 1.1 in turn, the OpenROAD command check, the floorplan check of 1.1 (21 of 21) and the routed
checks and proofs of 1.1 (all EQUIVALENT).

When the run was stopped, the sign-off of wsq_lp had passed lock, size, structure, placement,
design, frozen, crossings, grid, lvs, parasitics, electrical, slack (45 of 45), corners, bench,
power, constrained, clocks, exceptions, sdc, routing, coverage, ir, macros, equiv, rtl and gatesim,
and had failed none. drc, mutants, goals and record were still running.

First attempt: not reached
~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict of wsq_lp, the sign-off of wsq_spare with the release bars, the own checks of 1.2 and 1.3,
``make check-released-defs`` and ``make check-released-sources``. All of them were reached and
passed in the run of 8c8b6be above.
