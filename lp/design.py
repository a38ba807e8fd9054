#!/usr/bin/env python3
import json
import os
import sys

USAGE = "usage: design.py REVISED.json ECO_SOURCE_DIR LP_SOURCE_DIR [NEW_MODULE.sv ...] > LP.json"


def main(argv):
    if len(argv) < 4:
        sys.exit(USAGE)
    design_path, eco_source, lp_source = argv[1:4]
    new_modules = argv[4:]
    design = json.load(open(design_path))
    eco_source = eco_source.rstrip("/") + "/"
    lp_source = lp_source.rstrip("/") + "/"

    def moved(path):
        if not path.startswith(eco_source):
            sys.exit(f"design.py: {path} is not under {eco_source}")
        return lp_source + path[len(eco_source):]

    files = [moved(p) for p in design["files"]]
    package = [i for i, p in enumerate(files) if p.endswith("/wsq_pkg.sv")]
    if len(package) != 1:
        sys.exit(f"design.py: {design_path} lists no single wsq_pkg.sv")
    added = [f"{lp_source}rtl/{os.path.basename(m)}" for m in new_modules]
    for path in added:
        if path in files:
            sys.exit(f"design.py: {path} is already listed")
    # new modules go after the package, ahead of their users
    design["files"] = files[:package[0] + 1] + added + files[package[0] + 1:]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
