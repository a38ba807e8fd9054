#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests/cases/engines")


def run_summary(*folders):
    command = [sys.executable, os.path.join(ROOT, "scripts/engines_summary.py"), *folders]
    return subprocess.run(command, capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def edited_copy(workdir, change):
    folder = os.path.join(workdir, "bench_23")
    shutil.copytree(os.path.join(CASES, "pass_23"), folder)
    change(folder)
    return folder


def replace(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert old in text, path
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def test_passing_runs_give_the_table():
    result = run_summary("23=" + os.path.join(CASES, "pass_23"))
    assert result.returncode == 0, result.stdout
    row = next(line for line in result.stdout.splitlines() if line.startswith("23 "))
    assert "2 of 2" in row and "2.775" in row and "2.809" in row, row
    assert "38,357.4 of 76,802.3 (die 0, 9 ahead, mixed channel)" in row, row
    assert "21,309.7 of 42,706.8 (die 18, 5 ahead, every die busy)" in row, row


def test_missing_figure_fails():
    result = run_summary("23=" + os.path.join(CASES, "missing_figure_23"))
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL 23 engines: FIGURE reload_cycles_per_word_spaced found 0 times, expected once"
    ], result.stdout


def test_missing_log_fails():
    with tempfile.TemporaryDirectory() as workdir:
        folder = edited_copy(workdir, lambda folder: os.remove(os.path.join(folder, "workload.log")))
        result = run_summary("23=" + folder)
    assert result.returncode == 1, result.stdout
    assert any("run workload left no log" in line for line in failures(result)), result.stdout


def test_failed_run_fails():
    def fail_smoke(folder):
        replace(os.path.join(folder, "smoke.log"), "BENCH PASS", "BENCH FAIL 1.000 ns: stuck")
    with tempfile.TemporaryDirectory() as workdir:
        result = run_summary("23=" + edited_copy(workdir, fail_smoke))
    assert result.returncode == 1, result.stdout
    assert "FAIL 23 engines: run smoke did not end in BENCH PASS: BENCH FAIL 1.000 ns: stuck" in failures(result)


def test_wait_over_bound_fails():
    def slow_pair(folder):
        replace(os.path.join(folder, "smoke.log"), "wait 38357.4 core cycles (die 0), bound 76802.3",
                "wait 80000.0 core cycles (die 0), bound 76802.3")
    with tempfile.TemporaryDirectory() as workdir:
        result = run_summary("23=" + edited_copy(workdir, slow_pair))
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL 23 engines: mixed channel: die 0 waited 80000.0 core cycles, over its bound of 76802.3 "
        "for 9 passes ahead",
        "FAIL 23 engines: mixed channel: die 0 of a pair waited 80000.0 core cycles, over its bound of 76802.3 "
        "for 9 passes ahead",
    ], result.stdout


def test_missing_wait_line_fails():
    def drop_line(folder):
        replace(os.path.join(folder, "smoke.log"),
                "mixed channel, dies with 4 passes ahead: longest wait 17047.7 core cycles (die 2), bound 34182.9\n", "")
    with tempfile.TemporaryDirectory() as workdir:
        result = run_summary("23=" + edited_copy(workdir, drop_line))
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL 23 engines: no wait line for mixed channel, dies with 4 passes ahead"
    ], result.stdout


def test_each_kind_has_its_own_wait_line():
    # At 15 engines dies of both kinds have five passes ahead, and the group's line names one die.
    def fifteen_engines(folder):
        with open(os.path.join(folder, "smoke.log"), "w") as handle:
            handle.write("every die busy, dies with 5 passes ahead: longest wait 21309.7 core cycles (die 19), "
                         "bound 42706.8\n"
                         "every die busy, dies with an engine of their own: longest wait 21309.7 core cycles "
                         "(die 19), bound 42706.8 for 5 passes ahead\n"
                         "every die busy, dies of a pair: longest wait 20000.0 core cycles (die 17), "
                         "bound 42706.8 for 5 passes ahead\nBENCH PASS\n")
    with tempfile.TemporaryDirectory() as workdir:
        result = run_summary("15=" + edited_copy(workdir, fifteen_engines))
    assert result.returncode == 0, result.stdout
    row = next(line for line in result.stdout.splitlines() if line.startswith("15 "))
    assert "21,309.7 of 42,706.8 (die 19, 5 ahead, every die busy)" in row, row
    assert "20,000.0 of 42,706.8 (die 17, 5 ahead, every die busy)" in row, row


def test_missing_kind_line_fails():
    def drop_kind(folder):
        replace(os.path.join(folder, "smoke.log"),
                "mixed channel, dies of a pair: longest wait 38357.4 core cycles (die 0), bound 76802.3 "
                "for 9 passes ahead\n", "")
    with tempfile.TemporaryDirectory() as workdir:
        result = run_summary("23=" + edited_copy(workdir, drop_kind))
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL 23 engines: no wait line for dies of kind pair in mixed channel"
    ], result.stdout


def test_logs_of_another_count_fail():
    result = run_summary("24=" + os.path.join(CASES, "pass_23"))
    assert result.returncode == 1, result.stdout
    assert "FAIL 24 engines: unexpected wait line for mixed channel, 9 passes ahead (die 0)" in failures(result), result.stdout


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
