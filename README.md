# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies
each, holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39
SRAMs, 48 slots of 4 KiB), and sends every page to its die once for each program pass (coarse,
middle, fine) until the die reports the fine pass done. It is one flat block in the ASAP7 kit,
575.262 x 257.85 um, with 26 SRAM macros and 24 die engines (N_ENGINES, accepted from 12 to 24).
The core clock runs at 1.11 GHz, the fill port at 555 MHz, the channel port at 400 MHz and the
register port at 100 MHz. Scan shifts at 100 MHz.

The shipping release is 1.3. It is release 1.2 (a clock gate at every SRAM) with 112 groups of
spare cells over the logic strip for later via-and-metal-only changes, and with the revision byte
of the identifier driven by tie cells. Ports, pins, outline, registers and ID (0x5753_0101) are
those of 1.2, so the chip takes it in place of 1.2.

<img src="runs/wsq_spare_routed.png" width="540" alt="routed layout of release 1.3">

*Routed layout of release 1.3, spare groups in red.*

## Targets

The limits are those of the specification and hold for both releases. The figures of both come
from the release run of 1.3 (signoff_07, configurations wsq_spare and wsq_lp) and its own checks,
with their sources in the release notes. SRAM paths, SRAM power and
IR drop rest on typical-only SRAM views and are estimates. Throughput applies with every HOLD bit
clear.

| Target | Limit | Release 1.3 | Release 1.2 |
|---|---|---|---|
| Power at the workload, TT | at most 130 mW | 112.4 mW | 111.6 mW |
| Setup, SS, both modes, 5% OCV | no negative slack at 1.11 GHz | WNS +18.5 ps | WNS +27.5 ps |
| Hold, SS, TT and FF, both modes | no negative slack | +2.2 ps (FF) | +3.8 ps (FF) |
| Hold buffers | at most 5% of cell area | 4.07% without spare cells (3.99% with them) | 3.99% |
| Skew per domain, SS / TT / FF | at most 60 ps | core_clk 52.7 / 40.0 / 37.1 ps | core_clk 50.0 / 35.6 / 31.6 ps |
| Insertion per domain, SS / TT / FF | at most 380 ps | core_clk 367.6 / 279.8 / 234.7 ps | core_clk 357.6 / 273.7 / 227.8 ps |
| SRAM clock gates | one strong gate per SRAM | 21 ICGx8DC, 5 ICGx6p67DC | 16 ICGx8DC, 10 ICGx6p67DC |
| SLVT share | at most 35% of cells | 1.44% without spare cells (1.40% with them) | 0.59% |
| Static IR drop, VDD / VSS | at most 3% | 1.44% / 1.37% | 2.34% / 1.52% |
| Scan chains | 12, lengths within 5% | 1,329 to 1,334 flops, spare flops included | 1,312 to 1,313 flops |
| Four-state reset | no control output unknown, SRAM clocks low | pass | pass |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles, on the units of 1.1, which 1.2 and 1.3 keep | 6 cycles |
| Reload, peak / spaced fills | one word per 3 core cycles | 2.775 / 2.81 cycles | 2.775 / 2.81 cycles |
| Die area | at most 148,400 um2 | 148,331 um2 | 148,331 um2 |
| Routing, DRC, LVS | clean | clean | clean |
| Final netlist | equal to the RTL | proved | proved |
| Mutants, general / control | sign-off bars | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 |
| Coverage, lines / branches | sign-off bars | 98.3% / 97.7% | 98.3% / 97.7% |

## Testing

The test command is `make test`. CI calls it through `.ci/run`, which links `build` to a folder
under /var/cache and installs pytest and python-sat if they are missing. `build/` must always be
such a link, outside the checkout.

CI no longer lays out the released revisions 1.0.1, 1.1 and 1.2, because `make release` rebuilds
them byte for byte. Instead CI fails whenever a file or make setting that builds them differs from
the release (`make check-released-sources`). It runs the lock, design and bench checks of every
configuration, the tests of the scripts, the OpenROAD command check and the self-tests of the
project's own checks. For 1.3 it also runs, in its own build folder and threads, coverage and
mutants, the layout through detailed routing with the routed checks and the spare checks, the early
sign-off on the placed layout and the proof of its final netlist. On a clean clone of 35a2c83 with an
empty HOME, CI passed in 947 s.

The project needs the installed `signoff` command (sign-off is its verdict alone), the synthesis
tool, the router, the simulator and the equivalence checker named with their versions in
[tools/README.rst](tools/README.rst), OpenROAD (pictures and the command check), KLayout,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with pytest
and python-sat. The mutant proofs also need Yosys and SymbiYosys.

| Target | What it does |
|---|---|
| `make test` | CI, as above |
| `make signoff` | rebuilds 1.0.1, 1.1, 1.2 and 1.3 from an empty build folder, signs off each with `--record`, runs the project's own checks and compares the released DEFs and sources |
| `make release` | the same with the release bars: nothing open, limits against the locked copies, figures against runs/signoff.csv |
| `make views` | hand-off views of every revision, with their read-back check |
| `make synth` ... `gds` | one layout stage each, of revision 1.0.1 |
| `make eco-*` | revision 1.1, an ECO on the routed database of 1.0.1 |
| `make lp-*` | revision 1.2, laid out from its RTL |
| `make spare-*` | revision 1.3 (`spare-gds`, `spare-own-checks`, `spare-check-layout`, ...) |

## Status

Release 1.3 is commit 8c8b6be. Its release run, `make release` on a clean clone of that commit with
the lock beside it (run record signoff_07, 272 minutes), rebuilt all four revisions from an empty
build folder, with the final DEFs of 1.0.1, 1.1 and 1.2 byte for byte as released and that of 1.3
as in spare_01, and gave SIGNOFF PASS with the release bars for wsq, wsq_eco, wsq_lp and wsq_spare,
with every own check of each passing. Setup and hold of 1.3 close with less margin than in 1.2
(+18.5 and +2.2 ps), and 13 of 26 SRAM clock leads at SS are below their aim. What stays open from
revision 1.2: the SRAM figures rest on typical-only views, the GDS holds empty cells for the SRAMs,
and only 24 engines are signed off. The open items of every release are listed in
[doc/release.rst](doc/release.rst).

The specification, interface and integration notes are in [doc/](doc/index.rst), and the run
records in [runs/](runs/README.rst).
