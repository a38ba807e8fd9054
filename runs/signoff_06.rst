signoff_06: release run of release 1.2
======================================

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit 8590041, with the
locked limits in ``../shared/lock`` beside the clone and ``build/`` linked to an empty folder. The
run started at 10:00 and ended at 13:55 (235 minutes), with exit 0. A CI run of a later commit and a
sign-off power run of revision 1.1 ran beside it for part of that time, in other folders.

In one make call it:

1. emptied the build folder, rebuilt release 1.0.1 and revision 1.1 and built revision 1.2 from its
   RTL to the GDS, with the views of all three and their read-back checks (three of three passed);
2. ran the sign-off command on ``signoff/wsq.toml`` with ``--release``, and the own checks of
   release 1.0.1;
3. ran the routed checks and proofs of revision 1.1, the sign-off command on
   ``signoff/wsq_eco.toml`` with ``--release``, and the own checks of revision 1.1;
4. ran the routed checks and proofs of revision 1.2 (``lp-gate``, ``lp-equiv``,
   ``lp-equiv-final``), the sign-off command on ``signoff/wsq_lp.toml`` with ``--release``, and the
   own checks of revision 1.2;
5. compared the final DEFs of 1.0.1 and 1.1 with their released MD5s (``make
   check-released-defs``).

Sign-off command 1.6d. All three verdicts are SIGNOFF PASS. Figures on SRAM paths, SRAM power and IR
drop rest on the typical-only SRAM views and are estimates.

Rebuilt databases
-----------------

====================  ================================  ===================================
Configuration         final DEF MD5                     against
====================  ================================  ===================================
wsq (1.0.1)           9d3ff937b6c55b9e5cedbc98a103ad6c  the released file, byte for byte
wsq_eco (1.1)         f3b6c26ddb3f50ae15b47ab2972bbd29  the released file, byte for byte
wsq_lp (1.2)          645e6adbe1ae05aefa003d57f78e7c5f  the DEF of lp_01, byte for byte
====================  ================================  ===================================

The check's lines::

    PASS released DEF build/flow/wsq/final/wsq.def: MD5 9d3ff937b6c55b9e5cedbc98a103ad6c, as released
    PASS released DEF build/eco/flow/final/wsq.def: MD5 f3b6c26ddb3f50ae15b47ab2972bbd29, as released

Verdict lines
-------------

::

    SIGNOFF PASS wsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wsq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of wsq and wsq_eco are those of signoff_05, and the record check of each passed against
``runs/signoff.csv``. Both lock checks found 0 of 82 locked files missing or changed.

wsq_lp (revision 1.2)
---------------------

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         PASS     3 of 3: 0 of 82 locked files missing or changed; the limits are included
frozen       PASS     4 of 4: ports, pins, pin order and outline with 0 changes against the
                      final DEF of revision 1.1
bench        PASS     19 of 19 items, 12 runs, 31.3 s of simulation
coverage     PASS     lines 98.3% (945 of 961), branches 97.7% (339 of 347)
mutants      PASS     26 of 30 (all, 86.7%, bar 85%), 19 of 20 (control, 95%), default draw
slack        PASS     45 of 45; setup +27.5 ps (func, SS), hold +3.8 ps (FF)
power, ir    PASS     111.6 mW at the workload, TT; VDD 2.34% (16.4 mV), VSS 1.52% (10.6 mV),
                      estimates
goals        PASS     4 of 4: power 111.55 mW (at most 130), 2.775 and 2.81 core cycles per
                      word, die 148,331 um2
record       PASS     30 of 30: every recorded figure within its band of runs/signoff.csv
others       PASS     design, size, structure, crossings, placement, grid, routing, macros,
                      corners, parasitics, clocks, electrical, sdc, constrained, exceptions,
                      gatesim, equiv, rtl, drc (258 rules) and lvs
===========  =======  =====================================================================

Own checks of revision 1.2, on its layout, from the same run::

    PASS hold buffers: 5696 cells, 437.0 um2, 3.99 % of standard-cell area (limit 5.0 %)
    func SS core_clk 13986 sinks 26 SRAMs insertion 357.6 ps skew 50.0 ps: pass
    func TT core_clk 273.7 / 35.6 ps, FF 227.8 / 31.6 ps; fab_clk, chan_clk, reg_clk skew 3.9 to 15.2 ps
    sram func SS: 26 SRAM clock pins lead the mean of their launching registers by 22.1 to 45.0 ps,
      2 outside the aim of 20 to 40 ps
    clocks: 0 failures
    PASS slvt: 411 of 69729 standard cells, 0.59 % (limit 35.0 %)
    PASS reset xsim rtl / synth / final, each with the 26 SRAM clock pins watched
    PASS chains.balance: lengths 1312 to 1313, 0.08 % apart (limit 5 %)
    PASS chains.lockups: 3 tree crossings, each through a lockup latch on the launching tree
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS scan shift case cut_hop.case: chains [5] failed, [5] expected (exit 1)
    floorplan: 21 passed, 0 failed

The proofs of the revision's netlists against its RTL (``lp-equiv`` and ``lp-equiv-final``) came
out EQUIVALENT, and its routed check (``lp-gate``) found no unrouted net, no router violation and
no negative slack.

Against lp_01
-------------

The layout is the file that lp_01 judged, and every figure that lp_01 recorded is equal here; the
record check compared 30 of them. The power of revision 1.1 in the same run is 180.9 mW.

Open
----

- Setup at SS closes by 27.5 ps and hold at FF by 3.8 ps, and the core_clk insertion leaves 22 ps
  to its limit at SS, all on typical-only SRAM views.
- The mutant draw of revision 1.2 catches 26 of 30 general mutants, one fewer than the release's
  draw. Its new survivor is listed in the verification plan under Revision 1.2.
- Two SRAM leads lie 5 ps above the 20 to 40 ps aim.
