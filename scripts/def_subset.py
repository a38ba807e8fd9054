#!/usr/bin/env python3
"""Write a DEF that keeps only the components named in a list (and the die, rows and pins), without
nets, groups or scan chains, for a picture of where those components sit.

    def_subset.py IN.def NAMES.txt > OUT.def
"""
import re
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__.strip().split("\n\n")[1].strip())
    names = {line.split()[0] for line in open(argv[2]) if line.strip()}
    out = []
    section = None
    kept = []
    for line in open(argv[1]):
        words = line.split()
        if section is None and words[:1] == ["COMPONENTS"]:
            section = "components"
            continue
        if section == "components":
            if words[:2] == ["END", "COMPONENTS"]:
                out.append(f"COMPONENTS {len(kept)} ;\n")
                out.extend(kept)
                out.append(line)
                section = None
            elif words[:1] == ["-"] and words[1].replace("\\", "") in names:
                kept.append(line)
            continue
        if words[:1] in (["NETS"], ["SPECIALNETS"], ["GROUPS"], ["SCANCHAINS"]):
            section = words[0]
            continue
        if section in ("NETS", "SPECIALNETS", "GROUPS", "SCANCHAINS"):
            if words[:2] == ["END", section]:
                section = None
            continue
        out.append(line)
    if not kept:
        sys.exit("def_subset.py: none of the names is a component")
    sys.stdout.write("".join(out))


if __name__ == "__main__":
    main(sys.argv)
