
Withdrawn
---------

A clean CI run of the flow with this grid failed the chain check on 942 chain flops whose SE no
longer came from scan_en_i (engine 22 among them), so the grid change was reverted and the IR rows
stay open until the cause is found.
