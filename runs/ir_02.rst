ir_02: supply grid from the current
===================================

Cause
-----

The whole sign-off run failed static IR drop at the descriptor SRAMs (7.49% on VDD, 8.19% on VSS),
and the trial grid of ir_01 brought that to 2.82% and 2.56% by giving those SRAMs their own straps.
Its sign-off run still showed 18 mV on the cells next to them and 7 to 14 mV on VDD elsewhere in the
logic strip, which left little of the 3% for the uncertain SRAM powers.

Most of the rest was in the mesh. The bumps lie on the M9 straps, and with M8 straps every 10.8 um
per net a bump could be 8.1 um along its M9 strap from the nearest M8 strap of its net. In the
trial's current file, the bump at (269.46, 23.76) next to the descriptor SRAMs sends 4.03 mA up
7.3 um of its M9 strap before the first M8 crossing at y = 31.1, about 7 mV in a 1.6 um strap at
0.4 ohm per square::

    M9,269.4600,29.7510,M9,269.4600,30.5510,4.030e-03

Fix
---

The grid is derived from the current in the specification (Sizes and margins, Static IR drop):
power by region from the workload, the current that each strap and via stack carries, and a share
of the drop for the rails, the straps and the mesh, against a target of 2.5%.

- M8 straps are every 5.4 um per net (1.6 um wide, offset 4.05 um), so that a strap of each net
  passes 1.35 um from every bump row. That cuts the M9 stretch at a bump to 0.34 ohm and halves the
  mesh's resistance along x. M8 carries no signals.
- The descriptor SRAMs keep their own M5, M6 and M7 straps of ir_01, 2.7 um apart per net, joined
  from their M4 pins up to M8. With M8 every 5.4 um, a strap of each net crosses every descriptor
  SRAM.
- The M5, M6 and M7 straps over the logic strip stay as they were. At the hottest square of the
  strip they take 5.6 mV with their vias, and the rails 0.85 mV, within their shares.

Results
-------

The layout was built from commit aad61ea with the grid change (build/flow/ir) and measured with
``signoff run signoff/wsq.toml -j 4 --only power,ir,grid,routing`` (build/signoff/ir_1)::

    PASS  grid         7 of 7 items passed, 260 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  power        6 of 6 items passed, 719 s
    FAIL  ir           2 of 4 items passed, 970 s
        pass drop/VDD 1.642 % (at most 3), 11.5 mV at u_desc.u_issue_sram.u_macro (275.316, 45.696)
        pass drop/VSS 1.6354 % (at most 3), 11.4 mV at u_desc.u_issue_sram.u_macro (275.316, 45.312)
        fail pending/drop/VDD: nothing fails under the pending row wsq:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row wsq:ir:drop/VSS: remove the row

The two pending rows are removed with this change. Power was 178.3 mW, of which 166.4 mW is the
SRAMs' Liberty power and their stated additions. The worst bank SRAM now reads 6.6 mV on VDD
against 13.7 mV before, and the logic strip away from the descriptor SRAMs 1.6 to 7.7 mV on either rail.

The baseline is the same commit built with the grid as it was (build/flow/ir/base), measured with
``--only power,ir`` (build/signoff/ir_4, 178.3 mW)::

    fail drop/VDD: 7.3826 % (at most 3), 51.7 mV at u_desc.u_release_sram.u_macro (299.946, 45.696)
    fail drop/VSS: 8.0863 % (at most 3), 56.6 mV at u_desc.u_release_sram.u_macro (299.946, 45.312)

The first row of the table is the whole sign-off run of bb5b6ca, and the trial's drop comes from its
own sign-off run.

==================================  ========  ========  ==============================  ========  ============  ============
Grid                                VDD drop  VSS drop  Worst instance                  Overflow  WNS (flow)    WNS (SS)
==================================  ========  ========  ==============================  ========  ============  ============
as it was (bb5b6ca, sign-off run)   7.49%     8.19%     u_desc.u_release_sram.u_macro   0         +26.8 ps      +5.0 ps
trial of ir_01 (7a0d829)            2.82%     2.56%     u_desc.u_release_sram.u_macro   0         +44.8 ps      +61.8 ps
as it was (aad61ea)                 7.38%     8.09%     u_desc.u_release_sram.u_macro   0         +24.1 ps      +31.6 ps
designed here (aad61ea)             1.64%     1.64%     u_desc.u_issue_sram.u_macro     0         +28.2 ps      +12.4 ps
==================================  ========  ========  ==============================  ========  ============  ============

WNS (flow) is the core_clk setup slack of ``make gate`` at SS in func, on the flow's extraction, and
WNS (SS) is sign-off's ``--only slack`` at SS. Overflow is the global route's final count, zero on
every layer in the final congestion report of the flow log of global_route. The pass before the
extra iterations read::

    [INFO GRT-9038] Overflow: 14 tracks on 14 gcell edges, 14 edges short of tracks.

and the baseline's 15. Worst hold in ``make gate`` was +8.0 ps against the baseline's +8.1 ps.

Sign-off's slack (build/signoff/ir_2, and build/signoff/ir_3 for the baseline) passed all 45 items
on both layouts, but its setup slack at SS is 19.2 ps lower with the new grid, while the flow's own
figure is 4.1 ps higher. Both worst paths run from the read data of g_bank[0] lane 7 to
u_reload.read_q. The data take 9.5 ps longer from the SRAM and the capture clock comes 4.8 ps later,
but most of the loss is in the launch clock, which reaches that SRAM 15 ps later through a feed
buffer ahead of sram_clk_tap_7 that the baseline's tree does not have::

    0.2118 ^ sram_clk_tap_7_feed/Y (BUFx12f_ASAP7_75t_L)
    0.2447 ^ sram_clk_tap_7/Y (BUFx12f_ASAP7_75t_L)
    0.2596 ^ g_bank[0].u_bank.g_lane[7].u_sram.u_macro/clk (fakeram7_2048x39)

The grid changes the global placement. Of about 60,000 cells, only 4,226 stand at the same place
after global placement in both builds, so the clock trees and repairs differ from there on. A build
of the M8 change alone, on a layer that no signal uses, kept only 4,225 cells in place as well
(build/flow/ir/m8), so any change of the grid draws a new placement, and a slack difference of this
size between two such builds says little about the grid itself.

Routing capacity
----------------

Over the logic strip the grid blocks 3.6% of the M5 tracks, 7.2% of M6 and 5.7% of M7, counted
from the supply stripes of the final DEF and the layers' spacing. The baseline's figures are 3.6%,
7.1% and 5.6%. The global router's resources changed by -0.02% on M5, -0.01% on M6 and -0.11% on
M7, all from the descriptor straps.

Open and not checked
--------------------

- drc and lvs were not run on this layout. The M8 straps of the two nets are 1.1 um apart, against
  the deck's 1 um for wide M8, and the via cut pitches on M6 to M7 and M8 to M9 are as before.
- Sign-off's setup slack at SS is lower than the baseline's (+12.4 ps against +31.6 ps), as above.
  It stays open.
- No whole sign-off run covers this layout.
- The drop rests on the SRAMs' stated powers, which are estimates.
