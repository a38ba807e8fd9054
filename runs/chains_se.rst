chains_se: scan enable behind inverter pairs
============================================

Cause
-----

The CI run of the flow with the trial descriptor grid of ir_01 failed the chain check on 942 chain
flops whose SE did not trace to scan_en_i. The same grid was built again on commit 7a0d829
(build/flow/ir/trial), and the check failed there too, this time on nearly every chain flop::

    FAIL chains.scan_enable: 6 of 15745 chain flops take SE from scan_en_i, missing at ['u_fill_if.skid_data_q[1]$_DFF_P_', ...]
    8 passed, 1 failed

Tracing the SE pin of u_fill_if.skid_data_q[1] back through the final DEF gives::

    SE <- rebuffer484 (BUFx12f) <- rebuffer483 (BUFx12f) <- rebuffer12426 (INVx1)
       <- rebuffer12423 (INVx4) <- rebuffer2 (BUFx12f) <- rebuffer1 (BUFx12f)
       <- scan_en_i_buffer6712 (BUFx2) <- scan_en_i

Every one of the 15,745 chain flops reaches scan_en_i in the same way, through buffers and an even
number of inverters, so the flow did not rewire scan enable. The two inverters carry ``SOURCE
TIMING`` in the DEF. They first appear in the clock-tree stage, where setup repair rebuffers the
design (3,607 buffers removed and 3,504 inserted), and the scan enable tree is one of the nets it
rebuilt. The last CI build before the trial grid has no inverter on the tree, and a build of the
grid of ir_02 has none either. Whether inverters appear depends on the placement that timing
repair starts from.

The check followed buffers only and stopped at the first inverter, so it reported a correct tree
as broken. It had done so since the scan enable check was added: the later change that moved the
trace into ``from_port()`` kept the same rule.

Fix
---

``from_port()`` now follows inverters as well as buffers and counts them. A pin passes when it
reaches the named port through an even number of inverters. An odd count, which would give the
flops the complement of scan_en_i, any other cell, or another port fails it. The scan_mode_i input
of each scan output gate is traced the same way.

Two test cases were added. In chains_se_pairs.def half of the flops take SE behind an INVx2 pair,
and the check passes. The check as it was failed that case on 18 of 36 flops. In
chains_se_inverted.def one flop takes SE behind a single inverter, and the check fails on exactly
that flop::

    FAIL chains.scan_enable: 35 of 36 chain flops take SE from scan_en_i, missing at ['u_unit9.data_q[1]']

Results
-------

=============================================  ==========================  ==========================
Layout                                         Check before the fix        Check after the fix
=============================================  ==========================  ==========================
trial grid of ir_01 on 7a0d829 (inverters)     FAIL, 6 of 15,745 flops     PASS, 15,745 of 15,745
grid of ir_02 on aad61ea (no inverters)        PASS, 15,745 of 15,745      PASS, 15,745 of 15,745
=============================================  ==========================  ==========================

The other eight items of the check pass on both layouts. The shift simulation of the final netlist
(``make scan-sim``) on the trial layout confirms that the tree with inverter pairs enables shifting::

    SCAN 12 chains, 0 failed, 2690 cycles
    PASS scan shift: 12 of 12 chains deliver the pattern after their length (exit 0)
    PASS scan shift case cut_hop.case: chains [5] failed, [5] expected (exit 1)
