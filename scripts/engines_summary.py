#!/usr/bin/env python3
import argparse
import os
import re
import sys

DIES = 24
DIES_PER_CHANNEL = 6
FIGURES = ("reload_cycles_per_word", "reload_cycles_per_word_spaced")
WAIT = re.compile(r"^(?P<section>[^,]+), dies with (?P<passes>\d+) passes ahead: longest wait "
                  r"(?P<wait>[0-9.]+) core cycles \(die (?P<die>\d+)\), bound (?P<bound>[0-9.]+)$")
KIND_WAIT = re.compile(r"^(?P<section>[^,]+), dies (?P<kind>of a pair|with an engine of their own): longest wait "
                       r"(?P<wait>[0-9.]+) core cycles \(die (?P<die>\d+)\), bound (?P<bound>[0-9.]+) "
                       r"for (?P<passes>\d+) passes ahead$")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")
KINDS = (("pair", "Dies of a pair"), ("own", "Dies with own engine"))
KIND_WORDS = {"of a pair": "pair", "with an engine of their own": "own"}


# engine layout, as the RTL builds it and the testbench derives its bounds
def shares_engine(die, engines):
    return die < 2 * (DIES - engines)


def passes_ahead(die, engines):
    first = die - die % DIES_PER_CHANNEL
    count = sum(1 for d in range(first, first + DIES_PER_CHANNEL)
                if not shares_engine(d, engines) or d % 2 == 0)
    return 2 * count - 1 if shares_engine(die, engines) else count - 1


def mixed_channel(engines):
    for channel in range(DIES // DIES_PER_CHANNEL):
        first = channel * DIES_PER_CHANNEL
        if shares_engine(first, engines) and not shares_engine(first + DIES_PER_CHANNEL - 1, engines):
            return channel
    return None


def expected_waits(engines):
    groups = {("every die busy", passes_ahead(die, engines)) for die in range(DIES)}
    channel = mixed_channel(engines)
    if channel is not None:
        dies = range(channel * DIES_PER_CHANNEL, (channel + 1) * DIES_PER_CHANNEL)
        groups |= {("mixed channel", passes_ahead(die, engines)) for die in dies}
    return groups


def group_dies(engines, group):
    """The dies of a section, and of one count of passes ahead unless that is None."""
    section, passes = group
    dies = range(DIES)
    if section == "mixed channel":
        channel = mixed_channel(engines)
        dies = range(channel * DIES_PER_CHANNEL, (channel + 1) * DIES_PER_CHANNEL)
    return [die for die in dies if passes is None or passes_ahead(die, engines) == passes]


def kind(die, engines):
    return "pair" if shares_engine(die, engines) else "own"


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def summarize(engines, folder, problems):
    def problem(message):
        problems.append(f"{engines} engines: {message}")

    row = {"engines": engines, "commit": "unknown", "runs": "0 of 0", "verdict": "FAIL"}
    commit_file = os.path.join(folder, "commit.txt")
    if os.path.isfile(commit_file):
        with open(commit_file) as handle:
            row["commit"] = handle.read().strip() or "unknown"

    runs_file = os.path.join(folder, "runs.txt")
    runs = []
    if os.path.isfile(runs_file):
        with open(runs_file) as handle:
            runs = [line.split()[0][len("+test="):] for line in handle if line.strip()]
    if not runs:
        problem(f"no runs listed in {runs_file}")

    # run verdicts
    texts = []
    passed = 0
    for name in runs:
        log = os.path.join(folder, name + ".log")
        if not os.path.isfile(log):
            problem(f"run {name} left no log ({log})")
            continue
        with open(log, errors="replace") as handle:
            text = handle.read()
        texts.append(text)
        last = last_line(text)
        if last != "BENCH PASS" or "BENCH FAIL" in text or "%Error" in text:
            failure = next((line for line in text.splitlines()
                            if line.startswith(("BENCH FAIL", "%Error"))), last)
            problem(f"run {name} did not end in BENCH PASS: {failure or 'empty log'}")
        else:
            passed += 1
    row["runs"] = f"{passed} of {len(runs)}"
    lines = [line for text in texts for line in text.splitlines()]

    # throughput
    values = {}
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) in FIGURES:
            values.setdefault(match.group(1), []).append(match.group(2))
    for name in FIGURES:
        found = values.get(name, [])
        if len(found) != 1:
            problem(f"FIGURE {name} found {len(found)} times, expected once")
        row[name] = found[0] if len(found) == 1 else "-"

    # waits against their bounds
    waits = [match.groupdict() for match in map(WAIT.match, lines) if match]
    expected = expected_waits(engines)
    seen = set()
    for wait in waits:
        die = int(wait["die"])
        passes = int(wait["passes"])
        group = (wait["section"], passes)
        seen.add(group)
        if group not in expected:
            problem(f"unexpected wait line for {wait['section']}, {passes} passes ahead (die {die})")
        elif passes_ahead(die, engines) != passes:
            problem(f"die {die} has {passes_ahead(die, engines)} passes ahead, "
                    f"its wait line says {passes}")
        if float(wait["wait"]) > float(wait["bound"]):
            problem(f"{wait['section']}: die {die} waited {wait['wait']} core cycles, "
                    f"over its bound of {wait['bound']} for {passes} passes ahead")
    for section, passes in sorted(expected - seen):
        problem(f"no wait line for {section}, dies with {passes} passes ahead")

    # The bench names the slowest die of each kind in each section.
    kind_waits = [match.groupdict() for match in map(KIND_WAIT.match, lines) if match]
    sections = {section for section, _ in expected}
    for key, _ in KINDS:
        wanted = {section for section in sections
                  if any(kind(die, engines) == key for die in group_dies(engines, (section, None)))}
        found = [wait for wait in kind_waits if KIND_WORDS[wait["kind"]] == key]
        for wait in found:
            die = int(wait["die"])
            if wait["section"] not in wanted:
                problem(f"unexpected wait line for dies {wait['kind']} in {wait['section']}")
            if kind(die, engines) != key:
                problem(f"{wait['section']}: die {die} is not a die {wait['kind']}")
            if passes_ahead(die, engines) != int(wait["passes"]):
                problem(f"die {die} has {passes_ahead(die, engines)} passes ahead, "
                        f"its wait line says {wait['passes']}")
            if float(wait["wait"]) > float(wait["bound"]):
                problem(f"{wait['section']}: die {die} {wait['kind']} waited {wait['wait']} core cycles, "
                        f"over its bound of {wait['bound']} for {wait['passes']} passes ahead")
        for section in sorted(wanted - {wait["section"] for wait in found}):
            problem(f"no wait line for dies of kind {key} in {section}")
        if not wanted:
            row[key] = "-"
        elif found:
            worst = max(found, key=lambda wait: float(wait["wait"]))
            row[key] = (f"{float(worst['wait']):,.1f} of {float(worst['bound']):,.1f} "
                        f"(die {worst['die']}, {worst['passes']} ahead, {worst['section']})")
        else:
            row[key] = "missing"

    if passed == len(runs) and runs:
        row["verdict"] = "PASS"
    return row


def table(rows):
    header = ["Engines", "Commit", "Runs passed", "Bench", "Cycles per word", "Spaced"]
    header += [title for _, title in KINDS]
    cells = [[str(row["engines"]), row["commit"], row["runs"], row["verdict"], row[FIGURES[0]],
              row[FIGURES[1]]] + [row[key] for key, _ in KINDS] for row in rows]
    widths = [max(len(line[i]) for line in [header] + cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in cells]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Table of the bench runs at several engine counts")
    parser.add_argument("--out", help="file to write the table and problems to as well")
    parser.add_argument("folders", nargs="+", metavar="COUNT=FOLDER",
                        help="folder of make bench-engines at that count (runs.txt, NAME.log, commit.txt)")
    args = parser.parse_args()

    problems = []
    rows = []
    for item in args.folders:
        count, _, folder = item.partition("=")
        if not count.isdigit() or not folder or not 12 <= int(count) <= 24:
            problems.append(f"{item}: expected COUNT=FOLDER with a count from 12 to 24")
            continue
        rows.append(summarize(int(count), folder, problems))

    verdict = "FAIL" if problems or not rows else "PASS"
    lines = [table(rows)] if rows else []
    lines += [f"FAIL {message}" for message in problems]
    lines.append(f"engine counts: {verdict}, {len(rows)} counts, {len(problems)} problems")
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
