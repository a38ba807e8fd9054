reset_01: scan outputs unknown after reset
==========================================

Failure
-------

The four-state reset simulation passed on the RTL and the synthesized netlist but failed on the
final netlist of the layout recorded in the whole sign-off run (runs/signoff.rst)::

   reset four-state   FAIL     final netlist: scan_out_o unknown after each reset

Cause
-----

In the RTL scan_out_o was a constant 0, and the stitch stage connected each port buffer straight to
the QN of the last flop of its chain. Chains end on data flops that no reset clears, because scan
flops have no asynchronous reset and most data registers are loaded only with valid data. After
reset the port therefore showed whatever that flop powered up with, an unknown in the simulator.

Fix
---

The RTL now drives each scan_out_o bit from ``wsq_scan_out``, an AND2x2 whose second input is
scan_mode_i. Synthesis keeps the gate with its chain input tied low. The stitch stage follows the port
back through buffers to the gate, connects the last flop of the chain to the gate's chain input and
removes the tie cell. In the functional mode the port is held low whatever the chain holds, and in
shift the chain passes unchanged. The chain check now also traces each gate and fails a chain whose
gate is not held by scan_mode_i (bad case in tests/cases/scan/chains_bad.def). The change came after
RTL freeze, and this failing check is its reason.

Results
-------

Run on the layout of commit d6cadda (flow through the GDS, then ``make check-reset-xsim``,
``make check-chains`` and ``make equiv-final``)::

   PASS reset xsim rtl
   PASS reset xsim synth
   PASS reset xsim final
   PASS chains.outputs: every scan_out_o passes a gate that scan_mode_i holds
   Verdict: EQUIVALENT (exit 0)

==============================  ==================  ==================
Item                            Before              After
==============================  ==================  ==================
reset simulation, RTL           pass                pass
reset simulation, synthesized   pass                pass
reset simulation, final         fail (scan_out_o)   pass
chains and scan shift           pass                pass (12 x 1312-1313)
==============================  ==================  ==================

The scan shift simulation passes on the same layout (12 of 12 chains deliver the pattern after
their length, and its cut-hop bad case still fails chain 5 as expected). The equivalence proof of the final netlist
still leaves scan_out_o out on both sides, because the RTL ties the gate's chain input.
