place_02: bank registers under their banks
==========================================

Cause
-----

The plan places each bank's address, enable and write registers under the bank, so that the trip
from pass select to the bank is the one long wire of the reload stages. The placer had put the write
registers of banks 1 and 2 near the fill transfer instead. An inclusive region of 20 um below the
eight SRAMs of each bank now holds the 326 cells of that bank's hierarchy (``flow/place.tcl``).

That alone broke the SRAM read stage::

    g_bank[0].u_bank.g_lane[1].u_sram.u_macro/rd_out[6] (fakeram7_2048x39)   239.8
    rebuffer3849/Y (BUFx2_ASAP7_75t_L)                                      609.4  849.2
    -69.8   slack (VIOLATED)

The read data of the westmost bank left the pin channel on an unbuffered wire of about 400 um
(76.7 fF) to a buffer beside the reload registers in the middle of the strip. The registers in the
band took the spots below the channel where timing-driven placement had buffered this net before.

Fix
---

``repair_design`` now runs with ``-max_wire_length 150``, which buffers the read data at the foot of
the channel. 150 um leaves room for the up to 170 um that a read-data pin lies above the strip,
because no buffer can stand in a channel.

Results
-------

The same netlist and constraints were placed in three ways (the later RTL of place_04):

=========================  ==============  ===========  ================
Flow                       core_clk WNS    SRAM read    Bank registers
=========================  ==============  ===========  ================
no band, no wire cap       +55.2 ps        +55.2 ps     spread
band, no wire cap          -1.2 ps         -1.2 ps      under the bank
band and 150 um cap        +59.5 ps        +138.2 ps    under the bank
=========================  ==============  ===========  ================

On the netlist of place_01 the band alone gave -69.8 ps (13 failing endpoints, -429.2 ps) and the
band with the cap +76.3 ps. The cap added about 100 um2 of buffers. SRAM read slacks rest on the
typical-only macro view and are estimates.

Not checked
-----------

Hold into the SRAM inputs, which the band shortens, is judged only after the clock tree.
