# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies each,
holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39 SRAMs, 48 slots
of 4 KiB), and sends every page to its die once for each program pass (coarse, middle, fine) until the
die reports the fine pass done. It is one flat ASAP7 block with a 1.11 GHz core clock, 26 SRAM macros and
24 die engines (N_ENGINES = 24, accepted from 12 to 24).

**Release 1.1** is commit 525f7bf, and the block that chip integration takes. It is revision 1.1:
release 1.0.1 with the channel hold (CHAN_HOLD at 0x0034, identifier 0x5753_0101), with which
firmware pauses one channel while the other three go on. It is made as a functional ECO on the
routed database of release 1.0.1, which stays the base. The released RTL, constraints, layout
scripts and synthesis script are unchanged and locked; `eco/` holds the RTL and testbench patches and
the ECO stage, and run record runs/eco_01.rst gives the netlist difference and the layout figures.

A whole release run of a clean clone of 525f7bf, with the locked limits beside it (`make release`,
run record runs/signoff_05.rst), rebuilt release 1.0.1 byte for byte and signed it off, then made
revision 1.1 on its routed database and signed that off. Both gave **SIGNOFF PASS** with the release
bars, and every one of the project's own checks of both passed. doc/release.rst says what each
release contains and what stays open.

![routed layout of release 1.1](runs/wsq_eco_routed.png)

The new cells of revision 1.1, alone over the box of all of them:

![new cells of revision 1.1](runs/wsq_eco_new_cells.png)

**Release 1.0.1** (commit b6c342d, run record runs/signoff_03.rst) is the base: the same block
without the channel hold, signed off with the release bars. Its routed layout is that of release 1.0
(commit ba3b8dd, runs/signoff_02.rst), and the release run of 1.1 signed it off again with the same
figures.

![routed layout of release 1.0.1](runs/wsq_routed.png)

The specification, the interface, the integration notes and the review of the plan are in
[doc/](doc/index.rst). The run records are in [runs/](runs/README.rst), and the tools that run each
step, with their versions, in [tools/](tools/README.rst).

## Targets of release 1.1

Every figure comes from the release run of commit 525f7bf (*signoff_05*), configuration wsq_eco, or
from the project's own checks on the revised layout in the same `make release`, unless the source
names another run. The column for release 1.0.1 gives the base's figure from the same run
(configuration wsq), equal to that of signoff_03. Figures on SRAM paths, SRAM power and IR drop rest
on the typical-only SRAM views and are estimates. The wait bounds and the throughput targets apply
with every HOLD bit clear.

| Target (specification) | Limit | Release 1.1 | Release 1.0.1 (base) | Source |
|---|---|---|---|---|
| Core clock | 1.11 GHz (0.9009 ns) | met at SS with 5% OCV, setup WNS +30.2 ps, reset synchronizer into the credit count of pass select | +50.7 ps, a bank read into reload | signoff_05 slack |
| Setup, SS 0.63 V 100 C, both modes | no negative slack | none in func or shift | none | signoff_05 slack (45 items) |
| Hold, SS, TT and FF, both modes | no negative slack | worst +3.4 ps (FF, into an SRAM write-data pin) | +3.2 ps, same pin | signoff_05 slack |
| Hold buffers | at most 5% of standard-cell area | 3.93% (5,596 cells, 431.4 um2) | 3.95% | `make check-hold-buffers`, signoff_05 |
| Skew per functional domain, SRAM pins included | at most 60 ps | core_clk 50.4 / 37.0 / 32.5 ps at SS / TT / FF, others at most 14.4 ps | 50.2 / 37.3 / 32.7 ps | `make check-clocks`, signoff_05 |
| Insertion delay per functional domain | at most 380 ps | core_clk 347.9 / 264.3 / 218.6 ps, others at most 338.8 ps | 347.4 / 264.1 / 218.4 ps | `make check-clocks`, signoff_05 |
| SLVT share | at most 35% of cells | 1.00% | 0.81% | `make check-vt`, signoff_05 |
| Static IR drop per rail | at most 3% | VDD 2.06% (14.4 mV), VSS 1.75% (12.3 mV), estimate | VDD 2.08%, VSS 1.74% | signoff_05 ir |
| Scan chains | 12, lengths within 5% | 12 chains of 1,312 to 1,320 flops (0.61%), 3 lockup latches, every chain shifts | 1,312 to 1,313 (0.08%) | `make check-chains`, `make scan-sim`, signoff_05 |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles | 6 cycles | tests/unit/tb_reload_latency.sv (`make eco-unit-control` on the patched RTL) |
| Reload throughput, peak-rate fills | one word per 3 core cycles | 2.775 core cycles per word | 2.775 | bench run workload, signoff_05 goals |
| Reload throughput, fills one every four fab cycles | one word per 3 core cycles | 2.81 core cycles per word | 2.809 | bench run workload, signoff_05 goals |
| Channel hold: words after reg_ack_o of a hold | four words and one beat | at most 4 words (16 beats) across the hold runs, 2 words in traffic | none (no hold) | bench runs with hold cases, signoff_05 record |
| Die area | at most 148,400 um2 | 148,331 um2 (575.262 x 257.85 um), outline as released | same | signoff_05 goals, frozen, `make check-floorplan` |
| ECO frozen figures | cells moved 0; cells added at most 569; nets rerouted at most 1,598 (run record eco_01) | 0 moved, 561 added, 1,217 rerouted; ports, pins, pin order, outline, placement, M8/V8/M9 unchanged | not an ECO | signoff_05 frozen and goals |
| Size | first estimated at about 85,000 instances at 24 engines and 57,000 at 12, now planned at about 52,000 and 49,000 cells after synthesis (doc/specification.rst) | 52,000 cells after synthesis (buffers and ties aside) and 69,920 placed standard cells at 24 | 51,599 and 69,359 | signoff_05 size and hold check |
| Routing | M1 to M7 signals, M8/M9 power | no open, short or router violation | same | signoff_05 routing |
| DRC and LVS | no error beyond a stock block's | DRC PASS (258 rules on 302 windows), LVS PASS | same | signoff_05 |
| Equivalence | final netlist equal to the RTL | proved against the patched RTL | proved | signoff_05 equiv and rtl, `make eco-equiv eco-equiv-final`, CI |
| Mutants and coverage | 26 of 30, 14 of 20; 90% lines and branches | 27 of 30, 19 of 20; 98.3% lines, 97.7% branches | same, on the release's bench | signoff_05 |
| Power at the workload | none | 180.9 mW at TT, estimate | 180.9 mW | signoff_05 power |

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
| `make eco-own-checks`, `eco-paths`, `eco-picture`, `eco-routed-picture`, `eco-unit-control` | the own checks on the revised layout, the paths and picture of run record eco_01, the routed picture of the revision, and the RTL unit checks on the patched RTL |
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

The block is signed off at release 1.1: in the release run signoff_05, wsq_eco passed every check
of the sign-off command that applies, with the release bars (30 passed, lock, frozen and record
among them; antenna, rebuilt, levels and faults had nothing to judge), and so did wsq, its base
(29 passed). `signoff/pending` is empty.

Weak points that no check fails on are stated here so that they are not lost:

- Hold at FF closes by 3.4 ps (3.2 ps in release 1.0.1) into an SRAM write-data pin, and the
  core_clk insertion leaves 32 ps to its limit at SS. Both rest on the typical-only SRAM views.
- Revision 1.1 narrows the setup margin: the grant and credit loop to +22.6 ps and the register read
  data to +23.1 ps at SS in the ECO stage's extraction, from +73.9 and +135.5 ps (runs/eco_01.rst).
- The ECO's incremental global route reported an overflow of 7 tracks before it rerouted those nets
  with their neighbours, and printed no figure after; detailed routing and the sign-off DRC are clean
  (runs/signoff_05.rst). 196 gates that the revision no longer uses stay in the layout, because the
  frozen placement keeps every start cell.
- The pass-select copy of HOLD can be removed without any bench run failing, since the register port
  sets no cycle by which a hold must act; it is listed as a missed mutant of `make eco-assert-mutants`.
- The SRAM clock pins lead their launching registers by 6.8 to 38.9 ps at SS, and 9 of 26 in
  release 1.1 (7 in release 1.0.1) lie below the 20 to 40 ps aim. The aim is not a limit, and setup
  and hold at every SRAM pin pass.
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
