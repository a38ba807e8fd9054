signoff_01: the first whole sign-off run
========================================

The layout of commit bb5b6ca (flow as committed, routed at 01:44, GDS merged from the same database)
was given to the whole sign-off run, both modes, SS, TT and FF. It is the first run in which the GDS
and the database agree and the final netlist carries no duplicate names.

Results
-------

===========  =======  ==============================================================
Check        Verdict  Figure or line
===========  =======  ==============================================================
lock         PASS
design       PASS
bench        PASS     19 of 19 items, reload_cycles_per_word 2.775
coverage     PASS     3 of 3 items
gatesim      PASS     24 of 24 items
size         PASS     51,915 synthesized cells of 170,000 allowed
equiv        PASS     6 of 6 items
structure    PASS     7 of 7 items
crossings    PASS     10 of 10 items
placement    PASS
macros       PASS     11 of 11 items
grid         PASS     7 of 7 items
routing      PASS     6 of 6 items, no router marker
lvs          PASS     7 of 7 items
power        PASS     6 of 6 items (SRAM power from the specification's figures)
ir           FAIL     VDD 7.49% (52.5 mV), VSS 8.19% (57.3 mV) at u_desc.u_release_sram.u_macro
corners      PASS
parasitics   PASS
slack        PASS     45 of 45 items
clocks       PASS     16 of 16 items
electrical   PASS     13 of 13 items
sdc          PASS     24 of 24 items
constrained  PASS     19 of 19 items
exceptions   PASS     3 of 3 items
antenna      N/A      the kit has no antenna rules
rtl          PASS     7 of 7 items
drc          PASS     3 of 3 items, 302 windows; markers of the 16 rules that stock blocks break are not judged
mutants      PASS     2 of 2 items
goals        PASS     bench_reload_cycles_per_word 2.775 (at most 3.0)
record       ERROR    runs/signoff.csv has no row for wsq: the run was not made with --record
===========  =======  ==============================================================

The run's figures: setup slack +4.96 ps, hold slack +2.37 ps, power 178.2 mW (estimate), 51,915
synthesized cells. The verdict was SIGNOFF FAIL on ir and record, with 27 checks passed.

The failing lines::

    fail drop/VDD: 7.4939 % (at most 3), 52.5 mV at u_desc.u_release_sram.u_macro (299.946, 45.696)
    fail drop/VSS: 8.1881 % (at most 3), 57.3 mV at u_desc.u_release_sram.u_macro (299.946, 45.312)

Diagnosis
---------

The worst drop sits on the descriptor SRAMs in the middle of the logic strip. The bank SRAMs get M5
straps over their M4 supply pins, but the two 64x28 macros do not, so their current and that of the
dense logic around pass select reach the M8/M9 mesh only through the M1/M2 rails and the sparse M5/M6
straps. The feed points on M9 stand for bumps about 48 um apart on each rail. The next grid adds M5
straps over the descriptor SRAMs and denser M5/M6 straps over the logic strip, to be judged with
`--only power,ir` before a whole run.

Own checks on the same layout
-----------------------------

=================  =======  ====================================================================
Check              Verdict  Figure
=================  =======  ====================================================================
hold buffers       PASS     3.68% of standard-cell area (1.27% func, 2.41% shift)
SLVT share         PASS     2.06% of cells
chains             PASS     12 chains, 1,312 to 1,313 flops, 3 lockup latches
scan shift         PASS     12 of 12 chains deliver the pattern; the cut-hop case fails chain 5 only
clocks             FAIL     core_clk skew 71.7 ps at SS (func and shift); shift insertion 388 to 419 ps at SS
reset four-state   FAIL     final netlist: scan_out_o unknown after each reset; RTL and synthesized netlist pass
=================  =======  ====================================================================

The SRAM clock pins lead their launching registers by -29 to +48 ps by the check's measure, outside
the 20 to 40 ps window at every corner, while the flow's own report of the same taps (cts_01) put 24 of
26 inside it. The two measures pick the launching registers differently, and the difference is open.
The fab and core latencies at the fill transfer registers match within 19 ps in both modes.

The difference was later settled in cts_02: the specification now names the registers that launch
each SRAM's inputs, and the tap choice, the flow's report and the check all take the lead against
their mean arrival.
