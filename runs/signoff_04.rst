signoff_04: sign-off of revision 1.1, in parts, with --record
=============================================================

Configuration ``signoff/wsq_eco.toml`` (sign-off command 1.6d) was run on one build folder. That
folder had first rebuilt release 1.0.1 with ``make gds``, giving the release's DEF byte for byte,
and then made the revision with ``make eco-gds``. The layout is that of commit 7c40c86; later
commits change no layout input. The bench is that of commit 0331210. Every part used ``-j 6`` and
``--record``, and the figures are in ``runs/signoff.csv`` under ``wsq_eco``.

This is not a release run. No part used the release bars, and the parts together are not one whole
run from an empty build folder. Figures on SRAM paths, SRAM power and IR drop rest on the
typical-only SRAM views and are estimates.

Part 1: layout, timing, equivalence, DRC and LVS
------------------------------------------------

``--only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    ERROR goals        4 of 6 items passed
    N/A   antenna, record

The goals check's two errors are the throughput goals, whose bench figures this part did not
measure. Part 3 judges them. The figures of this part:

- setup slack: +30.2 ps;
- hold slack: +3.4 ps;
- cells_added 561 (bound 569);
- cells_moved 0;
- cells_removed 0;
- nets_rerouted 1,217 (bound 1,598);
- core_clk skew 44.8 ps;
- DRC violations 0;
- die area 148,331 um2;
- 52,038 synthesized cells.

The frozen check held ports, pins, pin order, outline, placement and M8, V8 and M9 to the released
DEF. It reports no change in any of them. It does not judge filler and decap cells, so the 733 that
the ECO removed under new cells need no entry in its exception list. Run record eco_01 lists them.

Part 2: bench, coverage, mutants, gate-level simulation, power and IR
---------------------------------------------------------------------

``--only design,bench,coverage,mutants,gatesim,power,ir``::

    PASS  design       14 of 14 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

- Coverage: lines 98.3%, branches 97.7%.
- Mutants:

  - 27 of 30 general (90%) and 19 of 20 control (95%).
  - The survivors are 11, 13, 22 and 95. They sit in clock, scan-gate and reset pins of released
    logic, as in the release's draw.
  - No mutant was drawn in the new logic. ``make eco-assert-mutants`` covers that logic instead.

- Power at the workload: 180.9 mW (estimate).
- IR drop: 2.06% (14.4 mV, estimate).
- Reload throughput with every HOLD bit clear: 2.775 core cycles per word with peak-rate fills, and
  2.81 with fills one every four fab cycles.
- Hold figures:

  - at most 2 words and 8 beats after reg_ack_o in traffic;
  - 4 words in hold_ready_low, the bound;
  - DRAINED after 255.3 cycles;
  - the other channels at 11.1 cycles per word while one is held;
  - passes issued again 35.5 cycles after a channel reset;
  - 31 holds in hold_edges.

Part 3: goals
-------------

``--only size,frozen,bench,goals``::

    PASS  size         2 of 2 items passed
    PASS  frozen       8 of 8 items passed
    PASS  bench        19 of 19 items passed
    ERROR goals        5 of 6 items passed

The five goals judged here all pass:

- both throughput goals (2.775 and 2.81, each at most 3.0);
- cells_added, cells_moved and nets_rerouted, at the figures of part 1.

The die area goal errs here only because this part does not run the placement check, which measures
the area. Part 1 passed it at 148,331 um2 against 148,400. Every goal of the configuration has
therefore passed in one part or another, but no single run judged them all.

What stays open
---------------

- A whole run with the release bars, from a clean clone with the lock beside it, for wsq and for
  wsq_eco (``make release``), has not been made for revision 1.1.
- The bench's runs took 41 to 47 s in the bench check on a loaded machine. The sign-off command asks
  for 40 s. This fails no check, but it slows the gate-level and mutant runs.
