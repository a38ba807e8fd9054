#!/usr/bin/env python3
"""Checks the hand-off views of a block and reads the LEF and each Liberty back into the timer.

Exits 1 on a missing or empty view, a pin off its place, and on anything that a fresh timer session
could not read or report.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
SDC_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_sdc.tcl")

# clock-to-output and setup arcs that every corner's model must carry
ARCS = ("fab_clk fill_ready_o", "fab_clk fill_valid_i", "chan_clk chan_valid_o[0]",
        "chan_clk stat_valid_i[0]", "reg_clk reg_ack_o")
CLOCK_PORTS = ("core_clk", "fab_clk", "chan_clk", "reg_clk", "scan_clk")


class Result:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def read_pin_order(path):
    """Sections of the pin-order file as (edge, [port names])."""
    sections = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.match(r"^\[(south|west) \w+ [\d.]+ [\d.]+\]$", line)
            if header:
                sections.append((header.group(1), []))
            elif sections:
                sections[-1][1].append(line)
            else:
                raise ValueError(f"{path}: port {line} before the first section")
    return sections


def read_settings(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set ::pin_layer\((\w+)\)\s+(\w+)", line)
            if match:
                layers[match.group(1)] = match.group(2)
    return layers


def read_lef(path, design):
    """Size, pins as {name: (direction, use, [(layer, x0, y0, x1, y1)])} and obstruction layers."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = []
        layer = None
        for token in re.finditer(r"LAYER (\S+)|RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            if token.group(1):
                layer = token.group(1)
            else:
                shapes.append((layer, *map(float, token.group(2, 3, 4, 5))))
        pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def used_layers(def_path):
    """Metal layers that carry wires or shapes in the routed DEF."""
    layers = set()
    pattern = re.compile(rb"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b|\bLAYER\s+(M\d+)\b")
    with open(def_path, "rb") as handle:
        for line in handle:
            for match in pattern.finditer(line):
                layers.add((match.group(1) or match.group(2)).decode())
    return layers


def check_files(result, views, expected):
    for name in expected:
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            result.fail(f"files: {name} is missing")
        elif os.path.getsize(path) == 0:
            result.fail(f"files: {name} is empty")
    if not result.failures:
        print(f"PASS files: {len(expected)} views, none empty")


def check_gds(result, path, design, size):
    failures = len(result.failures)
    try:
        import klayout.db as db
    except ImportError:
        result.fail("gds: the layout reader is not installed")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        result.fail(f"gds: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        result.fail(f"gds: top cells {tops}, not {design} alone")
        return
    box = layout.top_cell().bbox()
    outline = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    if outline != size:
        result.fail(f"gds: outline {outline[0]} x {outline[1]}, not the LEF's {size[0]} x {size[1]}")
    cells = [cell for cell in layout.each_cell() if cell.name != design and not cell.name.startswith("VIA_")]
    empty = sorted(cell.name for cell in cells if cell.is_empty())
    drawn = len(cells) - len(empty)
    if drawn == 0:
        result.fail("gds: no cell has a layout")
    # the kit ships no layout for its fakeram macros, so they stay empty as in sign-off's reading
    if len(result.failures) == failures:
        print(f"PASS gds: top {design}, outline {outline[0]} x {outline[1]}, {drawn} cells drawn, "
              f"empty: {' '.join(empty) or 'none'}")


def check_lef(result, lef, sections, pin_layers, layers_used):
    (width, height), pins, obstructions = lef
    listed = [name for _, names in sections for name in names]
    signal_pins = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(signal_pins - set(listed)):
        result.fail(f"lef: pin {name} is not in the pin order")
    for name in listed:
        if name not in pins:
            result.fail(f"lef: port {name} of the pin order has no pin")
    failures = len(result.failures)
    for edge, names in sections:
        along = []
        for name in names:
            if name not in pins:
                continue
            shapes = pins[name][2]
            if len(shapes) != 1:
                result.fail(f"lef: pin {name} has {len(shapes)} shapes")
                continue
            layer, x0, y0, x1, y1 = shapes[0]
            if layer != pin_layers[edge]:
                result.fail(f"lef: pin {name} is on {layer}, not {pin_layers[edge]}")
            on_edge = y0 == 0.0 if edge == "south" else x0 == 0.0
            if not on_edge:
                result.fail(f"lef: pin {name} is not on the {edge} edge ({x0} {y0} {x1} {y1})")
            along.append((name, x0 if edge == "south" else y0))
        for (first, first_at), (second, second_at) in zip(along, along[1:]):
            if second_at <= first_at:
                result.fail(f"lef: pin {second} at {second_at} does not follow {first} at {first_at} on the {edge} edge")
    if len(result.failures) == failures:
        print(f"PASS lef pins: {len(listed)} signal pins on their edges and layers, in the pin order")

    failures = len(result.failures)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply][1] != use:
            result.fail(f"lef: no {use} pin {supply}")
            continue
        layers = {shape[0] for shape in pins[supply][2]}
        if layers != {"M9"}:
            result.fail(f"lef: {supply} is on {sorted(layers)}, not on M9 alone")
        straps = [shape for shape in pins[supply][2] if shape[4] - shape[2] > 0.9 * height]
        if not straps:
            result.fail(f"lef: {supply} has no strap across the block")
    if not layers_used:
        result.fail("lef: no layer in use was read from the routed DEF")
    missing = sorted(layers_used - obstructions)
    if missing:
        result.fail(f"lef: no obstruction on {', '.join(missing)}, which the layout uses")
    if len(result.failures) == failures:
        print(f"PASS lef supplies and obstructions: VDD {len(pins['VDD'][2])} and VSS {len(pins['VSS'][2])} "
              f"straps on M9, obstructions on {', '.join(sorted(obstructions))}")


def check_sdc(result, path, ports):
    failures = len(result.failures)
    with open(path) as handle:
        text = handle.read()
    unresolved = []
    for line in text.splitlines():
        stripped = line.split("#")[0].strip()
        if re.match(r"(source|package require|load)\b", stripped):
            result.fail(f"sdc {os.path.basename(path)}: reads another file: {stripped}")
        # names in braces may hold a dollar sign, as in $_DFF_P_
        if re.search(r"at_mean_arrival|mean_clock_arrival|\[expr|\$", re.sub(r"\{[^{}]*\}", "", stripped)):
            unresolved.append(stripped)
    if unresolved:
        result.fail(f"sdc {os.path.basename(path)}: {len(unresolved)} lines hold values that are not resolved, "
                    f"the first: {unresolved[0][:120]}")
    named = set(re.findall(r"get_ports \{([^}]+)\}", text))
    named |= {name for group in re.findall(r"get_ports \{([^}]+ [^}]+)\}", text) for name in group.split()}
    for port in ports:
        if port not in named and port not in CLOCK_PORTS:
            result.fail(f"sdc {os.path.basename(path)}: port {port} is not constrained")
    delays = len(re.findall(r"^set_(?:input|output)_delay [\d.]+ ", text, re.M))
    if delays == 0:
        result.fail(f"sdc {os.path.basename(path)}: no port delay")
    if len(result.failures) == failures:
        print(f"PASS sdc {os.path.basename(path)}: stands alone, {delays} port delays as numbers")


def related_clocks(path):
    """{port: set of related pins} from the timing groups of a Liberty file, by pin or bus."""
    with open(path) as handle:
        text = handle.read()
    related = {}
    stack = []
    for token in re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|related_pin\s*:\s*"([^"]+)"', text):
        if token.group(1):
            stack.append((token.group(1), token.group(2)))
        elif token.group(3):
            owner = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
            if owner:
                related.setdefault(re.sub(r"\[\d+\]$", "", owner), set()).add(token.group(3))
        elif stack:
            stack.pop()
    return related


def check_port_clocks(result, path, ports, extra_groups):
    failures = len(result.failures)
    try:
        related = related_clocks(path)
    except OSError as error:
        result.fail(f"lib {os.path.basename(path)}: {error}")
        return
    groups = {"fill_": "fab_clk", "chan_": "chan_clk", "stat_": "chan_clk"}
    groups.update(extra_groups)
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports} - set(CLOCK_PORTS)
    for port in sorted(bases):
        if any(port.startswith(prefix) for prefix in groups) and port not in related:
            result.fail(f"lib {os.path.basename(path)}: {port} has no arc")
    counted = 0
    for port, clocks in sorted(related.items()):
        for prefix, clock in groups.items():
            if port.startswith(prefix) and port not in CLOCK_PORTS:
                counted += 1
                if clocks != {clock}:
                    result.fail(f"lib {os.path.basename(path)}: {port} is timed on {', '.join(sorted(clocks))}, not {clock}")
    if counted == 0:
        result.fail(f"lib {os.path.basename(path)}: no fill, channel or status port has an arc")
    elif len(result.failures) == failures:
        print(f"PASS lib {os.path.basename(path)}: {counted} ports timed on their own clocks, "
              + ", ".join(f"{prefix}* on {clock}" for prefix, clock in groups.items()))


def wrapper(pins, design):
    """A top that instantiates the block with every signal pin on a port of its own."""
    buses = {}
    for name, (direction, use, _) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
        width = buses.get(base, (kind, -1))[1]
        buses[base] = (kind, max(width, index if index is not None else -1))
    lines = [f"module {design}_readback ("]
    lines.append(",\n".join(f"  {name}" for name in sorted(buses)))
    lines.append(");")
    for name, (kind, top) in sorted(buses.items()):
        lines.append(f"  {kind} {f'[{top}:0] ' if top >= 0 else ''}{name};")
    lines.append(f"  {design} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def arc_roles(text):
    """(role, largest delay) of each arc set in a one-line edge report."""
    roles = []
    for part in text.split("|"):
        values = re.match(r"\s*[\^v] -> [\^v] (-?[\d.]+):(-?[\d.]+)", part)
        if values and roles:
            roles[-1][1] = max(roles[-1][1], *map(float, values.groups()))
        elif " -> " in part and not values:
            role = re.sub(r"^\s*\S+ -> \S+ ", "", part).strip()
            roles.append([role.replace("Reg Clk to Q", "clock to output"), float("-inf")])
    return [(role, delay) for role, delay in roles if delay != float("-inf")]


def name_sets(roles):
    """Tells the late and early set of a role that the model gives twice."""
    named = []
    for role, delay in roles:
        twins = sorted((value for other, value in roles if other == role), reverse=True)
        if len(twins) == 2:
            role = f"{role} {'late' if delay == twins[0] else 'early'}"
        named.append((role, delay))
    return named


def run_session(result, args, label, script, settings):
    """Runs a Tcl script in a fresh session and returns its log, or None where it could not finish."""
    log_path = os.path.join(args.out, f"readback_{label}.log")
    environment = dict(os.environ, VIEW_DESIGN=args.design, **settings)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.tool) + [script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        result.fail(f"readback {label}: no answer within {args.timeout} s")
        return None
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        result.fail(f"readback {label}: the session ended with {status}, see {log_path}")
    for line in text.splitlines():
        if re.search(r"\[ERROR|^Error|\berror\b", line, re.I) and not line.startswith("VIEW "):
            result.fail(f"readback {label}: {line.strip()}")
        # an object that a constraint names and the netlist lacks
        if re.search(r"not found|does not exist|matches nothing|names nothing", line):
            result.fail(f"readback {label}: {line.strip()}")
        if line.startswith("VIEW ") and not line.startswith("VIEW arc "):
            print(f"  {label}: {line[5:]}")
    return text


def read_back_sdc(result, args, mode, corner):
    failures = len(result.failures)
    label = f"{mode} {corner}"
    # the SRAM views are typical-only and serve every corner
    libs = [re.sub(r"_SS_", f"_{corner.upper()}_", lib) for lib in args.libs]
    text = run_session(result, args, f"{mode}_{corner}", SDC_SCRIPT, {
        "VIEW_LIBS": " ".join(libs), "VIEW_NETLIST": os.path.join(args.views, f"{args.design}.v"),
        "VIEW_SPEF": os.path.join(args.views, f"{args.design}_{corner}.spef"),
        "VIEW_SDC": os.path.join(args.views, f"{args.design}_{mode}.sdc")})
    if text is None:
        return
    figures = re.search(r"^VIEW sdc clocks (\d+) setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if not figures:
        result.fail(f"readback {label}: no slack was reported")
    elif len(result.failures) == failures:
        print(f"PASS readback {label}: the constraints time the netlist alone with {figures.group(1)} of "
              f"{len(CLOCK_PORTS)} clocks, setup slack {figures.group(2)} ps, hold slack {figures.group(3)} ps")


def read_back(result, args, corner, wrapper_path, signal_count):
    failures = len(result.failures)
    text = run_session(result, args, corner, SCRIPT, {
        "VIEW_TECH_LEF": args.tech_lef, "VIEW_LEF": os.path.join(args.views, f"{args.design}.lef"),
        "VIEW_LIB": os.path.join(args.views, f"{args.design}_{corner}.lib"),
        "VIEW_WRAPPER": wrapper_path, "VIEW_ARCS": " ".join(ARCS)})
    if text is None:
        return None
    figures = {}
    lef = re.search(r"^VIEW lef size ([\d.]+) ([\d.]+) pins (\d+)$", text, re.M)
    lib = re.search(r"^VIEW lib (\S+) pins (\d+)$", text, re.M)
    instance = re.search(r"^VIEW instance pins (\d+)$", text, re.M)
    if not lef:
        result.fail(f"readback {corner}: the LEF was not read as a macro")
    elif int(lef.group(3)) != signal_count + 2:
        result.fail(f"readback {corner}: the macro has {lef.group(3)} pins, not {signal_count + 2}")
    if not lib:
        result.fail(f"readback {corner}: the Liberty cell was not read")
    elif lib.group(1) != f"{args.design}_{corner}":
        result.fail(f"readback {corner}: the library is named {lib.group(1)}")
    if not instance:
        result.fail(f"readback {corner}: the model was not linked")
    elif int(instance.group(1)) != signal_count:
        result.fail(f"readback {corner}: the linked model has {instance.group(1)} signal pins, not {signal_count}")
    for arc in ARCS:
        line = re.search(rf"^VIEW arc {re.escape(arc)} (.*)$", text, re.M)
        roles = arc_roles(line.group(1)) if line else []
        if not roles:
            result.fail(f"readback {corner}: no delay on the arc {arc}")
        else:
            figures[arc] = max(delay for _, delay in roles)
            print(f"  {corner}: arc {arc}: {', '.join(f'{role} {delay:.1f}' for role, delay in name_sets(roles))} ps")
    if len(result.failures) == failures:
        print(f"PASS readback {corner}: {lef.group(3)} macro pins, {instance.group(1)} model pins, "
              f"{len(figures)} arcs with delays")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--expect", action="append", default=[], help="file that must be in the views folder")
    parser.add_argument("--tool", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the layers in use")
    parser.add_argument("--pins", required=True, help="pin-order file")
    parser.add_argument("--settings", required=True, help="layout settings with the pin layers")
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--port-clock", action="append", default=[], metavar="PREFIX=CLOCK",
                        help="ports whose names start with PREFIX must be timed on CLOCK alone, besides the fill, "
                             "channel and status ports")
    args = parser.parse_args()
    groups = {}
    for entry in args.port_clock:
        prefix, _, clock = entry.partition("=")
        if not prefix or clock not in CLOCK_PORTS:
            parser.error(f"--port-clock {entry}: expected PREFIX=CLOCK with one of {', '.join(CLOCK_PORTS)}")
        groups[prefix] = clock
    args.port_clock = groups
    os.makedirs(args.out, exist_ok=True)
    result = Result()

    check_files(result, args.views, args.expect)
    lef_path = os.path.join(args.views, f"{args.design}.lef")
    sections = read_pin_order(args.pins)
    try:
        lef = read_lef(lef_path, args.design)
    except (OSError, ValueError) as error:
        result.fail(f"lef: {error}")
        lef = None
    if lef:
        check_lef(result, lef, sections, read_settings(args.settings), used_layers(args.def_file))
        gds_path = os.path.join(args.views, f"{args.design}.gds")
        if os.path.isfile(gds_path):
            check_gds(result, gds_path, args.design, lef[0])
    ports = [name for _, names in sections for name in names]
    for corner in args.corners:
        path = os.path.join(args.views, f"{args.design}_{corner}.lib")
        if os.path.isfile(path):
            check_port_clocks(result, path, ports, args.port_clock)
    for mode in args.modes:
        path = os.path.join(args.views, f"{args.design}_{mode}.sdc")
        if os.path.isfile(path):
            check_sdc(result, path, ports)

    if lef:
        wrapper_path = os.path.join(args.out, "readback.v")
        with open(wrapper_path, "w") as handle:
            handle.write(wrapper(lef[1], args.design))
        signal_count = sum(1 for _, use, _ in lef[1].values() if use not in ("POWER", "GROUND"))
        figures = {corner: read_back(result, args, corner, wrapper_path, signal_count) for corner in args.corners}
        # the slow model must be the slowest, which a corner mixed into another's session would break
        order = [corner for corner in ("ss", "tt", "ff") if figures.get(corner)]
        for slower, faster in zip(order, order[1:]):
            for arc in ARCS:
                if arc in figures[slower] and arc in figures[faster] and figures[faster][arc] >= figures[slower][arc]:
                    result.fail(f"readback: arc {arc} is {figures[faster][arc]} at {faster}, "
                                f"not below {figures[slower][arc]} at {slower}")

    # the slow and the fast corner, each with its own cells, so that no lib-cell name ties a file to one
    for mode in args.modes:
        for corner in (args.corners[0], args.corners[-1]):
            read_back_sdc(result, args, mode, corner)

    if result.failures:
        print(f"views: {len(result.failures)} failures")
        return 1
    print("views: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
