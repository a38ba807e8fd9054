#!/usr/bin/env python3
"""Design file of revision 1.1: the design file of the release with its RTL and testbench files
taken from the patched copies, and the bench runs that the ECO's testbench adds.

    design.py DESIGN.json SOURCE_DIR RUNS.txt > REVISED.json

SOURCE_DIR holds the patched rtl/ and tb/ folders. RUNS.txt holds plusarg lines, one a run (blank
lines and lines starting with # are skipped). A line whose +test= names several cases, separated by
commas, takes the place of the release's run of its first case; any other line adds a run.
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
    plusargs = list(design["bench"]["plusargs"])
    for run in runs:
        if run in plusargs:
            sys.exit(f"design.py: run {run} is already in {design_path}")
        cases = run.split()[0][len("+test="):].split(",") if run.startswith("+test=") else []
        if len(cases) > 1:
            first = [i for i, p in enumerate(plusargs) if p.split()[0] == f"+test={cases[0]}"]
            if len(first) != 1:
                sys.exit(f"design.py: {run} names no single run of {design_path} to replace")
            plusargs[first[0]] = run
        else:
            plusargs.append(run)
    design["bench"]["plusargs"] = plusargs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
