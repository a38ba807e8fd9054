#!/usr/bin/env python3
"""Cost of the wire to a spare cell at SS, from the flow's wire RC and the kit's LVT views."""
import argparse
import gzip
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LENGTHS = (5, 10, 15, 20, 21, 25, 30, 40)
INPUT_SLEW = 20.0
SLOPE_LOADS = (1.0, 12.0)
FANOUT = 4
SETUP_MARGIN = 10.0

# spare drivers, weakest first, and the library of each
DRIVERS = {
    "NOR2xp33": "SIMPLE",
    "NAND2xp5": "SIMPLE",
    "XOR2xp5": "SIMPLE",
    "AOI22xp5": "AO",
    "OAI22xp5": "OA",
    "INVx2": "INVBUF",
    "BUFx4": "INVBUF",
}
REFERENCE = ("INVx1", "INVBUF")

# the group's cells in their order in the row, as the layout places them
GROUP_ORDER = ("TIELOx1", "NAND2xp5", "NAND2xp5", "NOR2xp33", "NOR2xp33", "AOI22xp5", "OAI22xp5", "XOR2xp5",
               "INVx2", "INVx2", "BUFx4", "ICGx1", "SDFHx1", "SDFHx1", "TIEHIx1")
LEF = "asap7sc7p5t_28_L_1x_220121a.lef"

# logic strip of the first layout of revision 1.3, and the nominal pitch
STRIP = (570.94, 85.83)
NOMINAL_PITCH = (20.0, 21.0)
LIBRARIES = {
    "SIMPLE": "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "AO": "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "OA": "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
}


class Failure(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# setRC.tcl: per-micron values in the units of the Liberty views
def wire_rc(path):
    text = read_text(path)
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise Failure(f"no signal wire RC in {path}")
    return float(match.group(1)), float(match.group(2))


# liberty groups
def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise Failure("unbalanced braces")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        yield match.group(1).strip().strip('"'), group_body(text, match.start())


def numbers(text, name):
    match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"\s*\)" % name, text)
    if not match:
        raise Failure(f"no {name}")
    return [float(value) for value in match.group(1).split(",")]


def table(text):
    rows = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not rows:
        raise Failure("table without values")
    values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows.group(1))]
    slews = numbers(text, "index_1")
    loads = numbers(text, "index_2")
    if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
        raise Failure("table size differs from its indices")
    return slews, loads, values


def units(text, path):
    resistance = re.search(r"pulling_resistance_unit\s*:\s*\"1kohm\"", text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", text)
    time = re.search(r"time_unit\s*:\s*\"1ps\"", text)
    if not (resistance and capacitance and time):
        raise Failure(f"{path}: units other than kohm, fF and ps")


def read_cell(text, path, name):
    full = f"{name}_ASAP7_75t_L"
    for cell_name, body in groups(text, "cell"):
        if cell_name != full:
            continue
        cell = {"inputs": {}, "arcs": []}
        for pin_name, pin in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin)
            if not direction:
                raise Failure(f"{path}: {full} pin {pin_name} has no direction")
            if direction.group(1) == "input":
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin)
                if not capacitance:
                    raise Failure(f"{path}: {full} pin {pin_name} has no capacitance")
                cell["inputs"][pin_name] = float(capacitance.group(1))
            elif direction.group(1) == "output":
                for _, timing in groups(pin, "timing"):
                    related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
                    for edge in ("rise", "fall"):
                        delay = dict(groups(timing, f"cell_{edge}"))
                        slew = dict(groups(timing, f"{edge}_transition"))
                        if len(delay) != 1 or len(slew) != 1:
                            raise Failure(f"{path}: {full} arc without cell_{edge} or {edge}_transition")
                        cell["arcs"].append((related.group(1) if related else "?", edge,
                                             table(next(iter(delay.values()))), table(next(iter(slew.values())))))
        if not cell["inputs"] or not cell["arcs"]:
            raise Failure(f"{path}: {full} has no inputs or no timing arcs")
        return cell
    raise Failure(f"{path}: no cell {full}")


# table look-up, linear in both indices, extrapolated past the last point
def bracket(points, value):
    index = 0
    while index < len(points) - 2 and value > points[index + 1]:
        index += 1
    return index, (value - points[index]) / (points[index + 1] - points[index])


def look_up(lookup_table, slew, load):
    slews, loads, values = lookup_table
    row, row_share = bracket(slews, slew)
    column, column_share = bracket(loads, load)
    low = values[row][column] + column_share * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_share * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_share * (high - low)


# dDelay/dC at the input slew, least squares over the table's loads within SLOPE_LOADS
def slope(lookup_table, slew):
    loads = [load for load in lookup_table[1] if SLOPE_LOADS[0] <= load <= SLOPE_LOADS[1]]
    if len(loads) < 2:
        raise Failure("too few table loads for a slope")
    delays = [look_up(lookup_table, slew, load) for load in loads]
    mean_load = sum(loads) / len(loads)
    mean_delay = sum(delays) / len(delays)
    return (sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, delays))
            / sum((load - mean_load) ** 2 for load in loads))


def worst_slope(cell, slew):
    return max((slope(delay, slew), f"{pin} {edge}") for pin, edge, delay, _ in cell["arcs"])


# FO4 inverter: four loads of its own input, at the slew it gives itself
def fo4(cell):
    load = FANOUT * max(cell["inputs"].values())
    delays = []
    for _, _, delay, transition in cell["arcs"]:
        slew = INPUT_SLEW
        for _ in range(50):
            slew = look_up(transition, slew, load)
        delays.append(look_up(delay, slew, load))
    return sum(delays) / len(delays), load


def elmore(resistance, capacitance, length, pin):
    return resistance * length * (capacitance * length / 2 + pin)


# longest wire whose Elmore delay and driver load together add no more than the budget
def reach(budget, driver_slope, resistance, capacitance, pin):
    low, high = 0.0, 1000.0
    for _ in range(60):
        middle = (low + high) / 2
        cost = driver_slope * capacitance * middle + elmore(resistance, capacitance, middle, pin)
        low, high = (middle, high) if cost <= budget else (low, middle)
    return low


def read_widths(path, names):
    text = read_text(path)
    widths = {}
    for name in names:
        match = re.search(r"MACRO %s_ASAP7_75t_L\b.*?SIZE\s+([\d.]+)\s+BY" % name, text, re.S)
        if not match:
            raise Failure(f"{path}: no size of {name}")
        widths[name] = float(match.group(1))
    return widths


# largest distance from a strip site to the nearest cell of each kind, groups on their grid points
# On the regular grid every kind is a shifted copy of the grid, so only the strip's ends add to
# the half-pitch sum: the offset of the kind's nearest cell from the group centre.
def grid_distances(widths, pitch):
    centres = {}
    position = 0.0
    for name in GROUP_ORDER:
        centres.setdefault(name, []).append(position + widths[name] / 2)
        position += widths[name]
    half = sum(pitch) / 2
    distances = {}
    for name, points in centres.items():
        offsets = [point - position / 2 for point in points]
        distances[name] = half + max(min(offsets), min(-offset for offset in offsets), 0.0)
    return position, distances


def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=PLATFORM)
    parser.add_argument("--strip", type=float, nargs=2, default=STRIP, metavar=("WIDTH", "HEIGHT"),
                        help="logic strip in um")
    args = parser.parse_args()

    try:
        resistance, capacitance = wire_rc(args.platform / "setRC.tcl")
        texts = {}
        for library, file_name in LIBRARIES.items():
            path = args.platform / "lib" / "NLDM" / file_name
            texts[library] = read_text(path)
            units(texts[library], path)
        cells = {name: read_cell(texts[library], LIBRARIES[library], name)
                 for name, library in list(DRIVERS.items()) + [REFERENCE]}
        widths = read_widths(args.platform / "lef" / LEF, sorted(set(GROUP_ORDER)))
    except (Failure, ValueError) as error:
        print(f"FAIL spare reach: {error}")
        return 1

    pin = max(cells[REFERENCE[0]]["inputs"].values())
    fo4_delay, fo4_load = fo4(cells[REFERENCE[0]])
    slopes = {name: worst_slope(cells[name], INPUT_SLEW) for name in DRIVERS}
    columns = [int(size / nominal) for size, nominal in zip(args.strip, NOMINAL_PITCH)]
    pitch = [size / count for size, count in zip(args.strip, columns)]
    group_width, distances = grid_distances(widths, pitch)

    print(f"signal wire: {resistance * 1000:.1f} ohm/um, {capacitance:.4f} fF/um")
    print(f"load pin: {REFERENCE[0]} A, {pin:.3f} fF")
    print(f"FO4 {REFERENCE[0]} at SS: {fo4_delay:.1f} ps at {fo4_load:.2f} fF")
    print(f"driver slopes at {INPUT_SLEW:g} ps input slew, worst arc and edge, loads {SLOPE_LOADS[0]:g} to "
          f"{SLOPE_LOADS[1]:g} fF")
    print(f"grid: {columns[0]} x {columns[1]} groups, pitch {pitch[0]:.2f} x {pitch[1]:.2f} um, "
          f"half-pitch sum {sum(pitch) / 2:.2f} um, group {group_width:.3f} um wide")
    print()

    weakest = "NOR2xp33"
    rows = []
    for length in LENGTHS:
        row = [str(length), f"{resistance * length * 1000:.0f}", f"{capacitance * length:.2f}"]
        for span in (length, 2 * length):
            row += [f"{elmore(resistance, capacitance, span, pin):.1f}",
                    f"{slopes[weakest][0] * capacitance * span:.1f}",
                    f"{slopes['BUFx4'][0] * capacitance * span:.1f}"]
        rows.append(row)
    print(list_table(["L (um)", "R (ohm)", "C (fF)", "wire, L (ps)", "NOR2xp33, L (ps)", "BUFx4, L (ps)",
                      "wire, 2L (ps)", "NOR2xp33, 2L (ps)", "BUFx4, 2L (ps)"],
                     [10, 10, 10, 10, 10, 10, 10, 10, 10], rows))
    print()

    rows = []
    for name, (value, arc) in slopes.items():
        added = value * capacitance * 2 * distances[name] + elmore(resistance, capacitance, 2 * distances[name], pin)
        rows.append([name, f"{value:.2f} ({arc})",
                     f"{reach(fo4_delay, value, resistance, capacitance, pin) / 2:.1f}",
                     f"{reach(SETUP_MARGIN, value, resistance, capacitance, pin) / 2:.1f}",
                     f"{distances[name]:.1f}", f"{added:.1f}"])
    print(list_table(["Spare driver", "dDelay/dC (ps/fF)", "L for one FO4 (um)",
                      f"L for {SETUP_MARGIN:g} ps (um)", "largest L on the grid (um)", "2L at that L (ps)"],
                     [16, 20, 16, 16, 16, 16], rows))
    print()

    kinds = [name for name in dict.fromkeys(GROUP_ORDER) if not name.startswith("TIE")]
    print(list_table(["Kind", "Regular grid (um)"], [40, 30], [[name, f"{distances[name]:.1f}"] for name in kinds]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
