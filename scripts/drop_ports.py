#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into internal wires.

    drop_ports.py PORT... < IN.v > OUT.v
"""
import re
import sys


def main(argv):
    ports = argv[1:]
    if not ports:
        sys.exit("usage: drop_ports.py PORT... < IN.v > OUT.v")
    text = sys.stdin.read()
    for port in ports:
        name = re.escape(port)
        text, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){name}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not declared:
            sys.exit(f"drop_ports.py: no output {port}")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, flags=re.S)
        names = [item.strip() for item in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports.py: {port} is not in the port list")
        names.remove(port)
        start, end = header.span(1)
        text = text[:start] + ",\n    ".join(names) + text[end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main(sys.argv)
