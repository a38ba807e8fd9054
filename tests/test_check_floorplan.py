#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CASES = os.path.join(ROOT, "tests/cases/floorplan")


def run_check(def_file, only="macros,keepouts"):
    command = [
        sys.executable, os.path.join(ROOT, "scripts/check_floorplan.py"),
        "--def", os.path.join(CASES, def_file),
        "--settings", os.path.join(ROOT, "flow/settings.tcl"),
        "--pins", os.path.join(ROOT, "flow/pin_order.txt"),
        "--lef", os.path.join(LEF_DIR, "fakeram7_2048x39.lef"), os.path.join(LEF_DIR, "fakeram7_64x28.lef"),
        "--only", only,
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_macro_row_passes():
    result = run_check("macro_row.def")
    assert result.returncode == 0, result.stdout
    assert "PASS macros.orientation" in result.stdout, result.stdout


def test_turned_macro_fails():
    result = run_check("macro_row_turned.def")
    assert result.returncode == 1, result.stdout
    line = next((line for line in result.stdout.splitlines() if line.startswith("FAIL macros.orientation")), "")
    assert "g_bank[1].u_bank.g_lane[3].u_sram.u_macro R0" in line, result.stdout


def test_frozen_outline_passes():
    result = run_check("macro_row.def", only="outline,settings")
    assert "PASS outline.frozen" in result.stdout, result.stdout
    assert "PASS settings.floorplan" in result.stdout, result.stdout


def test_moved_outline_fails():
    result = run_check("outline_taller.def", only="outline")
    assert result.returncode == 1, result.stdout
    line = next((line for line in result.stdout.splitlines() if line.startswith("FAIL outline.frozen")), "")
    assert "die 575.262 x 260.010 um" in line, result.stdout


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
                print(f"ok   {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}\n{error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
