#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="design description of revision 1.4 from that of revision 1.3")
    parser.add_argument("base", help="design.json of revision 1.3")
    parser.add_argument("base_source", help="source folder of revision 1.3")
    parser.add_argument("source", help="source folder of revision 1.4")
    parser.add_argument("--runs", required=True, help="bench runs, one line of plusargs each")
    parser.add_argument("new_modules", nargs="*", help="modules that revision 1.3 does not have")
    args = parser.parse_args()

    design = json.load(open(args.base))
    base_source = args.base_source.rstrip("/") + "/"
    source = args.source.rstrip("/") + "/"

    def moved(path):
        if not path.startswith(base_source):
            sys.exit(f"design.py: {path} is not under {base_source}")
        return source + path[len(base_source):]

    files = [moved(p) for p in design["files"]]
    package = [i for i, p in enumerate(files) if p.endswith("/wsq_pkg.sv")]
    if len(package) != 1:
        sys.exit(f"design.py: {args.base} lists no single wsq_pkg.sv")
    added = [f"{source}rtl/{os.path.basename(m)}" for m in args.new_modules]
    for path in added:
        if path in files:
            sys.exit(f"design.py: {path} is already listed")

    # new modules go after the package, ahead of their users
    design["files"] = files[:package[0] + 1] + added + files[package[0] + 1:]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]

    runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"design.py: {args.runs} names no bench run")
    design["bench"]["plusargs"] = runs

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
