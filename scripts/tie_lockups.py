#!/usr/bin/env python3
"""Replace the scan lockup latches of a flat netlist by tie-low cells on their outputs.

A lockup latch only passes the scan chain from one clock tree to the next; it drives nothing but a
scan flop's scan input. With scan enable held low, as the equivalence checks of the final netlists
hold it, the latch has no effect, and the RTL has no register to pair it with.

    tie_lockups.py < IN.v > OUT.v
"""
import re
import sys


def main():
    text = sys.stdin.read()
    pattern = re.compile(r"^(\s*)DLLx\w+\s+(\\?scan_lockup_\w+)\s*\((.*?)\);", re.M | re.S)
    count = 0

    def replace(match):
        nonlocal count
        output = re.search(r"\.Q\(\s*([^)]*?)\s*\)", match.group(3))
        if not output:
            sys.exit(f"tie_lockups.py: {match.group(2)} has no Q connection")
        count += 1
        return f"{match.group(1)}TIELOx1_ASAP7_75t_L {match.group(2)} (.L({output.group(1)}));"

    text = pattern.sub(replace, text)
    if count == 0:
        sys.exit("tie_lockups.py: no scan lockup latch found")
    sys.stdout.write(text)
    print(f"tie_lockups.py: {count} lockup latches tied low", file=sys.stderr)


if __name__ == "__main__":
    main()
