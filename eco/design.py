#!/usr/bin/env python3
"""Design file of revision 1.1: the design file of the release with its RTL and testbench files
taken from the patched copies, and the bench runs that the ECO's testbench adds.

    design.py DESIGN.json SOURCE_DIR RUNS.txt > REVISED.json

SOURCE_DIR holds the patched rtl/ and tb/ folders; RUNS.txt lists the added runs, one plusarg line
each (blank lines and lines starting with # are skipped).
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.strip().split("\n\n")[1].strip())
    design_path, source, runs_path = argv[1:]
    design = json.load(open(design_path))
    source = source.rstrip("/")

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{source}/{path}"
        return path

    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    runs = [line.strip() for line in open(runs_path)
            if line.strip() and not line.lstrip().startswith("#")]
    for run in runs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"design.py: run {run} is already in {design_path}")
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + runs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
