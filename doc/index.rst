=============
wsq documents
=============

wsq is a write-sequencer slice of the SSD controller in ASAP7. It buffers TLC and QLC pages for 24 NAND
dies on four channels in 192 KiB and sends each page to its die for the coarse, middle and fine program
passes, with a 1.11 GHz core clock.

* `Specification <specification.rst>`_: operation, units, clocks, floorplan and derived sizes
* `Interface <interface.rst>`_: ports, protocols, registers, resets and concurrent requests
* `Integration notes <integration.rst>`_: views, clocks, resets, scan and power for the chip
* `Verification plan <verification.rst>`_: reference model, testbench, models and checks
* `Design review <design_review.rst>`_: findings on the plan, their fixes and coverage
