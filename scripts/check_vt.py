#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout, by count and by area."""
import argparse
import re
import sys
from collections import Counter

from check_hold_buffers import read_components, read_lef, standard_area

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of standard cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt: {error}")
        return 1
    area, unknown = standard_area(components, masters)
    if unknown:
        print(f"FAIL slvt: no LEF size for {', '.join(sorted(unknown)[:5])}")
        return 1
    if not area:
        print("FAIL slvt: the layout has no standard cells")
        return 1

    counts = Counter()
    areas = Counter()
    for inst, cell_area in area.items():
        match = FLAVOUR.search(components[inst])
        if not match or match.group(1) not in NAMES:
            print(f"FAIL slvt: no threshold flavour in {components[inst]} ({inst})")
            return 1
        flavour = NAMES[match.group(1)]
        counts[flavour] += 1
        areas[flavour] += cell_area

    total = len(area)
    total_area = sum(area.values())
    print(f"layout {args.def_file}")
    for flavour, count in counts.most_common():
        print(f"{flavour:5} {count:7d} cells {100.0 * count / total:6.2f} %  area {areas[flavour]:9.1f} um2 "
              f"{100.0 * areas[flavour] / total_area:6.2f} %")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt: {counts['SLVT']} of {total} standard cells, {share:.2f} % (limit {args.limit:.1f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
