===========
Release 1.0
===========

Release 1.0 of wsq is commit ba3b8dd. It is the block that chip integration takes: the routed layout
at 24 die engines, its netlist, the constraints of both modes and the pin order, with the views that
``make views`` builds from the database that ``make signoff`` signs off.

A clean worktree checkout of ba3b8dd was given to ``make signoff``, which rebuilt the layout from an
empty build folder, built the views, ran the whole sign-off with ``--record`` and then the project's
own checks. The result is SIGNOFF PASS with every own check passing (run record signoff_02). The
commits after ba3b8dd add run records, the recorded figures and documents, and change no file that
the build reads.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and its testbench
     - ``rtl/``, ``tb/``, with the reference model in ``model/`` and unit tests in ``tests/unit/``
   * - Constraints by mode
     - ``constraints/wsq_func.sdc``, ``constraints/wsq_shift.sdc``, and the stand-alone SDC of each
       mode among the views
   * - Layout scripts
     - ``flow/`` (floorplan, pins, power grid, scan swap and stitch, placement, clock tree, hold,
       routing, final database, GDS merge, views), with the synthesis script in ``tools/``
   * - Pin order
     - ``flow/pin_order.txt``, copied among the views
   * - Views
     - GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF at SS, TT and FF, SDC for func and
       shift, pin order, all from ``make views`` (see the integration notes)
   * - Sign-off configuration and limits
     - ``signoff/``, with the figures of the release run in ``runs/signoff.csv``

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Limit
   * - setup WNS, func, SS
     - +50.7 ps
     - 0
   * - worst hold, both modes, SS to FF
     - +3.2 ps
     - 0
   * - core_clk skew and insertion at SS
     - 50.2 ps, 347.4 ps
     - 60 ps, 380 ps
   * - static IR drop, VDD and VSS
     - 2.08%, 1.74% (estimate)
     - 3%
   * - hold buffers
     - 3.95% of standard-cell area
     - 5%
   * - reload throughput, peak and spaced fills
     - 2.775 and 2.809 core cycles per word
     - 3.0
   * - die area
     - 148,330 um2
     - 148,400 um2
   * - power at the workload, TT
     - 180.9 mW (estimate)
     - none

Open items
==========

``signoff/pending`` is empty. These points hold no check back, and are kept in view:

* Every SRAM path, the SRAM power and the IR drop rest on typical-only SRAM views, so those figures
  are estimates. The hold margin at FF into the SRAM write-data pins is 3.2 ps.
* The GDS has empty cells for the two SRAM kinds, which the chip must fill with the SRAM layouts.
* Engine counts from 12 to 23 are built and benched (12 and 23 in CI), but only 24 is signed off.
* Mutant survivors 11, 13, 22 and 95 are argued as equivalent in the verification plan, not proved.
* The one-bit delivery number can match a stale status after two channel resets, as the interface
  states.
