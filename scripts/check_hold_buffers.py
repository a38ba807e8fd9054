#!/usr/bin/env python3
"""Area of the hold-repair cells over the standard-cell area of a layout.

Hold repair names every cell that it inserts 'hold' followed by a number, a repair stage of a
revision ends the names of its hold cells in '_hold' and a number, and nothing else in the flow uses
such names. Fill, tap and decap cells (LEF classes CORE SPACER and CORE WELLTAP) and the
macros (CLASS BLOCK) are not standard-cell area.
"""
import argparse
import re
import sys

LIMIT_PCT = 5.0
HOLD_NAME = re.compile(r"(^|_)hold\d+$")
NOT_STANDARD = ("BLOCK", "PAD", "CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(handle, section):
    """Yields the statements of a DEF section, each as one string without its ';'."""
    inside = False
    text = []
    for line in handle:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)[:-1]
            text = []
    raise ValueError(f"DEF section {section} is missing or has no end")


def plain(name):
    return name.replace("\\", "")


def read_components(path):
    components = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"unparsed component '{statement[:80]}'")
            components[plain(words[1])] = words[2]
    return components


def read_nets(path):
    """Connections of every net, and whether any net carries routing."""
    nets = []
    routed = False
    with open(path) as handle:
        for statement in statements(handle, "NETS"):
            head, _, rest = statement.partition(" + ")
            routed = routed or "ROUTED" in rest
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets.append(pins)
    return nets, routed


def standard_area(components, masters):
    area = {}
    unknown = set()
    for inst, master in components.items():
        if master not in masters or masters[master]["size"] is None:
            unknown.add(master)
            continue
        if masters[master]["class"].startswith(NOT_STANDARD):
            continue
        width, height = masters[master]["size"]
        area[inst] = width * height
    return area, unknown


def hold_modes(hold, components, masters, nets):
    """Splits hold cells into those on scan paths alone (shift) and the rest (func)."""
    output_net = {}
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            if inst in hold and pin in masters[components[inst]]["outputs"]:
                output_net[inst] = index

    def reaches(inst, trail):
        loads = set()
        for load, pin in nets[output_net[inst]] if inst in output_net else []:
            if load == inst:
                continue
            if load in hold and load not in trail:
                loads |= reaches(load, trail | {load})
            else:
                loads.add((load, pin))
        return loads

    modes = {}
    for inst in hold:
        loads = reaches(inst, {inst})
        scan = loads and all(pin == "SI" or (load == "PIN" and pin.startswith("scan_out_o")) for load, pin in loads)
        modes[inst] = "shift" if scan else "func"
    return modes


def leave_out(area, patterns):
    """Standard cells whose names match any of the patterns, or an error for a pattern that matches none."""
    matched = set()
    for pattern in patterns:
        try:
            regex = re.compile(pattern)
        except re.error as error:
            return set(), f"bad --leave-out pattern '{pattern}': {error}"
        found = {inst for inst in area if regex.search(inst)}
        if not found:
            return set(), f"--leave-out '{pattern}' matches no standard cell"
        matched |= found
    if matched and len(matched) == len(area):
        return set(), "--leave-out matches every standard cell"
    return matched, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of standard-cell area")
    parser.add_argument("--leave-out", action="append", default=[], metavar="PATTERN",
                        help="regex on instance names; the share is judged without the matching cells")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file)
        nets, routed = read_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    area, unknown = standard_area(components, masters)
    if unknown:
        print(f"FAIL hold buffers: no LEF size for {', '.join(sorted(unknown)[:5])}")
        return 1
    total = sum(area.values())
    if total == 0:
        print("FAIL hold buffers: the layout has no standard cells")
        return 1

    left_out, error = leave_out(area, args.leave_out)
    if error:
        print(f"FAIL hold buffers: {error}")
        return 1
    hold = {inst for inst in area if HOLD_NAME.search(inst) and inst not in left_out}
    hold_area = sum(area[inst] for inst in hold)
    total_with = total
    total -= sum(area[inst] for inst in left_out)
    share = 100.0 * hold_area / total
    print(f"layout {args.def_file}, {'routed' if routed else 'not routed, so this is not the sign-off figure'}")
    print(f"standard cells {len(area)}, area {total_with:.1f} um2")
    if args.leave_out:
        print(f"left out {len(left_out):,} cells, {total_with - total:.1f} um2, matching "
              f"{' or '.join(args.leave_out)}")

    modes = hold_modes(hold, components, masters, nets)
    for mode in ("func", "shift"):
        members = [inst for inst in hold if modes[inst] == mode]
        mode_area = sum(area[inst] for inst in members)
        print(f"hold cells for {mode:5}: {len(members):6d}, {mode_area:8.1f} um2, {100.0 * mode_area / total:5.2f} %")
    print("(shift counts the hold cells whose chain ends only at scan inputs SI or at scan_out_o)")

    verdict = "PASS" if share <= args.limit else "FAIL"
    if args.leave_out:
        print(f"{verdict} hold buffers: {len(hold)} cells, {hold_area:.1f} um2, {share:.2f} % of standard-cell area "
              f"without {len(left_out):,} left-out cells ({100.0 * hold_area / total_with:.2f} % with them) "
              f"(limit {args.limit:.1f} %)")
        return 0 if verdict == "PASS" else 1
    print(f"{verdict} hold buffers: {len(hold)} cells, {hold_area:.1f} um2, {share:.2f} % of standard-cell area "
          f"(limit {args.limit:.1f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
