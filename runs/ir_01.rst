
Withdrawn
---------

A clean CI run of the flow with this grid failed the chain check on 942 chain flops whose SE no
longer came from scan_en_i (engine 22 among them), so the grid change was reverted and the IR rows
stay open until the cause is found.

The chain failure was later traced to the check, not the layout: repair had rebuilt the scan-enable
tree with inverter pairs, and the check stopped at the first inverter (runs/chains_se.rst). A grid
derived from the current, with the descriptor straps of this trial, returned to the flow in ir_02.
