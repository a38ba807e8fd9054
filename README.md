# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies each,
holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39 SRAMs, 48 slots
of 4 KiB), and sends every page to its die once for each program pass (coarse, middle, fine) until the
die reports the fine pass done. It is one flat ASAP7 block with a 1.11 GHz core clock, 26 SRAM macros and
24 die engines (N_ENGINES = 24, accepted from 12 to 24).

![routed layout](runs/wsq_routed.png)

**Release 1.0.1** is commit b6c342d. A whole release run of a clean clone of that commit, with the
locked limits beside it (`make release`, run record runs/signoff_03.rst), gave **SIGNOFF PASS** with
the release bars, and every one of the project's own checks passed. Its layout and figures are those of
release 1.0 (commit ba3b8dd, runs/signoff_02.rst). Later commits add bench cases and records and
change no RTL, constraint or layout file; the release run used the bench of b6c342d. doc/release.rst says what each release contains and
what stays open.

**Revision 1.1** adds the channel hold (CHAN_HOLD at 0x0034, identifier 0x5753_0101): firmware
pauses one channel while the other three go on. It is made as a functional ECO on the routed
database of release 1.0.1, which stays the base and still rebuilds byte for byte. The released RTL,
constraints and layout scripts are unchanged; `eco/` holds the RTL and testbench patches and the ECO
stage, run record runs/eco_01.rst gives the netlist difference and the layout figures, and
doc/release.rst says where the revision's sign-off stands.

![new cells of revision 1.1](runs/wsq_eco_new_cells.png)

The specification, the interface, the integration notes and the review of the plan are in
[doc/](doc/index.rst). The run records are in [runs/](runs/README.rst), and the tools that run each
step, with their versions, in [tools/](tools/README.rst).

## Targets

Every figure comes from the release run of commit b6c342d (*signoff_03*) or from the project's own
checks in the same `make release`, unless the source names another run. Each equals the figure of
release 1.0's run (signoff_02), which the record check confirmed. Figures on SRAM paths and
SRAM power rest on the typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.11 GHz (0.9009 ns) | met at SS with 5% OCV, setup WNS +50.7 ps on a bank read into reload | signoff_03 slack |
| Setup, SS 0.63 V 100 C, both modes | no negative slack | none in func or shift | signoff_03 slack (45 items) |
| Hold, SS, TT and FF, both modes | no negative slack | worst +3.2 ps (FF, into an SRAM write-data pin) | signoff_03 slack |
| Hold buffers | at most 5% of standard-cell area | 3.95% (5,596 cells, 431.4 um2) | `make check-hold-buffers`, signoff_03 |
| Skew per functional domain, SRAM pins included | at most 60 ps | core_clk 50.2 / 37.3 / 32.7 ps at SS / TT / FF, others at most 15.6 ps | `make check-clocks`, signoff_03 |
| Insertion delay per functional domain | at most 380 ps | core_clk 347.4 / 264.1 / 218.4 ps, others at most 338.6 ps | `make check-clocks`, signoff_03 |
| SLVT share | at most 35% of cells | 0.81% | `make check-vt`, signoff_03 |
| Static IR drop per rail | at most 3% | VDD 2.08% (14.6 mV), VSS 1.74% (12.1 mV), estimate | signoff_03 ir |
| Scan chains | 12, lengths within 5% | 12 chains of 1,312 to 1,313 flops (0.08%), 3 lockup latches, every chain shifts | `make check-chains`, `make scan-sim`, signoff_03 |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles | tests/unit/tb_reload_latency.sv |
| Reload throughput, peak-rate fills | one word per 3 core cycles | 2.775 core cycles per word | bench run workload, signoff_03 goals |
| Reload throughput, fills one every four fab cycles | one word per 3 core cycles | 2.809 core cycles per word | bench run workload, signoff_03 goals |
| Die area | at most 148,400 um2 | 148,330 um2 (575.262 x 257.85 um), outline fixed at RTL freeze | signoff_03 goals, `make check-floorplan` |
| Size | first estimated at about 85,000 instances at 24 engines and 57,000 at 12, now planned at about 52,000 and 49,000 cells after synthesis (doc/specification.rst) | 51,599 cells after synthesis (buffers and ties aside) and 69,359 placed standard cells at 24; 48,871 and 64,843 at 12 | signoff_03 size and hold check, runs/engines.rst |
| Routing | M1 to M7 signals, M8/M9 power | no open, short or router violation, no overflow | signoff_03 routing |
| DRC and LVS | no error beyond a stock block's | DRC PASS (258 rules on 302 windows), LVS PASS | signoff_03 |
| Equivalence | final netlist equal to the RTL | proved | signoff_03 equiv and rtl, CI |
| Mutants and coverage | 26 of 30, 14 of 20; 90% lines and branches | 27 of 30, 19 of 20; 98.1% lines, 97.4% branches | signoff_03 |
| Power at the workload | none | 180.9 mW at TT, estimate | signoff_03 power |

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the bench at 12 and 23 engines, synthesis, the layout flow at full
size through detailed routing, the early sign-off run on the placed design, the floorplan and scan
checks with their own tests, the model's tests, the checks on the routed design (unrouted nets,
router violations, negative slack not listed in `signoff/pending`), and the equivalence of the
synthesized and the final netlists with the RTL. For revision 1.1 it then makes the ECO on the
routed database, runs the same routed checks on it, proves its netlists against the patched RTL and
runs the revision's lock, design and bench checks. The revision's difference adds about five
minutes to CI, most of it the SAT proofs of its matches.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | one stage each, redone only when the content of its inputs changed |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC for both modes, pin order, with their read-back check |
| `make signoff` | rebuilds from an empty build folder to GDS and views, runs the whole sign-off with `--record` and the project's own checks |
| `make release` | the same with the release bars (`--release`) in place of `--record`: nothing may be open, the lock check compares the limits with the locked copies beside the checkout, and the record check compares the figures with runs/signoff.csv |
| `make check-openroad-commands` | reads every command and option of `flow/`, `scripts/` and `constraints/` against the installed OpenROAD's command list; the router's own commands are called only through the stand-in procedures of tools/router_procs.tcl |
| `make own-checks` | hold-buffer share, clock skew and insertion by domain, corner and mode, SLVT share, four-state reset simulation of the RTL and both netlists |
| `make eco-final`, `make eco-gds` | revision 1.1: patches copies of the RTL and bench (`eco-sources`), synthesizes them with the release's script (`eco-synth`), derives and proves the gate-level difference from the released netlist (`eco-diff`, `eco-diff-proof`), makes it on the released routed database (`eco-layout`, `eco-repair`) and writes the revision's views |
| `make eco-gate`, `eco-equiv`, `eco-equiv-final` | the routed checks on the revised layout, and the proofs of the revision's netlists against the patched RTL |
| `make eco-own-checks`, `eco-paths`, `eco-picture`, `eco-unit-control` | the own checks on the revised layout, the paths and picture of run record eco_01, and the RTL unit checks on the patched RTL |
| `make eco-bench`, `eco-bench-12`, `eco-bench-23`, `eco-bench-xsim`, `eco-assert-mutants` | the revision's bench at 24, 12 and 23 engines, its twelve runs in the four-state simulator, and its hold checks failing on RTL mutants |
| `make bench-12`, `make bench-23` | the bench at a reduced engine count |
| `make bench-all-engines` | the bench at every engine count from 12 to 24, with a table of each count's verdict, throughput and longest waits against their bounds (outside CI, about 25 minutes in three groups) |
| `make survivors`, `make survivors-equiv` | the proofs and counterexamples of the surviving mutants (outside CI; some proofs take over an hour) |
| `make assert-mutants` | shows each bench assertion failing on a mutant that breaks it |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`build/` must be a link to a folder outside the checkout (`.ci/run` makes one under /var/cache).

The project needs the installed `signoff` command (sign-off is its verdict alone), the four tools named
in tools/README.rst, OpenROAD (pictures and the command check), KLayout, Verilator, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest and python-sat (the ECO difference's proofs), and for the mutant proofs Yosys and
SymbiYosys.

## Status

The block is signed off at release 1.0.1: signoff_03 passed every check of the sign-off command that
applies, with the release bars (29 passed, lock and record among them; frozen, antenna, rebuilt,
levels and faults had nothing to judge), and `signoff/pending` is empty.

Revision 1.1 is not signed off as a release. Its layout keeps the release's frozen placement, pins,
outline and top metal (no start cell moved). Every check and goal of its configuration passed in one
of three sign-off parts run with `--record` on one build (runs/signoff_04.rst):

- setup +30.2 ps and hold +3.4 ps;
- mutants 27 of 30 and 19 of 20;
- 561 cells added and 1,217 nets rerouted.

The release run of 1.1 (`make release` for both configurations from a clean clone) is still to be
made. The setup margins of the grant and credit loop (+22.6 ps) and of the register read data
(+23.1 ps) are smaller than the release's (runs/eco_01.rst).

Weak points that no check fails on are stated here so that they are not lost:

- Hold at FF closes by 3.2 ps into an SRAM write-data pin, and the core_clk insertion leaves 33 ps
  to its limit at SS. Both rest on the typical-only SRAM views.
- The SRAM clock pins lead their launching registers by 6.8 to 38.9 ps at SS, and 7 of 26 lie below
  the 20 to 40 ps aim. The aim is not a limit, and setup and hold at every SRAM pin pass.
- The 25 ps skew bound of the core tree was tried on two placements only (runs/cts_02.rst).
- Other draws of mutants catch fewer than the default draw (27 of 30): 24 of 30 with seed 2 and 22 of
  30 with seed 3, below the 85% bar that the default draw meets. Each survivor of the three draws is
  proved equivalent, shown to differ only where the interface leaves timing free, argued without a
  proof, seen only by an RTL assertion that the mutant check removes, or too long to reach, as the
  verification plan lists (Coverage and mutants); the proof for d1 13 is undecided.
- The engine-count range is benched at every count from 12 to 24 (runs/engines.rst), and the layout
  was run at 12 and 24 engines, but only 24 is signed off.
- The one-bit delivery number can match a stale status after two channel resets (a stated limit of
  the interface).
- The GDS carries empty cells for the two SRAM kinds, because the kit has no layout for them.

RTL freeze was declared at commit d141af3. Three changes came after it, each with its reason: the
gated scan outputs (the four-state reset check, runs/reset_01.rst), the bench assertions inside
`ifndef SYNTHESIS` (the design review's double-grant finding), and the engine-count range (the size
requirement, with the 24-engine netlist proved unchanged in runs/engines.rst). The outline is fixed
at the numbers derived at freeze in doc/specification.rst (Sizes and margins, Outline).

The design is flat, so the sign-off command's timing is already flat timing across the block.
The project's own checks (`make own-checks`, `make check-chains`, `make scan-sim`, `make views`)
cover the targets that the sign-off command does not measure. The Murphi models cover the protocol
(formal/README.rst).
