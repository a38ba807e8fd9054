# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies
each, holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39
SRAMs, 48 slots of 4 KiB), and sends every page to its die once for each program pass (coarse,
middle, fine) until the die reports the fine pass done. It is one flat block in the ASAP7 kit,
575.262 x 257.85 um, with 26 SRAM macros and 24 die engines (N_ENGINES, accepted from 12 to 24).
The core clock runs at 1.11 GHz, the fill port at 555 MHz, the channel port at 400 MHz and the
register port at 100 MHz. Scan shifts at 100 MHz.

The shipping release is 1.3. Revision 1.4 is release 1.3 with the admission bit of the fill port,
the fill reset and the register inputs repaired (specification, Port repairs). It is laid out afresh
from its RTL on the frame of 1.3, with the same ports, pins, outline and spare cells, and ID
0x5753_0102. Its register inputs are timed against reg_clk, and the integration notes list what
the chip must take over. Revision 1.4 has been signed off but has had no release run.

<img src="runs/wsq_fix_routed.png" width="540" alt="routed layout of revision 1.4">

*Routed layout of revision 1.4, spare groups in red.*

## Targets

The limits are those of the specification and hold for both revisions. The figures of revision 1.4
come from its sign-off run (run record fix_01, configuration wsq_fix, SIGNOFF PASS) and the own
checks on the same layout, those of release 1.3 from its release run (signoff_07, configuration
wsq_spare), with their sources in the release notes. SRAM paths, SRAM power and IR drop rest on
typical-only SRAM views and are estimates. Throughput applies with every HOLD bit clear.

| Target | Limit | Revision 1.4 | Release 1.3 |
|---|---|---|---|
| Power at the workload, TT | at most 130 mW | 110.9 mW | 112.4 mW |
| Setup, SS, both modes, 5% OCV | no negative slack at 1.11 GHz | WNS +57.9 ps | WNS +18.5 ps |
| Hold, SS, TT and FF, both modes | no negative slack | +2.1 ps (FF) | +2.2 ps (FF) |
| Hold buffers | at most 5% of cell area | 3.61% without spare cells (3.55% with them) | 4.07% without spare cells (3.99% with them) |
| Skew per domain, SS / TT / FF | at most 60 ps | core_clk 53.9 / 43.4 / 39.4 ps | core_clk 52.7 / 40.0 / 37.1 ps |
| Insertion per domain, SS / TT / FF | at most 380 ps | core_clk 356.3 / 272.7 / 226.9 ps | core_clk 367.6 / 279.8 / 234.7 ps |
| SRAM clock gates | one strong gate per SRAM | 21 ICGx8DC, 5 ICGx6p67DC | 21 ICGx8DC, 5 ICGx6p67DC |
| SLVT share | at most 35% of cells | 0.87% without spare cells (0.85% with them) | 1.44% without spare cells (1.40% with them) |
| Static IR drop, VDD / VSS | at most 3% | 1.41% / 2.02% | 1.44% / 1.37% |
| Scan chains | 12, lengths within 5% | 1,326 to 1,330 flops, spare flops included | 1,329 to 1,334 flops, spare flops included |
| Four-state reset | no control output unknown, SRAM clocks low | pass | pass |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles (check-latency on the sources of 1.4) | 6 cycles (check-latency on the sources of 1.3, fix_01) |
| Reload, peak / spaced fills | one word per 3 core cycles | 2.775 / 2.819 cycles | 2.775 / 2.81 cycles |
| Die area | at most 148,400 um2 | 148,331 um2 | 148,331 um2 |
| Routing, DRC, LVS | clean | clean | clean |
| Final netlist | equal to the RTL | proved | proved |
| Mutants, general / control | sign-off bars | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 |
| Coverage, lines / branches | sign-off bars | 98.4% / 97.8% | 98.3% / 97.7% |

## Testing

The test command is `make test`. CI calls it through `.ci/run`, which links `build` to a folder
under /var/cache and installs pytest and python-sat if they are missing. `build/` must always be
such a link, outside the checkout.

CI does not lay out the released revisions 1.0.1, 1.1, 1.2 and 1.3, because `make release`
rebuilds them byte for byte. Instead CI fails whenever a file or make setting that builds 1.0.1, 1.1
or 1.2 differs from the release (`make check-released-sources`). It runs the lock, design and bench
checks of every configuration, the tests of the scripts, the OpenROAD command check, the self-tests
of the project's own checks, the grant-to-FIFO latency of 1.4 (`make check-latency`) and the cases
of the testbench of 1.4 on the RTL of 1.3, each of which must fail there (`make
fix-bench-selftest`). For 1.4 it also runs, in its own build folder and threads, coverage and
mutants, the layout through detailed routing with the routed checks and the spare checks, the early
sign-off on the placed layout and the proof of its final netlist. On a clean clone of cd80e69 with an
empty HOME, CI passed in 2,580 s, most of it in the two testbench builds of 1.4.

The project needs the installed `signoff` command (sign-off is its verdict alone), the synthesis
tool, the router, the simulator and the equivalence checker named with their versions in
[tools/README.rst](tools/README.rst), OpenROAD (pictures and the command check), KLayout,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest
and python-sat. The mutant proofs also need Yosys and SymbiYosys.

| Target | What it does |
|---|---|
| `make test` | CI, as above |
| `make signoff` | rebuilds 1.0.1, 1.1, 1.2, 1.3 and 1.4 from an empty build folder, signs off each with `--record`, runs the project's own checks and compares the released DEFs and sources |
| `make release` | the same with the release bars: nothing open, limits against the locked copies, figures against runs/signoff.csv |
| `make views` | hand-off views of every revision, with their read-back check |
| `make synth` ... `gds` | one layout stage each, of revision 1.0.1 |
| `make eco-*` | revision 1.1, an ECO on the routed database of 1.0.1 |
| `make lp-*` | revision 1.2, laid out from its RTL |
| `make spare-*` | revision 1.3 (`spare-gds`, `spare-own-checks`, `spare-check-layout`, ...) |
| `make fix-*` | revision 1.4, laid out from its RTL (`fix-gds`, `fix-own-checks`, `fix-views`, `fix-bench-selftest`, ...) |
| `make check-latency` | the grant-to-FIFO latency on the RTL of the delivered revision, failing above 7 core cycles |

## Status

Release 1.3 is commit 8c8b6be, and its release run (signoff_07) gave SIGNOFF PASS with the release
bars for wsq, wsq_eco, wsq_lp and wsq_spare. Revision 1.4 is signed off but not released: its
sign-off run on the build of commit cd80e69 (run record fix_01) gave SIGNOFF PASS wsq_fix with the
locked limits of wsq_spare, and every own check of 1.4 passed on the same layout. No `make release`
has run since 1.4 was added, so 1.0.1 to 1.3 have not been rebuilt beside it in one run. Hold of
1.4 closes by 2.1 ps, and at TT and FF most SRAM clock leads are below their aim. What stays open
from revision 1.2: the SRAM figures rest on typical-only views, the GDS holds empty cells for the
SRAMs, and only 24 engines are signed off. The open items of every revision are listed in
[doc/release.rst](doc/release.rst).

The specification, interface and integration notes are in [doc/](doc/index.rst), and the run
records in [runs/](runs/README.rst).
