#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

    check_floorplan.py --def PLACED.def --settings flow/settings.tcl --pins flow/pin_order.txt
                       --lef LEF... [--sync-wrappers FILE] [--chains] [--only GROUP,...]

Prints one PASS or FAIL line a check and ends with the count; exits 1 on any failure.
"""
import argparse
import re
import sys

# the specification's floorplan
UTILIZATION = 0.62
ASPECT = 2.2
CORE_UM = (570.942, 253.53)
DIE_UM = (575.262, 257.85)
CHANNEL_UM = 6.0
GAP_UM = 1.0
BANK_MASTER = "fakeram7_2048x39"
DESC_MASTER = "fakeram7_64x28"
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
PIN_LAYERS = {"south": "M5", "west": "M4"}
SCAN_CHAINS = 12

# Buffers and repair raise the placed utilization above the outline's; more than this means that
# the outline no longer fits the netlist.
PLACED_UTILIZATION_RISE = 0.08
TOLERANCE_UM = 0.002
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90",
              "FE": "MY90", "FW": "MX90"}


class Report:
    def __init__(self, only=None):
        self.passed = 0
        self.failed = 0
        self.only = only

    def check(self, name, ok, detail):
        if self.only and name.split(".")[0] not in self.only:
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def natural_key(name):
    return [int(token) if token.isdigit() else token for token in re.split(r"(\d+)", name)]


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+::(\w+(?:\(\w+\))?)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    sizes.setdefault("class:" + macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": [], "pins": {}, "blockages": [], "special_layers": {}, "net_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError("no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    parts = sections(text)
    if "COMPONENTS" not in parts:
        raise ValueError("no COMPONENTS section")

    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          record, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))
        elif record.strip().startswith("-"):
            design["components"].append((record.split()[1], record.split()[2], None, None, None))

    for record in parts.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not name:
            continue
        if "+ SPECIAL" in record:
            continue
        if not (layer and place):
            design["pins"][plain(name.group(1))] = None
            continue
        design["pins"][plain(name.group(1))] = (layer.group(1), int(place.group(1)) / scale,
                                               int(place.group(2)) / scale)

    for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             parts.get("BLOCKAGES", "")):
        design["blockages"].append([int(value) / scale for value in match.groups()])

    for record in parts.get("SPECIALNETS", "").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", record))
            design["special_layers"].setdefault(name.group(1), set()).update(layers)

    for record in parts.get("NETS", "").split(";"):
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", record))
    return design


def read_pin_order(path):
    order = []
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"\[(south|west) (\w+) ([\d.]+) ([\d.]+)\]$", line)
            if match:
                edge = match.group(1)
            elif edge is None:
                raise ValueError(f"port {line} before the first section")
            else:
                order.append((edge, line))
    return order


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


def check_settings(report, settings):
    values = {
        "core_width": CORE_UM[0],
        "core_height": CORE_UM[1],
        "core_margin": (DIE_UM[0] - CORE_UM[0]) / 2,
        "bank_channel": CHANNEL_UM,
        "bank_gap": GAP_UM,
    }
    wrong = [f"{key} {settings.get(key)} (needs {value:g})" for key, value in values.items()
             if key not in settings or abs(float(settings[key]) - value) > 1e-6]
    report.check("settings.floorplan", not wrong, ", ".join(wrong) or "frozen outline, margin, channel and gap")

    wrong = []
    for key in ("signal_layers", "clock_layers"):
        match = re.match(r"M(\d+)-M(\d+)$", settings.get(key, ""))
        if not match or int(match.group(1)) < 1 or int(match.group(2)) > TOP_SIGNAL_LAYER:
            wrong.append(f"{key} {settings.get(key)}")
    report.check("settings.layers", not wrong, ", ".join(wrong) or f"signals and clocks on M1 to M{TOP_SIGNAL_LAYER}")

    wrong = [f"pin_layer({edge}) {settings.get(f'pin_layer({edge})')}" for edge, layer in PIN_LAYERS.items()
             if settings.get(f"pin_layer({edge})") != layer]
    report.check("settings.pins", not wrong, ", ".join(wrong) or "south on M5, west on M4")


def check_outline(report, design, sizes, core, row_width):
    core_lx, core_ly, core_ux, core_uy = core
    width = core_ux - core_lx
    height = core_uy - core_ly
    aspect = width / height
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    frozen = (abs(width - CORE_UM[0]) <= TOLERANCE_UM and abs(height - CORE_UM[1]) <= TOLERANCE_UM
              and abs(die_width - DIE_UM[0]) <= TOLERANCE_UM and abs(die_height - DIE_UM[1]) <= TOLERANCE_UM)
    report.check("outline.frozen", frozen,
                 f"core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um"
                 f" (frozen at {CORE_UM[0]:.3f} x {CORE_UM[1]:.3f} and {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f})")
    row_limited = width <= row_width + 0.06
    report.check("outline.aspect", abs(aspect - ASPECT) <= 0.05 * ASPECT or row_limited,
                 f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1"
                 + (", width set by the macro row" if row_limited else ""))

    missing = sorted({master for _, master, *_ in design["components"] if master not in sizes})
    if missing:
        report.check("outline.utilization", False, f"no LEF size for {', '.join(missing[:5])}")
        return
    used = 0.0
    for _, master, *_ in design["components"]:
        kind = sizes.get("class:" + master, "")
        if "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / (width * height)
    report.check("outline.utilization",
                 UTILIZATION - 0.01 <= utilization <= UTILIZATION + PLACED_UTILIZATION_RISE,
                 f"{100 * utilization:.1f}% placed against {100 * UTILIZATION:.0f}% for the outline")


def bank_order(names):
    for depth in range(1, 8):
        groups = {}
        for name in names:
            groups.setdefault(".".join(plain(name).split(".")[:depth]), []).append(name)
        if len(groups) == 3 and all(len(members) == 8 for members in groups.values()):
            return [sorted(groups[key], key=lambda name: natural_key(plain(name)))
                    for key in sorted(groups, key=natural_key)]
    return None


def check_macros(report, design, sizes, core):
    banks = [component for component in design["components"] if component[1] == BANK_MASTER]
    descriptors = [component for component in design["components"] if component[1] == DESC_MASTER]
    report.check("macros.count", len(banks) == 24 and len(descriptors) == 2,
                 f"{len(banks)} {BANK_MASTER}, {len(descriptors)} {DESC_MASTER}")
    if len(banks) != 24 or any(component[2] is None for component in banks):
        return None
    width, height = sizes[BANK_MASTER]
    row = sorted(banks, key=lambda component: component[2])

    turned = [f"{plain(name)} {DEF_ORIENT.get(orient, orient)}" for index, (name, _, _, _, orient) in enumerate(row)
              if orient != ("S" if index % 2 == 0 else "FS")]
    report.check("macros.orientation", not turned,
                 "; ".join(turned) or "12 pairs, R180 on the west and MX on the east")

    bottoms = {round(component[3], 3) for component in row}
    top = max(bottoms) + height
    report.check("macros.row", len(bottoms) == 1 and 0 <= core[3] - top <= 0.5,
                 f"one row, top edge {core[3] - top:.3f} um below the core's north edge"
                 if len(bottoms) == 1 else f"{len(bottoms)} different heights")

    spacing = []
    for index in range(23):
        space = row[index + 1][2] - (row[index][2] + width)
        need = CHANNEL_UM if index % 2 == 0 else GAP_UM
        if abs(space - need) > TOLERANCE_UM:
            spacing.append(f"{space:.3f} um after {plain(row[index][0])} (needs {need})")
    report.check("macros.spacing", not spacing, "; ".join(spacing[:4]) or "6 um pin channels, 1 um between backs")

    order = bank_order([component[0] for component in banks])
    if order is None:
        report.check("macros.banks", False, "names do not split by hierarchy into three banks of eight")
    else:
        expected = [name for bank in order for name in bank]
        placed = [component[0] for component in row]
        slips = [f"place {index}: {plain(got)} for {plain(want)}"
                 for index, (got, want) in enumerate(zip(placed, expected)) if got != want]
        report.check("macros.banks", not slips,
                     "; ".join(slips[:3]) or "banks 0, 1, 2 west to east with lanes in order")

    strip_top = min(bottoms)
    centre = (core[0] + core[2]) / 2
    stray = [plain(name) for name, _, x, y, _ in descriptors
             if x is None or y + sizes[DESC_MASTER][1] > strip_top or abs(x - centre) > 0.1 * (core[2] - core[0])]
    report.check("macros.descriptors", not stray and len(descriptors) == 2,
                 ", ".join(stray) or "both in the middle of the logic strip")
    return row


def covered(region, rectangles):
    lx, ly, ux, uy = region
    return any(r[0] <= lx + TOLERANCE_UM and r[1] <= ly + TOLERANCE_UM and r[2] >= ux - TOLERANCE_UM
               and r[3] >= uy - TOLERANCE_UM for r in rectangles)


def check_keepouts(report, design, sizes, core, row, min_row_width):
    if row is None:
        report.check("keepouts", False, "no macro row to check against")
        return
    width, _ = sizes[BANK_MASTER]
    bottom = row[0][3]
    regions = []
    for index in range(23):
        regions.append((row[index][2] + width, bottom, row[index + 1][2], core[3]))
    if row[0][2] - core[0] > TOLERANCE_UM and row[0][2] - core[0] < min_row_width:
        regions.append((core[0], bottom, row[0][2], core[3]))
    if core[2] - (row[-1][2] + width) > TOLERANCE_UM and core[2] - (row[-1][2] + width) < min_row_width:
        regions.append((row[-1][2] + width, bottom, core[2], core[3]))

    open_regions = [f"{lx:.2f}-{ux:.2f}" for lx, ly, ux, uy in regions if not covered((lx, ly, ux, uy), design["blockages"])]
    report.check("keepouts.blockages", not open_regions,
                 f"x {', '.join(open_regions[:4])} not blocked" if open_regions
                 else f"{len(regions)} channels, gaps and narrow strips blocked")

    intruders = []
    for name, master, x, y, _ in design["components"]:
        if x is None or master in (BANK_MASTER, DESC_MASTER) or master not in sizes:
            continue
        cell_w, cell_h = sizes[master]
        for lx, ly, ux, uy in regions:
            if x < ux - TOLERANCE_UM and x + cell_w > lx + TOLERANCE_UM and y < uy and y + cell_h > ly + TOLERANCE_UM:
                intruders.append(plain(name))
                break
    report.check("keepouts.cells", not intruders,
                 f"{len(intruders)} cells inside, such as {', '.join(intruders[:3])}" if intruders
                 else "no cell in a channel, gap or narrow strip")


def check_pins(report, design, order, row, sizes):
    pins = design["pins"]
    named = {name for _, name in order}
    missing = sorted(named - set(pins), key=natural_key)
    extra = sorted(set(pins) - named, key=natural_key)
    report.check("pins.listed", not missing and not extra,
                 f"missing {missing[:3]}, not in the order {extra[:3]}" if missing or extra
                 else f"{len(named)} ports, each once")

    wrong_edge = []
    wrong_layer = []
    along = {"south": [], "west": []}
    strip_top = row[0][3] if row else design["die"][3]
    for edge, name in order:
        pin = pins.get(name)
        if pin is None:
            wrong_edge.append(f"{name} unplaced")
            continue
        layer, x, y = pin
        if edge == "south" and abs(y - design["die"][1]) > 0.5:
            wrong_edge.append(f"{name} at y {y:.2f}")
        if edge == "west" and (abs(x - design["die"][0]) > 0.5 or y > strip_top):
            wrong_edge.append(f"{name} at ({x:.2f}, {y:.2f})")
        if layer != PIN_LAYERS[edge]:
            wrong_layer.append(f"{name} on {layer}")
        along[edge].append((name, x if edge == "south" else y))
    report.check("pins.sides", not wrong_edge, "; ".join(wrong_edge[:4]) or
                 "south and west as listed, west pins below the macro row")
    report.check("pins.layers", not wrong_layer, "; ".join(wrong_layer[:4]) or "south on M5, west on M4")

    reversed_pairs = []
    for edge, placed in along.items():
        for (first, a), (second, b) in zip(placed, placed[1:]):
            if b <= a:
                reversed_pairs.append(f"{second} not after {first}")
    report.check("pins.order", not reversed_pairs, "; ".join(reversed_pairs[:4]) or
                 "ascending along each edge in the listed order")


def check_layers(report, design):
    supply_layers = set()
    other_nets = []
    for net, layers in design["special_layers"].items():
        if net in SUPPLY_NETS:
            supply_layers |= layers
        elif layers & SUPPLY_LAYERS:
            other_nets.append(net)
    report.check("layers.supply", SUPPLY_LAYERS <= supply_layers and not other_nets,
                 f"mesh on {', '.join(sorted(supply_layers & SUPPLY_LAYERS)) or 'neither M8 nor M9'}"
                 + (f", other nets there: {other_nets[:3]}" if other_nets else ", supply nets only"))

    high = sorted(layer for layer in design["net_layers"] if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    high_pins = sorted(name for name, pin in design["pins"].items()
                       if pin and (layer_number(pin[0]) or 0) > TOP_SIGNAL_LAYER)
    report.check("layers.signals", not high and not high_pins,
                 f"signal wiring on {high}, pins {high_pins[:3]}" if high or high_pins
                 else f"signal wires and pins on M{TOP_SIGNAL_LAYER} and below")


def check_scan(report, design, wrapper_path, chains):
    if wrapper_path is None:
        report.check("scan.flops", False, "no list of synchroniser wrappers given")
        return
    with open(wrapper_path) as handle:
        wrappers = [line.split()[1] + "." for line in handle if line.strip()]
    plain_flops = []
    scan_flops = 0
    for name, master, *_ in design["components"]:
        if master.startswith("SDFH"):
            scan_flops += 1
        elif master.startswith(("DFF", "SDF")):
            if not any(plain(name).startswith(prefix) for prefix in wrappers):
                plain_flops.append(plain(name))
    report.check("scan.flops", not plain_flops and scan_flops > 0,
                 f"{len(plain_flops)} plain flops outside synchronisers, such as {plain_flops[:3]}" if plain_flops
                 else f"{scan_flops} scan flops, plain flops only in synchronisers")
    if chains:
        report.check("scan.chains", False, f"the {SCAN_CHAINS} chains are not traced by this script yet")
    elif not report.only or "scan" in report.only:
        print("NOTE scan.chains: not checked, the chains are not stitched at this stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sync-wrappers")
    parser.add_argument("--chains", action="store_true")
    parser.add_argument("--only", help="groups to check, such as macros,keepouts")
    args = parser.parse_args()

    report = Report(set(args.only.split(",")) if args.only else None)
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        order = read_pin_order(args.pins)
    except (OSError, ValueError) as error:
        report.check("inputs", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    if BANK_MASTER not in sizes or DESC_MASTER not in sizes:
        report.check("inputs", False, "the macro LEFs are not among --lef")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    margin = float(settings.get("core_margin", "0"))
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    bank_w = sizes[BANK_MASTER][0]
    row_width = 24 * bank_w + 12 * CHANNEL_UM + 11 * GAP_UM

    check_settings(report, settings)
    check_outline(report, design, sizes, core, row_width)
    row = check_macros(report, design, sizes, core)
    check_keepouts(report, design, sizes, core, row, float(settings.get("min_row_width", "14")))
    check_pins(report, design, order, row, sizes)
    check_layers(report, design)
    check_scan(report, design, args.sync_wrappers, args.chains)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
