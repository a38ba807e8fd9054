#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout, by count and by area."""
import argparse
import re
import sys
from collections import Counter

from check_hold_buffers import leave_out, read_components, read_lef, standard_area

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of standard cells")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PATTERN",
                        help="regex on instance names; the share is judged without the matching cells")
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

    left_out, error = leave_out(area, args.leave_out)
    if error:
        print(f"FAIL slvt: {error}")
        return 1
    counts = Counter()
    areas = Counter()
    slvt_with = 0
    for inst, cell_area in area.items():
        match = FLAVOUR.search(components[inst])
        if not match or match.group(1) not in NAMES:
            print(f"FAIL slvt: no threshold flavour in {components[inst]} ({inst})")
            return 1
        flavour = NAMES[match.group(1)]
        slvt_with += flavour == "SLVT"
        if inst in left_out:
            continue
        counts[flavour] += 1
        areas[flavour] += cell_area

    total = len(area) - len(left_out)
    total_area = sum(cell_area for inst, cell_area in area.items() if inst not in left_out)
    print(f"layout {args.def_file}")
    if args.leave_out:
        print(f"left out {len(left_out):,} cells matching {' or '.join(args.leave_out)}")
    for flavour, count in counts.most_common():
        print(f"{flavour:5} {count:7d} cells {100.0 * count / total:6.2f} %  area {areas[flavour]:9.1f} um2 "
              f"{100.0 * areas[flavour] / total_area:6.2f} %")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    if args.leave_out:
        print(f"{verdict} slvt: {counts['SLVT']} of {total} standard cells without {len(left_out):,} left-out cells, "
              f"{share:.2f} % ({100.0 * slvt_with / len(area):.2f} % with them) (limit {args.limit:.1f} %)")
        return 0 if verdict == "PASS" else 1
    print(f"{verdict} slvt: {counts['SLVT']} of {total} standard cells, {share:.2f} % (limit {args.limit:.1f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
