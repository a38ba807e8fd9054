signoff_07: release run of revision 1.3, stopped
================================================

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit 5337a49, with
the locked limits in ``../shared/lock`` beside the clone and ``build/`` linked to an empty folder. It
started at 17:41. A CI run of the same commit ran beside it for its first 15 minutes. The run was
stopped at 20:53, 3 hours and 12 minutes in, during the sign-off of wsq_lp, to free the machine
for the CI run of the final commit before the session ended. The end of the sign-off of wsq_lp, the
sign-off of wsq_spare, their own checks and the final comparisons were not reached. It is therefore
no release run of 1.3, which needs all four configurations signed off in one run.

Rebuilt databases
-----------------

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

Verdicts reached
----------------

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

Not reached
-----------

The verdict of wsq_lp, the sign-off of wsq_spare with the release bars, the own checks of 1.2 and 1.3,
``make check-released-defs`` and ``make check-released-sources``. The whole release run is still to
be made.
