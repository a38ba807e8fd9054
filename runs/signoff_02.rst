signoff_02: whole sign-off run of the closed layout
===================================================

``make signoff`` was run from a fresh worktree checkout of commit ba3b8dd. It emptied the flow's
build folder, rebuilt the layout from synthesis to the GDS, built the hand-off views with their
read-back check, ran the sign-off command on every check with ``--record``, and then ran the
project's own checks. The verdict was SIGNOFF PASS, and every own check passed (make exit 0).

The layout differs from signoff_01 in the gated scan outputs (reset_01), the supply grid sized from
the current (ir_02), the core trunk and the SRAM lead measure (cts_02), the fixed outline, and the
engine-count range, which leaves the 24-engine netlist unchanged (engines).

Sign-off
--------

===========  =======  =====================================================================
Check        Verdict  Figure or line
===========  =======  =====================================================================
lock         N/A      the worktree had no lock folder beside it; the lock check passes in CI
design       PASS     14 of 14 items
bench        PASS     19 of 19 items, 12 runs
coverage     PASS     lines 98.1%, branches 97.4%
mutants      PASS     27 of 30 (all), 19 of 20 (control)
gatesim      PASS     24 of 24 items, synthesized and final netlists from four start states
size         PASS     51,599 cells, buffers and ties aside
equiv        PASS     6 of 6 items
rtl          PASS     7 of 7 items
structure    PASS     7 of 7 items, 3 listed lockup latches
crossings    PASS     9 of 9 items
placement    PASS     4 of 4 items
macros       PASS     11 of 11 items
grid         PASS     7 of 7 items
routing      PASS     0 opens, 0 shorts, 0 violations, nothing above M7 (signals) or M9
power        PASS     180.9 mW at the workload, TT (estimate)
ir           PASS     VDD 2.08% (14.6 mV), VSS 1.74% (12.1 mV), limit 3% (estimate)
drc          PASS     258 rules on 302 windows; markers of the 16 rules that stock blocks break are not judged
lvs          PASS     7 of 7 items, 0 opens and shorts over 71,985 nets
corners      PASS     11 of 11 items
parasitics   PASS     3 of 3 items
slack        PASS     45 of 45 items
clocks       PASS     16 of 16 items
electrical   PASS     13 of 13 items, worst slew 0.252 ns against 0.32 ns
sdc          PASS     24 of 24 items
constrained  PASS     19 of 19 items
exceptions   PASS     3 of 3 items, 20 exceptions with reasons
goals        PASS     reload_cycles_per_word 2.775, spaced 2.809 (at most 3.0), die area 148,330 um2
antenna      N/A      the kit has no antenna rules
record       N/A      20 figures written to runs/signoff.csv
===========  =======  =====================================================================

Worst slack lines::

    setup/func/SS   0.050738 ns  g_bank[0].u_bank.g_lane[1].u_sram.u_macro/rd_out[4] to u_reload.read_q[43]
    hold/func/FF    0.003168 ns  g_bank[1].u_bank.code_q[38] to g_bank[1].u_bank.g_lane[0].u_sram.u_macro/wd_in[38]
    hold/shift/FF   0.003168 ns  the same path
    hold/func/SS    0.025846 ns  u_rst_reg.u_meta/QN to u_rst_reg.u_sync/D
    drop/VDD        2.0789 % (at most 3), 14.6 mV at core_trunk_tap_4 (299.052, 41.31)
    drop/VSS        1.735 % (at most 3), 12.1 mV at clkbuf_2_1_0_core_trunk_tap_5_out (309.312, 45.9)

The mutant survivors are 11, 13, 22 and 95, each argued in the verification plan.

Own checks
----------

================  =======  ======================================================================
Check             Verdict  Figure
================  =======  ======================================================================
hold buffers      PASS     3.95% of standard-cell area (1.21% func, 2.75% shift), 5,596 cells
SLVT share        PASS     0.81% of 69,359 standard cells
clocks            PASS     core_clk skew 50.2 / 37.3 / 32.7 ps and insertion 347.4 / 264.1 / 218.4 ps at SS / TT / FF, SRAM pins included
reset four-state  PASS     RTL, synthesized and final netlists
chains            PASS     12 chains of 1,312 to 1,313 flops, 3 lockup latches, every scan_out_o gated
scan shift        PASS     12 of 12 chains; the cut-hop bad case fails chain 5 only
views             PASS     12 views, LEF and Liberty read back at SS, TT and FF
================  =======  ======================================================================

The other functional domains stay within 15.6 ps of skew and 338.6 ps of insertion at SS. In shift,
scan_clk reads 50.2 ps of skew and 488.6 ps of insertion at SS, which are reported and not judged,
since shift timing is judged by sign-off's setup and hold in shift. The SRAM clock pins lead the mean
of their launching registers by 6.8 to 38.9 ps at SS, 7 of 26 below the 20 to 40 ps aim. The fab
tree matches the core tree at the fill transfer within 8.3 ps.

Notes
-----

Power, IR drop and every SRAM path rest on the typical-only SRAM views and the specification's SRAM
power figures, so they are estimates. The worst hold slack, +3.2 ps at FF into an SRAM write-data
pin, leaves little margin for the chip's own clocking of the block. The run took about 60 minutes
on 6 sign-off jobs and 8 flow threads.
