#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CASES = os.path.join(ROOT, "tests/cases/scan")


def run_check(def_file):
    command = [
        sys.executable, os.path.join(ROOT, "scripts/check_chains.py"),
        "--def", os.path.join(CASES, def_file),
        "--lef", os.path.join(LEF_DIR, "asap7sc7p5t_28_L_1x_220121a.lef"),
        "--sync-wrappers", os.path.join(CASES, "sync_wrappers.txt"),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_stitched_chains_pass():
    result = run_check("chains_good.def")
    assert result.returncode == 0, result.stdout
    assert "PASS chains.lockups: 2 tree crossings" in result.stdout, result.stdout


def test_inverter_pairs_on_scan_enable_pass():
    result = run_check("chains_se_pairs.def")
    assert result.returncode == 0, result.stdout
    assert "PASS chains.scan_enable: 36 of 36 chain flops" in result.stdout, result.stdout


def test_inverted_scan_enable_fails():
    result = run_check("chains_se_inverted.def")
    assert result.returncode == 1, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures == [
        "FAIL chains.scan_enable: 35 of 36 chain flops take SE from scan_en_i, missing at ['u_unit9.data_q[1]']"
    ], result.stdout


def test_faulty_chains_fail():
    result = run_check("chains_bad.def")
    assert result.returncode == 1, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = [
        "FAIL chains.count: 11 of 12",
        "FAIL chains.balance: lengths 3 to 5",
        "FAIL chains.scan_enable: 34 of 35 chain flops take SE from scan_en_i, missing at ['u_unit2.data_q[1]']",
        "FAIL chains.synchronisers: chain 7 ends on the synchroniser stage u_reg_if.u_sync_req.u_meta",
        "FAIL chains.outputs: 1 outputs not held low outside scan mode: ['5: u_scan_out_5 not held by scan_mode_i']",
        "FAIL chains.lockups: 1 crossings without a lockup latch on the launching tree: ['4: u_unit4.data_q[0] (fab)",
    ]
    for start in expected:
        assert any(line.startswith(start) for line in failures), (start, result.stdout)


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                print(f"FAIL {name}: {error}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
