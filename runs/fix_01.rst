fix_01: revision 1.4, the fill and register ports repaired
==========================================================

Revision 1.4 was laid out afresh from its RTL (``fix/rtl`` over the sources of 1.3) with the flow of
revision 1.3 and its own func constraints, at 24 engines and 8 threads, in ``build/fix/flow``, and
signed off with ``signoff run signoff/wsq_fix.toml -j 6 --record`` on the build of commit cd80e69.
The configuration includes the locked limits of wsq_spare. Every figure on an SRAM path rests on the
typical-only SRAM views and is an estimate.

.. image:: wsq_fix_routed.png
   :width: 900

The routed layout drawn from its GDS on M3 to M5, with the 112 spare groups in red (``make
fix-routed-picture``).

Faults and repairs
------------------

Four cases, each run on the RTL of 1.3 at 24, 12 and 23 engines with every input within the
interface's rules, failed on every seed:

- A die that filled its window kept fill_admit_o high for about six fab cycles after its last page,
  because ``wsq_slot_alloc`` counted a group against the window only at the last beat of its last
  page. The window term is now the held count below W x ppg, which counts a page from its first beat.
- After a release, fill_admit_o showed holders admissible for one to seven fab cycles, because the
  free count was registered one cycle after the slot table and the reserved sum two. A page presented
  on that bit blocked the port. The free count, the reservations and the holder count are now taken
  from one cycle of the slot table, in three aligned stages (per-die shortfall, per-channel sum, then
  the unreserved count), and the fab side lets a first beat go on whenever the bit that the bridge
  saw was high.
- rst_fab_n a few cycles after a page's last beat cleared beats that the port had taken, and the core
  abandoned that page, so every later page of the die was filed one place off. Now only rst_core_n
  clears the fill pipeline. Under rst_fab_n alone the taken beats drain to the core, and the page in
  progress is abandoned at the end of the reset, and only if its last beat has not arrived.
- The register inputs were taken by core registers at every idle core edge, so a write whose
  address, data or direction arrived 2.8 to 5.0 ns after the reg_clk edge went astray. They are now
  taken into reg_clk registers at the request's first edge and timed against reg_clk with the 5.0 ns
  budget of the port table.

The bench of 1.4 has one case for each (verification plan, Revision 1.4). Built on the RTL of 1.3,
each fails with the message of its fault (``make fix-bench-selftest``)::

    PASS fix-bench-selftest: admit_window fails with '1801.550 ns: window of 2 groups of 3 pages: fill_admit_o[0] high at the first fab edge after the last beat of the page that fills it'
    PASS fix-bench-selftest: admit_release fails with '28845.966 ns: fill_admit_o 0410c1 admits die 6, which the rule refused for 128 fab cycles: 10 held, 0 unreserved'
    PASS fix-bench-selftest: reset_fill_tail fails with '13876.130 ns: rst_fab_n 0 core cycles after the last beat of page 1 of die 21: TAG_ERRORS: 1, expected 0 to 0'
    PASS fix-bench-selftest: reg_late fails with '416.130 ns: WINDOW written with reg_write_i 2.800 ns late (0008): read 00000002, expected 00000004'

On the RTL of 1.4 all twelve runs pass, with the reload at 2.775 and 2.819 core cycles per word.

Port buffers
------------

The first sign-off of this layout, run only to its timing and electrical checks, failed one item::

    FAIL  electrical   12 of 13 items passed, 183 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_wdata_i[16], reg_wdata_i[7]

Global placement had put a repair buffer on both nets, which the placement stage's port buffering
took as their port buffer, and the clock-tree stage's timing repair then removed it, because the new
reg_clk registers sit next to the pins. The route ECO of 1.4 (``fix/flow/route_eco.tcl``) runs the
ECO of 1.3 and then puts a BUFx2 at every data port whose net meets anything but one buffer or hold
cell, legalizes only the new cells and reroutes the touched nets::

    port buffers: reg_wdata_i[16]: buffer reg_wdata_i_16_port_buffer18642
    port buffers: reg_wdata_i[7]: buffer reg_wdata_i_7_port_buffer18643
    port buffers: 2 buffers, 163956 fill cells lifted and 163954 put back

The router finished with 0 violations, and the flow's worst setup and hold stayed at +52.0 ps and
+8.0 ps.

Sign-off
--------

Final DEF MD5 2fd046133d2cf4073054bac7f7e95d3d. Verdict line::

    SIGNOFF PASS wsq_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============  =======  ===============================================================
Check         Verdict  Figure or line
============  =======  ===============================================================
lock          PASS     0 of 95 locked files changed
frozen        PASS     ports, pins, pin order and outline: 0 changes against 1.3
slack         PASS     45 of 45; setup +57.9 ps (func, SS, u_reload.read_q to
                       uncorrectable_o), hold +2.1 ps (shift, FF, a FIFO live flag
                       into its synchronizer), +3.7 ps in func at FF
power, ir     PASS     110.9 mW at the workload, TT; VDD 1.41% (9.9 mV), VSS 2.02%
                       (14.2 mV) (estimates)
goals         PASS     4 of 4: power 110.88 of 130 mW, 2.775 and 2.819 core cycles per
                       word, die 148,331 um2
bench         PASS     19 of 19 items, 12 runs
coverage      PASS     lines 98.4% (989 of 1005), branches 97.8% (353 of 361)
mutants       PASS     26 of 30 (86.7%, bar 85%), 19 of 20 (95%)
crossings     PASS     9 of 9, the register request flop as a synchronizer and the
                       reg_clk direction, address and data registers as qualified
drc           PASS     258 rules, 0 violations
others        PASS     design, size, structure, placement, grid, lvs, macros, equiv,
                       routing, electrical, parasitics, corners, rtl, exceptions,
                       constrained, clocks, sdc, gatesim
============  =======  ===============================================================

The survivors are 11, 13, 21 and 23 of the general draw and 95 of the control draw, the same changes
as in the draws of revisions 1.2 and 1.3.

Own checks on the same layout (``make fix-own-checks``, ``fix-views``, ``check-latency``)::

    PASS hold buffers: 4976 cells, 388.1 um2, 3.61 % of standard-cell area without 1,696 left-out cells (3.55 % with them) (limit 5.0 %)
    PASS slvt: 589 of 67913 standard cells without 1,696 left-out cells, 0.87 % (0.85 % with them) (limit 35.0 %)
    func SS core_clk 14130 sinks 26 SRAMs insertion 356.3 ps skew 53.9 ps: pass
    PASS reset xsim rtl / synth / final
    PASS chains.balance: lengths 1326 to 1330, 0.30 % apart (limit 5 %)
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS spares: all checks (netlist with revision byte 0x02, layout at 24.30 um of 26.4, ten stages)
    PASS lib wsq_ss.lib: 21 ports timed on their own clocks, fill_* on fab_clk, chan_* on chan_clk, stat_* on chan_clk, reg_* on reg_clk
    PASS latency: grant to channel FIFO 6 core cycles (limit 7) on revision 1.4

The same latency check on the sources of 1.3 (``make check-latency LATENCY_DESIGN=build/spare/src/design.json
LATENCY_REVISION=1.3``) also read 6 core cycles.

The clock check read the revision's own func constraints. The view check of the register ports on
reg_clk fails, as it must, when the same models are judged against core_clk. Synthesis and the final
netlist were proved equivalent to the RTL of 1.4 (``make fix-equiv``, ``fix-equiv-final``).

Against revision 1.3
--------------------

=================================  ============================  ========================
Figure                             1.3 (spare_01, signoff_07)    1.4 (this run)
=================================  ============================  ========================
setup, sign-off                    +18.5 ps                      +57.9 ps
hold, sign-off                     +2.2 ps                       +2.1 ps
hold buffers without spares        4.07%                         3.61%
SLVT without spares                1.44%                         0.87%
core_clk skew at SS, TT, FF        52.7, 40.0, 37.1 ps           53.9, 43.4, 39.4 ps
core_clk insertion at SS, TT, FF   367.6, 279.8, 234.7 ps        356.3, 272.7, 226.9 ps
SRAM leads at SS                   0.9 to 37.8 ps                21.4 to 38.1 ps
power at the workload              112.42 mW                     110.88 mW
IR drop VDD, VSS                   1.44%, 1.37%                  1.41%, 2.02%
=================================  ============================  ========================

Not checked or weaker
---------------------

- Hold closes by 2.1 ps (shift, FF) and setup on SRAM paths rests on the typical-only views.
- At TT 13 and at FF 21 of the 26 SRAM leads are below their aim of 20 to 40 ps; at SS none is.
- The bench at 12 and 23 engines ran on the RTL of 1.4 outside CI, with a version of the testbench
  before its last edits of the new cases; the sign-off bench and CI run it at 24 engines only.
- The port buffers that the ECO adds carry the router's numeric suffix in their names.
- Revision 1.4 has had no release run. ``make signoff`` builds it after 1.3 and checks the final
  DEF of 1.3 byte for byte, but the sources of 1.3 are not in the manifest of
  ``check-released-sources``, which covers 1.0.1, 1.1 and 1.2.
