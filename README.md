# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies each,
holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39 SRAMs, 48 slots
of 4 KiB), and sends every page to its die once for each program pass (coarse, middle, fine) until the
die reports the fine pass done. It is one flat ASAP7 block with a 1.11 GHz core clock, 26 SRAM macros and
24 die engines (N_ENGINES = 24, accepted from 12 to 24).

**Release 1.2** is commit 8590041, and the block that chip integration takes. It is revision 1.2:
revision 1.1 with a clock gate at every SRAM, so that each of the 26 SRAMs is clocked only in the
cycles in which it is enabled. That lowers the power at the workload from 180.9 mW to 111.6 mW (TT,
estimates on the typical-only SRAM views). It has the function, register map, identifier
(0x5753_0101), ports, pins, pin order, outline, constraints and testbench of revision 1.1, so the chip
takes it in place of 1.1. It is laid out afresh from its RTL with the released flow. `lp/` holds its
changed modules, the two layout stages that differ (clock trees and scan stitch), and its bench
wrapper and duty probe. Run records runs/lp_01.rst and runs/signoff_06.rst give its layout and its
release run.

A whole release run of a clean clone of 8590041, with the locked limits beside it (`make release`,
run record runs/signoff_06.rst), rebuilt release 1.0.1 and revision 1.1 byte for byte and signed
both off again, then built revision 1.2 from its RTL and signed it off. All three gave **SIGNOFF
PASS** with the release bars, and every one of the project's own checks of each passed.
doc/release.rst says what each release contains and what stays open.

![routed layout of release 1.2](runs/wsq_lp_routed.png)

**Release 1.1** (commit 525f7bf, run record runs/signoff_05.rst) is release 1.0.1 with the channel
hold (CHAN_HOLD at 0x0034, identifier 0x5753_0101), with which firmware pauses one channel while the
other three go on. It is made as a functional ECO on the routed database of release 1.0.1, which
stays the base. `eco/` holds its RTL and testbench patches and the ECO stage, and run record
runs/eco_01.rst gives the netlist difference and the layout figures.

![routed layout of release 1.1](runs/wsq_eco_routed.png)

The new cells of revision 1.1, alone over the box of all of them:

![new cells of revision 1.1](runs/wsq_eco_new_cells.png)

**Release 1.0.1** (commit b6c342d, run record runs/signoff_03.rst) is the base: the same block
without the channel hold and the SRAM clock gates, signed off with the release bars. Its routed
layout is that of release 1.0 (commit ba3b8dd, runs/signoff_02.rst), and the release runs of 1.1
and 1.2 signed it off again with the same figures.

![routed layout of release 1.0.1](runs/wsq_routed.png)

The specification, the interface, the integration notes and the review of the plan are in
[doc/](doc/index.rst). The run records are in [runs/](runs/README.rst), and the tools that run each
step, with their versions, in [tools/](tools/README.rst).

## Targets of release 1.2

Every figure comes from the release run of commit 8590041 (*signoff_06*), configuration wsq_lp, or
from the project's own checks on the layout of 1.2 in the same `make release`, unless the source
names another run. The column for release 1.1 gives its figure from the same run (configuration
wsq_eco), equal to that of signoff_05. Figures on SRAM paths, SRAM power and IR drop rest on the
typical-only SRAM views and are estimates. The wait bounds and the throughput targets apply with
every HOLD bit clear.

| Target (specification) | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Power at the workload | at most 130 mW | 111.6 mW at TT, estimate | 180.9 mW | signoff_06 power and goals |
| Core clock | 1.11 GHz (0.9009 ns) | met at SS with 5% OCV, setup WNS +27.5 ps | +30.2 ps | signoff_06 slack |
| Setup, SS 0.63 V 100 C, both modes | no negative slack | none in func or shift | none | signoff_06 slack (45 items) |
| Hold, SS, TT and FF, both modes | no negative slack | worst +3.8 ps (FF) | +3.4 ps | signoff_06 slack |
| Hold buffers | at most 5% of standard-cell area | 3.99% (5,696 cells, 437.0 um2) | 3.93% | `make lp-check-hold-buffers`, signoff_06 |
| Skew per functional domain, SRAM pins included | at most 60 ps | core_clk 50.0 / 35.6 / 31.6 ps at SS / TT / FF, others at most 15.2 ps | 50.4 / 37.0 / 32.5 ps | `make lp-check-clocks`, signoff_06 |
| Insertion delay per functional domain | at most 380 ps | core_clk 357.6 / 273.7 / 227.8 ps, others at most 344.1 ps | 347.9 / 264.3 / 218.6 ps | `make lp-check-clocks`, signoff_06 |
| SRAM clock gates | one strong gate per SRAM (design review G1) | 16 ICGx8DC and 10 ICGx6p67DC; leads 22.1 to 45.0 ps at SS, 2 of 26 outside the 20 to 40 ps aim | taps, 9 of 26 outside | runs/lp_01.rst |
| SLVT share | at most 35% of cells | 0.59% | 1.00% | `make lp-check-vt`, signoff_06 |
| Static IR drop per rail | at most 3% | VDD 2.34% (16.4 mV), VSS 1.52% (10.6 mV), estimate | VDD 2.06%, VSS 1.75% | signoff_06 ir |
| Scan chains | 12, lengths within 5% | 12 chains of 1,312 to 1,313 flops (0.08%), 3 lockup latches, every chain shifts | 1,312 to 1,320 | `make lp-check-chains`, `make lp-scan-sim`, signoff_06 |
| Four-state reset | no control output unknown; every SRAM clock low | passes on RTL, synthesized and final netlists, 26 SRAM clock pins watched | passes (control outputs) | `make lp-check-reset-xsim`, signoff_06 |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles, on the units of 1.1, which 1.2 does not change | 6 cycles | tests/unit/tb_reload_latency.sv (`make eco-unit-control`) |
| Reload throughput, peak-rate fills | one word per 3 core cycles | 2.775 core cycles per word | 2.775 | bench run workload, signoff_06 goals |
| Reload throughput, fills one every four fab cycles | one word per 3 core cycles | 2.81 core cycles per word | 2.81 | bench run workload, signoff_06 goals |
| Die area | at most 148,400 um2 | 148,331 um2 (575.262 x 257.85 um), outline, ports, pins and pin order frozen to 1.1 | same | signoff_06 goals, frozen, `make lp-check-floorplan` |
| Routing | M1 to M7 signals, M8/M9 power | no open, short or router violation, no global-route overflow | same | signoff_06 routing, runs/lp_01.rst |
| DRC and LVS | no error beyond a stock block's | DRC PASS, LVS PASS | same | signoff_06 |
| Equivalence | final netlist equal to the RTL | proved against the RTL of 1.2 | proved against the patched RTL | signoff_06 equiv and rtl, `make lp-equiv lp-equiv-final`, CI |
| Mutants and coverage | bars of the sign-off command | 26 of 30, 19 of 20; 98.3% lines, 97.7% branches | 27 of 30, 19 of 20; 98.3% lines, 97.7% branches | signoff_06 |

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the bench at 12 and 23 engines, synthesis, the layout flow at full
size through detailed routing, the early sign-off run on the placed design, the floorplan and scan
checks with their own tests, the model's tests, the checks on the routed design (unrouted nets,
router violations, negative slack not listed in `signoff/pending`), and the equivalence of the
synthesized and the final netlists with the RTL. For revision 1.1 it then makes the ECO on the
routed database, runs the same routed checks on it, proves its netlists against the patched RTL and
runs the revision's lock, design and bench checks. The revision's difference adds about five
minutes to CI, most of it the SAT proofs of its matches. Beside all that, with threads of its own,
CI runs revision 1.2: its lock, design, bench, coverage and mutant checks, its layout through
detailed routing with the same routed checks, the early sign-off run on its placed layout, the proof
of its final netlist against its RTL, and the reset check's failing case. Its bench at 12 and 23
engines (`make lp-bench-12 lp-bench-23`) left CI for time, because each is a bench build of its own
of over ten minutes; both pass, as the verification plan records. CI took 29 minutes (1,756 s) on
a clean clone of d64511b with an empty HOME.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | one stage each, redone only when the content of its inputs changed |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, stand-alone SDC for both modes, pin order, with their read-back check |
| `make signoff` | rebuilds 1.0.1, 1.1 and 1.2 from an empty build folder to GDS and views, and runs the whole sign-off of each configuration with `--record` and the project's own checks of each |
| `make release` | the same with the release bars (`--release`) in place of `--record`: nothing may be open, the lock check compares the limits with the locked copies beside the checkout, and the record check compares the figures with runs/signoff.csv |
| `make check-openroad-commands` | reads every command and option of `flow/`, `scripts/` and `constraints/` against the installed OpenROAD's command list; the router's own commands are called only through the stand-in procedures of tools/router_procs.tcl |
| `make own-checks` | hold-buffer share, clock skew and insertion by domain, corner and mode, SLVT share, four-state reset simulation of the RTL and both netlists |
| `make eco-final`, `make eco-gds` | revision 1.1: patches copies of the RTL and bench (`eco-sources`), synthesizes them with the release's script (`eco-synth`), derives and proves the gate-level difference from the released netlist (`eco-diff`, `eco-diff-proof`), makes it on the released routed database (`eco-layout`, `eco-repair`) and writes the revision's views |
| `make eco-gate`, `eco-equiv`, `eco-equiv-final` | the routed checks on the revised layout, and the proofs of the revision's netlists against the patched RTL |
| `make eco-own-checks`, `eco-paths`, `eco-picture`, `eco-routed-picture`, `eco-unit-control` | the own checks on the revised layout, the paths and picture of run record eco_01, the routed picture of the revision, and the RTL unit checks on the patched RTL |
| `make eco-bench`, `eco-bench-12`, `eco-bench-23`, `eco-bench-xsim`, `eco-assert-mutants` | the revision's bench at 24, 12 and 23 engines, its twelve runs in the four-state simulator, and its hold checks failing on RTL mutants |
| `make lp-final`, `lp-gds`, `lp-views` | revision 1.2: assembles its sources (`lp-sources`), then synthesizes and lays it out with the released stages in `build/lp/flow`, with the clock-tree stage and scan stitch of `lp/flow`, and writes its views |
| `make lp-gate`, `lp-equiv`, `lp-equiv-final`, `lp-own-checks`, `lp-routed-picture` | the routed checks, the proofs of its netlists against its RTL, the own checks on its layout (the reset check watching every SRAM clock), and its routed picture |
| `make lp-bench`, `lp-bench-12`, `lp-bench-23`, `lp-duty` | the bench of revision 1.1 on the RTL of 1.2 at 24, 12 and 23 engines, and the SRAM duties of the workload run |
| `make check-released-defs` | the final DEFs of 1.0.1 and 1.1 against their released MD5s; `make release` ends with it |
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

The block is signed off at release 1.2: in the release run signoff_06, wsq_lp passed every check
of the sign-off command that applies, with the release bars (lock, frozen, goals and record among
them), and so did wsq_eco (release 1.1) and wsq (release 1.0.1), each rebuilt byte for byte.
`signoff/pending` is empty.

Weak points that no check fails on are stated here so that they are not lost:

- Revision 1.2 closes setup by +27.5 ps and hold by +3.8 ps in sign-off, and its core_clk insertion
  leaves 22 ps to its limit at SS. Its power, 111.6 mW, and every SRAM path rest on the typical-only
  SRAM views.
- The mutant draw of revision 1.2 catches 26 of 30 general mutants, above the 85% bar but one fewer
  than the release's draw. Its new survivor, the core root mux's function select stuck at 1, shifts
  and captures alike while the functional clocks stand still low, as the scan procedure asks; the
  testbench is that of 1.1 and is not changed for it (verification plan, Revision 1.2).
- Two SRAM clock leads of revision 1.2 lie 5 ps above the 20 to 40 ps aim (lanes 6 and 7 of bank 2).
  The aim is not a limit, and setup and hold at every SRAM pin pass.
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
