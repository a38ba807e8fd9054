=============
wsq documents
=============

wsq is a write-sequencer slice of the SSD controller in ASAP7. It buffers TLC and QLC pages for 24 NAND
dies on four channels in 192 KiB and sends each page to its die for the coarse, middle and fine program
passes, with a 1.11 GHz core clock.

* The `specification <specification.rst>`_ gives the operation, units, clocks, floorplan and derived
  sizes.
* The `interface <interface.rst>`_ gives the ports, protocols, registers, resets and the outcome of
  concurrent requests.
* The `integration notes <integration.rst>`_ give the views, clocks, resets, scan and power for the chip.
* The `verification plan <verification.rst>`_ lists the reference model, testbench runs, models and
  checks.
* The `design review <design_review.rst>`_ lists the findings on the plan, their fixes and coverage.
* The `release notes <release.rst>`_ give releases 1.0, 1.0.1, 1.1, 1.2 and 1.3, their commits, their contents
  and what stays open.
