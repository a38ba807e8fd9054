ir_01: supply grid over the descriptor SRAMs
============================================

Cause
-----

The first whole sign-off run on the routed layout failed static IR drop at the descriptor SRAMs::

    fail drop/VDD: 7.4939 % (at most 3), 52.5 mV at u_desc.u_release_sram.u_macro (299.946, 45.696)
    fail drop/VSS: 8.1881 % (at most 3), 57.3 mV at u_desc.u_release_sram.u_macro (299.946, 45.312)

The two 64x28 SRAMs are 14.6 by 6 um and stand in the logic strip. Their grid only joined their
M4 pins to whatever core M5 strap crossed them. The core's M7 straps are 21.6 um apart, so each
macro lies under one M7 strap of one net only, and the other net reached the mesh through the
M1 and M2 rails.

Fix
---

The descriptor macro grid now lays its own M5, M6 and M7 stripes over each macro and joins them
from M4 up to the M8 mesh.

Results
-------

==========================================  ==========  ==========
Descriptor grid                             VDD drop    VSS drop
==========================================  ==========  ==========
M4 to core M5 only                          7.49 %      8.19 %
own M5, M6, M7, M7 stripes 5.4 um apart     3.39 %      under 3 %
own M5, M6, M7, M7 stripes 2.7 um apart     2.82 %      under 3 %
==========================================  ==========  ==========

Drops are sign-off's, at 178 mW of workload power, of which 166 mW is the SRAMs' stated 3.5 mW
and 0.5 mW each. With either stripe pitch, sign-off's grid, routing and drc checks passed, and lvs
with the 2.7 um stripes.

Not checked
-----------

The drop rests on the stated macro powers, which are estimates.
