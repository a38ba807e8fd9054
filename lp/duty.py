#!/usr/bin/env python3
"""SRAM enable duties of revision 1.2 in the windows of the workload run."""
import argparse
import json
import re
import sys

BANKS = 3
LANES = 8
DESCRIPTORS = ("u_issue_sram", "u_release_sram")
FIGURES = ("workload_window_start_ns", "workload_window_end_ns", "reload_cycles_per_word",
           "reload_cycles_per_word_spaced")
WINDOW = re.compile(r"^workload window: (\d+) core cycles")
SPACED = re.compile(r"^spaced window: ([0-9.]+) to ([0-9.]+) ns, (\d+) core cycles")
DUTY = re.compile(r"^DUTY (\w+) (\S+) cycles (\d+) enabled (\d+) reads (\d+) writes (\d+) edges (\d+)$")
BANK_PATH = re.compile(r"\.g_bank\[(\d)\]\.u_bank\.g_lane\[(\d)\]\.u_sram\.u_duty\b")
DESCRIPTOR_PATH = re.compile(r"\.u_desc\.(\w+)\.u_duty\b")


def fail(message):
    sys.exit(f"FAIL duty: {message}")


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def figures(path, lines):
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in FIGURES:
            try:
                found[fields[1]] = float(fields[2])
            except ValueError:
                fail(f"{path}: unparsable line '{line}'")
    missing = [name for name in FIGURES if name not in found]
    if missing:
        fail(f"{path}: no FIGURE {', '.join(missing)}")
    if found["workload_window_end_ns"] <= found["workload_window_start_ns"]:
        fail(f"{path}: the workload window ends before it starts")
    return found


def window_cycles(path, lines, period, start, end):
    for line in lines:
        match = WINDOW.match(line)
        if match:
            cycles = int(match.group(1))
            if cycles == 0 or abs((end - start) / cycles / period - 1) > 0.001:
                fail(f"{path}: {cycles} core cycles do not fill {start} to {end} ns")
            return cycles
    fail(f"{path}: no 'workload window' line")


def spaced_window(path, lines):
    for line in lines:
        match = SPACED.match(line)
        if match:
            return float(match.group(1)), float(match.group(2)), int(match.group(3))
    fail(f"{path}: no 'spaced window' line")


def passed(path, lines):
    last = [line for line in lines if line and not line.startswith(("- ", "DUTY "))]
    if not last or last[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        fail(f"{path}: the workload run did not end in BENCH PASS")


def windows(args):
    lines = read_log(args.log)
    passed(args.log, lines)
    found = figures(args.log, lines)
    spaced_start, spaced_end, _ = spaced_window(args.log, lines)

    # Edges lie a whole period apart and the log rounds to 0.1 ns, so half a period of margin
    # puts every edge of the window inside and none outside.
    def ps(ns):
        return round((ns + args.period / 2) * 1000)

    print(f"+duty_signoff_from_ps={ps(found['workload_window_start_ns'])}"
          f" +duty_signoff_to_ps={ps(found['workload_window_end_ns'])}"
          f" +duty_spaced_from_ps={ps(spaced_start)} +duty_spaced_to_ps={ps(spaced_end)}")


def counts(path, lines):
    found = {}
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = DUTY.match(line)
        if not match:
            fail(f"{path}: unparsable line '{line}'")
        window, where = match.group(1), match.group(2)
        numbers = dict(zip(("cycles", "enabled", "reads", "writes", "edges"), map(int, match.groups()[2:])))
        bank = BANK_PATH.search(where)
        descriptor = DESCRIPTOR_PATH.search(where)
        if bank:
            key = (window, f"bank {bank.group(1)}", int(bank.group(2)))
        elif descriptor and descriptor.group(1) in DESCRIPTORS:
            key = (window, descriptor.group(1), 0)
        else:
            fail(f"{path}: a probe at an unknown place, '{where}'")
        if key in found:
            fail(f"{path}: two lines for {where} in the {window} window")
        found[key] = numbers
    return found


def report(args):
    first = read_log(args.first)
    passed(args.first, first)
    lines = read_log(args.log)
    passed(args.log, lines)
    found = figures(args.log, lines)
    if figures(args.first, first) != found:
        fail(f"{args.log} does not repeat the figures of {args.first}")
    spaced_start, spaced_end, spaced_cycles = spaced_window(args.log, lines)
    expected = {
        "signoff": window_cycles(args.log, lines, args.period, found["workload_window_start_ns"],
                                 found["workload_window_end_ns"]),
        "spaced": spaced_cycles,
    }
    counted = counts(args.log, lines)

    # every SRAM in both windows, each edge of its clock pin in an enabled cycle
    memories = [(f"bank {b}", lane) for b in range(BANKS) for lane in range(LANES)]
    memories += [(name, 0) for name in DESCRIPTORS]
    missing = [f"{w} {m} lane {lane}" for w in expected for m, lane in memories if (w, m, lane) not in counted]
    if missing:
        fail(f"{args.log}: no DUTY line for {len(missing)} SRAMs, first {missing[0]}")
    problems = []
    for (window, memory, lane), numbers in sorted(counted.items()):
        name = f"{window} {memory} lane {lane}"
        if numbers["cycles"] != expected[window]:
            problems.append(f"{name} counts {numbers['cycles']} cycles, the window has {expected[window]}")
        if numbers["edges"] != numbers["enabled"]:
            problems.append(f"{name} has {numbers['edges']} clock edges in {numbers['enabled']} enabled cycles")
        if numbers["reads"] + numbers["writes"] != numbers["enabled"]:
            problems.append(f"{name}: reads and writes do not add up to the enabled cycles")
        if memory.startswith("bank") and numbers != counted[(window, memory, 0)]:
            problems.append(f"{name} differs from lane 0 of its bank")
    if problems:
        fail(f"{args.log}: " + "; ".join(problems))

    rows = []
    for window in expected:
        cycles = expected[window]
        banks = []
        for memory, lane in memories:
            if lane:
                continue
            numbers = counted[(window, memory, lane)]
            share = {key: numbers[key] / cycles for key in ("enabled", "reads", "writes")}
            if memory.startswith("bank"):
                banks.append(share["enabled"])
            rows.append(f"{window:8} {memory:15} {cycles:7d} {share['enabled']:7.4f} {share['reads']:7.4f}"
                        f" {share['writes']:7.4f}")
        descriptors = [counted[(window, name, 0)]["enabled"] / cycles for name in DESCRIPTORS]
        rows.append(f"{window:8} {'mean bank d':15} {cycles:7d} {sum(banks) / BANKS:7.4f}")
        rows.append(f"{window:8} {'mean d_desc':15} {cycles:7d} {sum(descriptors) / len(descriptors):7.4f}")
    print(f"{'window':8} {'SRAM':15} {'cycles':>7} {'enabled':>7} {'read':>7} {'write':>7}")
    print("\n".join(rows))
    print(f"PASS duty: {len(memories)} SRAMs in {len(expected)} windows, every clock edge in an enabled cycle")


def design(args):
    with open(args.design) as handle:
        data = json.load(handle)
    data["bench"]["files"].append(args.probe)
    json.dump(data, sys.stdout, indent=2)
    sys.stdout.write("\n")


def main():
    parser = argparse.ArgumentParser(description="SRAM enable duties of the workload run")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("design")
    step.add_argument("design")
    step.add_argument("probe")
    step.set_defaults(run=design)
    step = steps.add_parser("windows")
    step.add_argument("--period", type=float, required=True)
    step.add_argument("log")
    step.set_defaults(run=windows)
    step = steps.add_parser("report")
    step.add_argument("--period", type=float, required=True)
    step.add_argument("--first", required=True)
    step.add_argument("log")
    step.set_defaults(run=report)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
