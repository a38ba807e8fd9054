#!/usr/bin/env python3
import json
import sys

USAGE = "design.py DESIGN.json SOURCE_DIR RUNS.txt > REVISED.json"


def main(argv):
    if len(argv) != 4:
        sys.exit(USAGE)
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
    # a run of several cases replaces the release's run of its first case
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
