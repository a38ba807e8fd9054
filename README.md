# polecat-wsq

wsq is one write-sequencer slice of an SSD controller. It serves four NAND channels with six dies each,
holds the pages being programmed in a 192 KiB page buffer (three banks of eight 2048x39 SRAMs, 48 slots
of 4 KiB), and sends every page to its die once for each program pass (coarse, middle, fine) until the
die reports the fine pass done. It is one flat ASAP7 block with a 1.11 GHz core clock, 26 SRAM macros and
24 die engines (N_ENGINES = 24).

![routed layout](runs/wsq_routed.png)

The specification, the interface and the review of the plan are in [doc/](doc/index.rst). The run
records are in [runs/](runs/README.rst), and the tools that run each step, with their versions, in
[tools/](tools/README.rst).

## Targets

Figures come from the whole sign-off run of the layout of commit bb5b6ca (called *sign-off* below), the
project's own checks on the same layout, the CI run of the same commit (*CI*), and the bench. Figures
on SRAM paths and SRAM power rest on the typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.11 GHz (0.9009 ns) | met at SS with 5% OCV: setup WNS +5.0 ps (sign-off), +26.8 ps (flow's extraction) | sign-off slack PASS, CI gate |
| Setup, SS 0.63 V 100 C, both modes | no negative slack | no negative slack in func or shift | sign-off slack PASS (45 items) |
| Hold, SS, TT and FF, both modes | no negative slack | worst +2.4 ps (sign-off) | sign-off slack PASS, CI gate |
| Hold buffers | at most 5% of standard-cell area | 3.68% (5,254 cells, 394.9 um2) | `make check-hold-buffers` |
| Skew per functional domain | at most 60 ps | core_clk 71.7 ps at SS (SRAM clock pins included), other domains 11 to 16 ps | `make check-clocks`, open |
| Insertion delay per functional domain | at most 380 ps | func at most 281 ps; shift at SS 388 to 419 ps | `make check-clocks`, open in shift |
| SLVT share | at most 35% of cells | 2.06% | `make check-vt` |
| Static IR drop per rail | at most 3% | VDD 7.49%, VSS 8.19%, at a descriptor SRAM; a trial grid with their own stripes read 2.82% but is not in the flow | sign-off ir FAIL, open (runs/ir_01.rst) |
| Scan chains | 12, lengths within 5% | 12 chains of 1,312 to 1,313 flops (0.08%), 3 lockup latches, every chain shifts | `make check-chains`, `make scan-sim` |
| Grant to channel FIFO | at most 7 core cycles | 6 cycles | tests/unit/tb_reload_latency.sv |
| Reload throughput | one word per 3 core cycles | 2.775 core cycles per word over 22,000 cycles | bench run workload |
| Size | about 85,000 instances | 51,941 cells after synthesis, 68,426 standard cells placed and routed (fill, decap and taps aside), N_ENGINES = 24 | synthesis, `make check-vt` |
| Utilization at RTL freeze | 62% | 61.9% at the floorplan, 63.8% routed, core 570.94 x 253.53 um | floorplan log, runs/README.rst |
| Routing | M1 to M7 signals, M8/M9 power | no router violation, no overflow | sign-off routing PASS |
| DRC and LVS | no error beyond a stock block's | DRC PASS (302 windows), LVS PASS | sign-off |
| Equivalence | final netlist equal to the RTL | proved | sign-off equiv PASS, CI |
| Mutants and coverage | 26 of 30, 14 of 20; 90% lines and branches | 26 of 30, 18 of 20; 98.1% lines, 97.6% branches | CI |

## Building and testing

The test command is `make test` (what `.ci/run` calls). It runs the sign-off command's lock, design,
bench and mutant checks, synthesis, the layout flow at full size through detailed routing, the early
sign-off run on the placed design, the floorplan and scan checks with their own tests, the model's
tests, the checks on the routed design (unrouted nets, router violations, negative slack not listed in
`signoff/pending`), and the equivalence of the synthesized and the final netlists with the RTL.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | one stage each, redone only when the content of its inputs changed |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes, pin order |
| `make signoff` | rebuilds from an empty build folder to GDS, runs the whole sign-off and the project's own checks |
| `make own-checks` | hold-buffer share, clock skew and insertion by domain, corner and mode, SLVT share, four-state reset simulation |
| `make model` | the Murphi protocol models (outside CI; needs Debian's rumur) |

`build/` must be a link to a folder outside the checkout (`.ci/run` makes one under /var/cache).

The project needs the installed `signoff` command (sign-off is its verdict alone), the four tools named
in tools/README.rst, OpenROAD, KLayout, Verilator, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Python 3 with pytest.

## Status

The block is **not signed off**. The whole sign-off run gave SIGNOFF FAIL on ir and record, and the misses stand in
`signoff/pending` with their figures:

- Static IR drop is 7.5% on VDD and 8.2% on VSS at the descriptor SRAMs. A trial grid with their own
  M5 to M7 stripes read 2.82% (runs/ir_01.rst), but it broke the CI scan-enable check of the chains
  and was taken out of the flow until that is understood.
- The core_clk skew is 71.7 ps at SS, because the SRAM clock pins are placed ahead of the bank registers
  by design and count among the sinks, and in shift mode the insertion delay at SS is 388 to 419 ps.
- The four-state reset simulation of the final netlist leaves scan_out_o unknown after reset, because
  every chain ends on a data register without reset. The RTL and the synthesized netlist pass.

Every other check of that run passed: lock, design, bench, coverage, gatesim, size, equiv, structure,
crossings, placement, macros, grid, routing, lvs, power, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions. Antenna is not applicable (the kit has no rules). So did rtl, drc, mutants and goals
(27 checks in all, runs/signoff.rst). The `record` check fails because runs/signoff.csv has not been
written yet: the run was not made with --record. Power at the workload is 178 mW, an estimate
that rests on the typical-only SRAM views.

RTL freeze is declared at commit d141af3, the last change to rtl/. Later RTL changes need a reason
from a report, a review or a failing test, recorded with the change. The outline is derived from the
cell area at freeze in doc/specification.rst (Sizes and margins, Outline).

The design is flat, so the sign-off command's timing is already flat timing across the block.
The project's own checks (`make own-checks`, `make check-chains`, `make scan-sim`) cover the targets
that the sign-off command does not measure. The Murphi models cover the protocol (formal/README.rst).
