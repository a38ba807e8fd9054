signoff_03: release run of release 1.0.1
========================================

``make release SIGNOFF_JOBS=6 NUM_THREADS=8`` was run from a clean clone of commit b6c342d, with the
locked limits in ``../shared/lock`` beside the clone. It emptied the flow's build folder, rebuilt the
layout from synthesis to the GDS, built the hand-off views with their read-back check, ran the
sign-off command on every check with ``--release`` and without ``--record``, and then ran the
project's own checks. The verdict was SIGNOFF PASS, and every own check passed (make exit 0). The run
took 72 minutes, from 16:54 to 18:06, while two bench workers ran beside it.

The routed DEF is the file of the build before the stand-in procedures (MD5
9d3ff937b6c55b9e5cedbc98a103ad6c, runs/router_commands.rst), so the layout is that of signoff_02.

Sign-off
--------

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         PASS     2 of 2 items: the locked file is present and unchanged, and the
                      configuration includes the locked limits
design       PASS     14 of 14 items
bench        PASS     19 of 19 items, 12 runs
coverage     PASS     lines 98.1%, branches 97.4%
mutants      PASS     27 of 30 (all), 19 of 20 (control), default draw
gatesim      PASS     24 of 24 items
size         PASS     51,599 cells, buffers and ties aside
equiv        PASS     6 of 6 items
rtl          PASS     7 of 7 items
structure    PASS     7 of 7 items
crossings    PASS     9 of 9 items
placement    PASS     4 of 4 items
macros       PASS     11 of 11 items
grid         PASS     7 of 7 items
routing      PASS     6 of 6 items
power        PASS     180.9 mW at the workload, TT, of it 166.4 mW in the SRAMs (estimate)
ir           PASS     VDD 2.08% (14.6 mV), limit 3% (estimate)
drc          PASS     3 of 3 items
lvs          PASS     7 of 7 items
corners      PASS     11 of 11 items
parasitics   PASS     3 of 3 items
slack        PASS     45 of 45 items; setup +50.738 ps (func, SS), hold +3.168 ps (FF)
clocks       PASS     16 of 16 items
electrical   PASS     13 of 13 items
sdc          PASS     24 of 24 items
constrained  PASS     19 of 19 items
exceptions   PASS     3 of 3 items
goals        PASS     3 of 3 items: 2.775 and 2.809 core cycles per word, die 148,331 um2
record       PASS     22 of 22 items: every recorded figure within its band of runs/signoff.csv,
                      none missing and none unrecorded
frozen       N/A      the configuration freezes nothing
rebuilt      N/A      no committed view is listed
antenna      N/A      the kit has no antenna rules
levels       N/A      no hardened block
faults       N/A      no fault is listed
===========  =======  =====================================================================

Verdict line::

    SIGNOFF PASS wsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Each passed in the same ``make release``::

    PASS hold buffers: 5596 cells, 431.4 um2, 3.95 % of standard-cell area (limit 5.0 %)
    PASS slvt: 562 of 69359 standard cells, 0.81 % (limit 35.0 %)
    clocks: 0 failures
    PASS reset xsim rtl / synth / final
    PASS openroad commands: 2821 commands in 28 files, 22 of them stand-ins from tools/router_procs.tcl
    PASS chains.balance: lengths 1312 to 1313, 0.08 % apart (limit 5 %)
    PASS chains.lockups: 3 tree crossings, each through a lockup latch on the launching tree
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS readback func ff: the constraints time the netlist alone with 5 of 5 clocks, setup slack 284.41 ps, hold slack 7.07 ps

Against signoff_02
------------------

- lock passed, where signoff_02 had no lock folder beside its worktree; record compared the figures
  with runs/signoff.csv and passed, where signoff_02 wrote them.
- Every figure of the report that signoff_02 recorded is equal: setup, hold, drop, power, cells,
  area, wire length, coverage, mutants and the bench figures.
- The own checks add the OpenROAD command check.
- A dry run of the release bars on the build of a35ff52 (the move of the router's commands), with
  four sign-off jobs, also gave SIGNOFF PASS with 29 passed and the same figures.
