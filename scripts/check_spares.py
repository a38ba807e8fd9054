#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter, deque

from check_hold_buffers import plain, read_lef

SUFFIX = "_ASAP7_75t_L"
FLOP_MASTERS = ("DFFHQNx1", "SDFHx1")

# cell name: master, kind, inputs held by the group's tie cells
GROUP_CELLS = {
    "u_tie_lo": ("TIELOx1", "TIELOx1", {}),
    "u_tie_hi": ("TIEHIx1", "TIEHIx1", {}),
    "u_nand2_0": ("NAND2xp5", "NAND2xp5", {"A": "hi", "B": "hi"}),
    "u_nand2_1": ("NAND2xp5", "NAND2xp5", {"A": "hi", "B": "hi"}),
    "u_nor2_0": ("NOR2xp33", "NOR2xp33", {"A": "lo", "B": "lo"}),
    "u_nor2_1": ("NOR2xp33", "NOR2xp33", {"A": "lo", "B": "lo"}),
    "u_aoi22": ("AOI22xp5", "AOI22xp5", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    "u_oai22": ("OAI22xp5", "OAI22xp5", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
    "u_xor2": ("XOR2xp5", "XOR2xp5", {"A": "lo", "B": "lo"}),
    "u_inv_0": ("INVx2", "INVx2", {"A": "lo"}),
    "u_inv_1": ("INVx2", "INVx2", {"A": "lo"}),
    "u_buf": ("BUFx4", "BUFx4", {"A": "lo"}),
    "u_flop_0": (None, "flop", {"D": "lo"}),
    "u_flop_1": (None, "flop", {"D": "lo"}),
    "u_icg": ("ICGx1", "ICGx1", {"ENA": "lo", "SE": "lo", "CLK": "lo"}),
}
TIE_OUTPUT = {"lo": ("u_tie_lo", "L"), "hi": ("u_tie_hi", "H")}
KINDS = list(dict.fromkeys(kind for _, kind, _ in GROUP_CELLS.values()))
PAIR_BITS = 8
TRACE_LEVELS = 12
HALO_UM = 1.08
SITE_HEIGHT_UM = 0.27
BANK_MACRO = "fakeram7_2048x39"

GROUP_NAME = re.compile(r"g_spare\[(\d+)\]\.u_group\.(\w+)$")
PAIR_NAME = re.compile(r"u_reg_if\.u_rev_ties\.u_bit(\d+)_(hi|lo)$")
SCAN_GATE = re.compile(r"g_scan_out\[\d+\]\.u_scan_out\.")
SEQUENTIAL = re.compile(r"(A?SYNC_)?(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "H", "L", "QN", "Q", "GCLK", "CON", "SN", "IQ", "IQN"}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        print(f"FAIL spares: {text}")

    def some(self, what, items, limit=8):
        for item in items[:limit]:
            self.add(f"{what}: {item}")
        if len(items) > limit:
            self.add(f"{what}: {len(items) - limit} more")


class Design:
    """Instances, their masters and pins, and the nets, read from a netlist or a DEF."""

    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.nets = {}
        self.places = {}
        self.lef = None
        self.units = None
        self.die = None
        self.rows = []

    def connect(self, inst, pin, net):
        self.pins.setdefault(inst, {})[pin] = net
        self.nets.setdefault(net, []).append((inst, pin))

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.masters.get(inst)
        if self.lef is not None and master in self.lef:
            return pin in self.lef[master]["outputs"]
        return pin in OUTPUT_PINS or pin.startswith("rd_out")

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.is_output(inst, pin)]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if not self.is_output(inst, pin)]

    def output_nets(self, inst):
        return [net for pin, net in self.pins.get(inst, {}).items() if self.is_output(inst, pin)]

    def combinational(self, inst):
        master = self.masters.get(inst, "")
        return "_ASAP7_75t_" in master and not SEQUENTIAL.match(master)


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    design = Design()
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        raise ValueError(f"netlist does not end with endmodule ('{tail[:60]}')")
    modules = 0
    aliases = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            raise ValueError("more than one module, only a flat netlist is read")
        words = statement.split(None, 1)
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, _, right = words[1].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement '{' '.join(statement.split())[:80]}'")
        master, inst, body = match.groups()
        inst = plain(inst)
        design.masters[inst] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [net_name(bit) for bit in expression.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    design.connect(inst, f"{pin}[{index}]", bit)
            else:
                design.connect(inst, pin, net_name(expression))
    if modules != 1:
        raise ValueError(f"{modules} modules in the netlist, one flat module expected")
    for left, right in aliases.items():
        while right in aliases and aliases[right] != right:
            right = aliases[right]
        for inst, pin in design.nets.pop(left, []):
            design.connect(inst, pin, right)
    return design


def net_name(text):
    return plain(text.strip())


# def

def read_def(path, lef):
    design = Design()
    design.lef = lef
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = tuple(numbers[:4])
            elif head == "ROW":
                design.rows.append(read_row(line))
            elif head in ("COMPONENTS", "NETS"):
                sections.add(head)
                (read_components if head == "COMPONENTS" else read_nets)(handle, design)
            elif head in ("SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                for inner in handle:
                    if inner.startswith("END " + head):
                        break
                else:
                    raise ValueError(f"DEF section {head} has no end")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise ValueError(f"no {needed} section in {path}")
    if design.units is None or design.die is None or not design.rows:
        raise ValueError(f"no UNITS, DIEAREA or ROW statements in {path}")
    return design


def read_row(line):
    words = line.split()
    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
        raise ValueError(f"unparsed row '{line.strip()}'")
    return {"site": words[2], "x": int(words[3]), "y": int(words[4]), "count": int(words[7]), "step": int(words[11])}


def read_components(handle, design):
    text = []
    for line in handle:
        if line.startswith("END COMPONENTS"):
            return
        text.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(text)
        text = []
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unparsed component '{statement[:80]}'")
        inst = plain(words[1])
        design.masters[inst] = words[2]
        placed = PLACEMENT.search(statement)
        if placed:
            status, x, y, orient = placed.groups()
            design.places[inst] = (status, int(x), int(y), orient)
        elif "UNPLACED" in statement:
            design.places[inst] = ("UNPLACED", 0, 0, "N")
        else:
            design.places[inst] = ("NONE", 0, 0, "N")
    raise ValueError("DEF section COMPONENTS has no end")


def read_nets(handle, design):
    # routed nets carry thousands of wiring lines after the connections, so only the part before
    # the first '+' is searched for pins
    name = None
    open_head = False
    for line in handle:
        text = line.strip()
        if name is None:
            if text.startswith("END NETS"):
                return
            if not text:
                continue
            words = text.split(None, 2)
            if words[0] != "-" or len(words) < 2:
                raise ValueError(f"unparsed net '{text[:80]}'")
            name = plain(words[1])
            design.nets.setdefault(name, [])
            open_head = True
            text = words[2] if len(words) > 2 else ""
        if open_head:
            cut = text.find("+")
            head = text if cut < 0 else text[:cut]
            for inst, pin in PAIR.findall(head):
                design.connect(plain(inst), pin, name)
            open_head = cut < 0
        if text.endswith(";"):
            name = None
    raise ValueError("DEF section NETS has no end")


# checks common to netlist and layout

def base_master(master):
    return master[:-len(SUFFIX)] if master.endswith(SUFFIX) else None


def find_cells(design, groups, failures):
    found = {}
    pairs = {}
    for inst in design.masters:
        match = GROUP_NAME.match(inst)
        if match:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = inst
            continue
        match = PAIR_NAME.match(inst)
        if match:
            pairs[(int(match.group(1)), match.group(2))] = inst
    if not found:
        failures.add("no spare groups (g_spare[N].u_group.*) in the design")
    extra = sorted(set(found) - set(range(groups)))
    if extra:
        failures.add(f"groups beyond the {groups} expected: {extra[:8]}")
    missing = sorted(set(range(groups)) - set(found))
    if missing:
        failures.some("group missing", missing)
    return found, pairs


def check_masters(design, found, pairs, groups, layout, failures):
    counts = Counter()
    wrong = []
    for group in range(groups):
        cells = found.get(group, {})
        for cell in sorted(set(cells) - set(GROUP_CELLS)):
            wrong.append(f"{cells[cell]} is not a spare cell of the group")
        for cell, (master, kind, _) in GROUP_CELLS.items():
            inst = cells.get(cell)
            if inst is None:
                if group in found:
                    wrong.append(f"g_spare[{group}].u_group.{cell} missing")
                continue
            actual = base_master(design.masters[inst])
            allowed = (("SDFHx1",) if layout else FLOP_MASTERS) if kind == "flop" else (master,)
            if actual not in allowed:
                wrong.append(f"{inst} is {design.masters[inst]}, expected {' or '.join(allowed)}{SUFFIX}")
                continue
            counts[kind] += 1
    for bit in range(PAIR_BITS):
        for side, master in (("hi", "TIEHIx1"), ("lo", "TIELOx1")):
            inst = pairs.get((bit, side))
            if inst is None:
                wrong.append(f"u_reg_if.u_rev_ties.u_bit{bit}_{side} missing")
            elif base_master(design.masters[inst]) != master:
                wrong.append(f"{inst} is {design.masters[inst]}, expected {master}{SUFFIX}")
            else:
                counts["pair"] += 1
    for (bit, side), inst in sorted(pairs.items()):
        if bit >= PAIR_BITS:
            wrong.append(f"{inst} is beyond the {PAIR_BITS} revision bits")
    failures.some("cell", wrong)
    print("cells by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
          + f", tie pairs {counts['pair']}")
    expected = groups * len(GROUP_CELLS) + 2 * PAIR_BITS
    total = sum(counts.values())
    if not wrong and total == expected:
        print(f"PASS spares: {groups} groups of {len(GROUP_CELLS)} cells and {PAIR_BITS} tie pairs, "
              f"{total} cells")
    return total


def check_ties(design, found, groups, failures):
    wrong = []
    for group in range(groups):
        cells = found.get(group, {})
        tie_nets = {}
        for level, (cell, pin) in TIE_OUTPUT.items():
            tie = cells.get(cell)
            net = design.pins.get(tie, {}).get(pin) if tie else None
            if tie and net is None:
                wrong.append(f"{tie} {pin} unconnected")
            tie_nets[level] = net
            own = set(cells.values())
            for inst, load_pin in design.loads(net) if net else []:
                if inst not in own:
                    wrong.append(f"{tie} also drives {inst} {load_pin}")
        for cell, (_, kind, inputs) in GROUP_CELLS.items():
            inst = cells.get(cell)
            if inst is None:
                continue
            pins = design.pins.get(inst, {})
            for pin, level in inputs.items():
                net = pins.get(pin)
                if net is None:
                    wrong.append(f"{inst} {pin} unconnected")
                elif tie_nets[level] is None or net != tie_nets[level]:
                    driver = design.drivers(net)
                    wrong.append(f"{inst} {pin} on {net} driven by {describe(driver)}, "
                                 f"not by g_spare[{group}].u_group.{TIE_OUTPUT[level][0]}")
            if kind == "flop":
                for pin in ("CLK", "SE"):
                    if pin == "SE" and "SE" not in pins and base_master(design.masters[inst]) == "DFFHQNx1":
                        continue
                    net = pins.get(pin)
                    if net is None:
                        wrong.append(f"{inst} {pin} unconnected")
                    elif any(is_tie(design, driver) for driver, _ in design.drivers(net)):
                        wrong.append(f"{inst} {pin} on {net}, which a tie cell drives")
            for pin, net in pins.items():
                if cell.startswith("u_tie") or not design.is_output(inst, pin):
                    continue
                bad = [load for load in design.loads(net) if not scan_load(design, load, pin)]
                if bad:
                    wrong.append(f"{inst} {pin} drives {describe(bad)}")
    failures.some("tie", wrong)
    if not wrong:
        print(f"PASS spares: every spare input on its own group's tie cell, flop clocks off the ties, "
              f"no spare output used outside the scan chain")


def is_tie(design, inst):
    master = design.masters.get(inst, "")
    return master.startswith(("TIELO", "TIEHI"))


def scan_load(design, load, pin, depth=0):
    # a flop output may feed the next scan input or a scan output, through buffers and the scan
    # output gate
    inst, load_pin = load
    if pin != "QN":
        return False
    if load_pin == "SI" or (inst == "PIN" and load_pin.startswith("scan_out_o")):
        return True
    master = design.masters.get(inst, "")
    if depth < 8 and (master.startswith(("BUF", "HB")) or SCAN_GATE.match(inst)):
        nets = design.output_nets(inst)
        return bool(nets) and all(scan_load(design, next_load, "QN", depth + 1)
                                  for net in nets for next_load in design.loads(net))
    return False


def describe(pins):
    if not pins:
        return "nothing"
    text = ", ".join(f"{inst} {pin}" for inst, pin in pins[:3])
    return text + (f" and {len(pins) - 3} more" if len(pins) > 3 else "")


def check_revision(design, pairs, revision, failures):
    for bit in range(PAIR_BITS):
        value_side = "hi" if revision >> bit & 1 else "lo"
        other_side = "lo" if value_side == "hi" else "hi"
        value = pairs.get((bit, value_side))
        other = pairs.get((bit, other_side))
        if value is None or other is None:
            failures.add(f"revision bit {bit}: tie pair incomplete")
            continue
        pin = "H" if value_side == "hi" else "L"
        net = design.pins.get(value, {}).get(pin)
        if net is None:
            failures.add(f"revision bit {bit}: {value} {pin} unconnected")
            continue
        drivers = design.drivers(net)
        if drivers != [(value, pin)]:
            failures.add(f"revision bit {bit}: net {net} driven by {describe(drivers)}, not by {value} alone")
            continue
        other_pin = "L" if pin == "H" else "H"
        other_net = design.pins.get(other, {}).get(other_pin)
        if other_net and design.loads(other_net):
            failures.add(f"revision bit {bit}: {other} {other_pin} drives {describe(design.loads(other_net))}")
            continue
        readers = design.loads(net)
        if not readers:
            failures.add(f"revision bit {bit}: net {net} of {value} has no reader")
            continue
        path = trace(design, net, f"u_reg_if.rdata_q[{bit}]")
        if path is None:
            failures.add(f"revision bit {bit}: {value} does not reach u_reg_if.rdata_q[{bit}] D "
                         f"within {TRACE_LEVELS} cells (readers {describe(readers)})")
            continue
        first, flop = path[0], path[-1]
        print(f"PASS spares: revision bit {bit} = {revision >> bit & 1} from {value}, first reader {first[0]} "
              f"{first[1]} ({design.masters.get(first[0])}), {flop[0]} D after {len(path) - 1} cells")


def trace(design, start, target):
    seen = {start: None}
    queue = deque([(start, 0)])
    while queue:
        net, level = queue.popleft()
        for inst, pin in design.loads(net):
            if inst.startswith(target) and pin == "D" and not design.combinational(inst):
                path = [(inst, pin)]
                while net is not None:
                    entry = seen[net]
                    if entry is None:
                        break
                    path.append(entry[1])
                    net = entry[0]
                return path[::-1]
            if level < TRACE_LEVELS and design.combinational(inst):
                for out in design.output_nets(inst):
                    if out not in seen:
                        seen[out] = (net, (inst, pin))
                        queue.append((out, level + 1))
    return None


# layout

def cell_box(design, inst):
    status, x, y, orient = design.places[inst]
    width, height = design.lef[design.masters[inst]]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width * design.units, y + height * design.units


def strip_sites(design, failures):
    """Allowed site centres of the strip, as rows of (y, [(first x, last x)], step)."""
    units = design.units
    halo = HALO_UM * units
    site_height = SITE_HEIGHT_UM * units
    blocks = []
    bank_bottom = None
    for inst, master in design.masters.items():
        info = design.lef.get(master)
        if not info or not info["class"].startswith("BLOCK"):
            continue
        if design.places[inst][0] not in ("FIXED", "PLACED", "COVER"):
            failures.add(f"macro {inst} is not placed")
            continue
        x0, y0, x1, y1 = cell_box(design, inst)
        blocks.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        if master == BANK_MACRO:
            bank_bottom = y0 if bank_bottom is None else min(bank_bottom, y0)
    if bank_bottom is None:
        failures.add(f"no {BANK_MACRO} macro in the layout, so the strip is not known")
        return []
    top = bank_bottom - halo
    rows = []
    for row in design.rows:
        if row["site"] != "asap7sc7p5t" or row["y"] + site_height > top:
            continue
        x0, step, count = row["x"], row["step"], row["count"]
        cuts = []
        for bx0, by0, bx1, by1 in blocks:
            if by0 < row["y"] + site_height and by1 > row["y"]:
                first = max(0, int((bx0 - x0) // step))
                last = min(count - 1, int(-((x0 - bx1) // step)) - 1)
                if first <= last:
                    cuts.append((first, last))
        spans = []
        start = 0
        for first, last in sorted(cuts):
            if first > start:
                spans.append((start, first - 1))
            start = max(start, last + 1)
        if start <= count - 1:
            spans.append((start, count - 1))
        centre = x0 + step / 2
        segments = [(centre + first * step, centre + last * step) for first, last in spans]
        if segments:
            rows.append((row["y"] + site_height / 2, segments, step))
    return rows


def nearest_sites(segments, starts, step, point):
    """The allowed site centres just below and just above a point."""
    index = bisect.bisect_right(starts, point) - 1
    found = []
    if index >= 0:
        first, last = segments[index]
        below = min(last, first + ((point - first) // step) * step)
        found.append(below)
        if below < point and below + step <= last:
            found.append(below + step)
        elif below >= last and index + 1 < len(segments):
            found.append(segments[index + 1][0])
    elif segments:
        found.append(segments[0][0])
    return found


def farthest(rows, centres):
    """Largest distance from a site of the strip to the nearest of the centres, and the site."""
    ordered = sorted(centres)
    xs = [x for x, _ in ordered]
    best = (-1.0, None)
    for y, segments, step in rows:
        heights = [abs(y - cy) for _, cy in ordered]
        prefix = []
        low = float("inf")
        for x, height in zip(xs, heights):
            low = min(low, height - x)
            prefix.append(low)
        suffix = [0.0] * len(xs)
        low = float("inf")
        for index in range(len(xs) - 1, -1, -1):
            low = min(low, heights[index] + xs[index])
            suffix[index] = low

        def distance(x):
            index = bisect.bisect_right(xs, x)
            left = x + prefix[index - 1] if index > 0 else float("inf")
            right = suffix[index] - x if index < len(xs) else float("inf")
            return min(left, right)

        starts = [first for first, _ in segments]
        candidates = [segments[0][0], segments[-1][1]]
        for index in range(len(xs) - 1):
            peak = (suffix[index + 1] - prefix[index]) / 2
            candidates.extend(nearest_sites(segments, starts, step, peak))
        for x in candidates:
            value = distance(x)
            if value > best[0]:
                best = (value, (x, y))
    return best


def check_layout(design, found, pairs, groups, bound, failures):
    loose = [inst for cells in found.values() for inst in cells.values() if design.places[inst][0] != "FIXED"]
    failures.some("not FIXED", [f"{inst} is {design.places[inst][0]}" for inst in sorted(loose)])
    unplaced = [inst for inst in pairs.values() if design.places[inst][0] not in ("FIXED", "PLACED")]
    failures.some("tie pair not placed", sorted(unplaced))
    if not loose and not unplaced:
        print("PASS spares: every group cell FIXED, every tie pair placed")

    rows = strip_sites(design, failures)
    if not rows:
        failures.add("no placement site in the logic strip")
        return
    sites = sum(int((last - first) // step) + 1 for _, segments, step in rows for first, last in segments)
    units = design.units
    print(f"logic strip: {len(rows)} rows, {sites} sites, top at "
          f"{(max(y for y, _, _ in rows) + SITE_HEIGHT_UM * units / 2) / units:.3f} um")
    centres = {kind: [] for kind in KINDS}
    for group in range(groups):
        for cell, inst in found.get(group, {}).items():
            if cell in GROUP_CELLS and design.places[inst][0] != "UNPLACED":
                x0, y0, x1, y1 = cell_box(design, inst)
                centres[GROUP_CELLS[cell][1]].append(((x0 + x1) / 2, (y0 + y1) / 2))
    print(f"{'kind':10} {'cells':>5} {'largest um':>10}  site (um)")
    worst = 0.0
    for kind in KINDS:
        if not centres[kind]:
            failures.add(f"no placed {kind} spare cell")
            continue
        distance, site = farthest(rows, centres[kind])
        worst = max(worst, distance / units)
        mark = "" if distance / units <= bound else "  over bound"
        print(f"{kind:10} {len(centres[kind]):5d} {distance / units:10.2f}  "
              f"({site[0] / units:.3f}, {site[1] / units:.3f}){mark}")
        if distance / units > bound:
            failures.add(f"{kind}: a strip site at ({site[0] / units:.3f}, {site[1] / units:.3f}) um is "
                         f"{distance / units:.2f} um from the nearest spare {kind} (bound {bound:g} um)")
    print(f"largest distance of any kind {worst:.2f} um (bound {bound:g} um)")


# stages

def snapshot(design, found, pairs, failures, path):
    """Master, place and input drivers of every spare and tie-pair cell."""
    record = {}
    for cells in found.values():
        for cell, inst in cells.items():
            record[inst] = describe_cell(design, inst, True, cell.startswith("u_flop"), failures, path)
    for inst in pairs.values():
        record[inst] = describe_cell(design, inst, False, False, failures, path)
    return record


def describe_cell(design, inst, placed, flop, failures, path):
    drivers = {}
    for pin, net in design.pins.get(inst, {}).items():
        if design.is_output(inst, pin):
            continue
        # the scan stitch and the clock tree connect and buffer these, so they only must stay off the ties
        if flop and pin in ("CLK", "SE", "SI"):
            if pin != "SI" and any(is_tie(design, driver) for driver, _ in design.drivers(net)):
                failures.add(f"{path}: {inst} {pin} on {net}, which a tie cell drives")
            continue
        drivers[pin] = describe(design.drivers(net))
    return {"master": design.masters[inst], "place": design.places.get(inst) if placed else None,
            "drivers": drivers}


def compare(reference, record):
    differences = []
    for inst in sorted(set(reference) | set(record)):
        old, new = reference.get(inst), record.get(inst)
        if old is None or new is None:
            differences.append(f"{inst} {'added' if old is None else 'removed'}")
            continue
        swapped = (old["master"] == "DFFHQNx1" + SUFFIX
                   and new["master"] == "SDFHx1" + SUFFIX)
        if old["master"] != new["master"] and not swapped:
            differences.append(f"{inst} master {old['master']} -> {new['master']}")
        if old["place"] != new["place"]:
            differences.append(f"{inst} place {' '.join(map(str, old['place']))} -> "
                               f"{' '.join(map(str, new['place']))}")
        for pin in sorted(set(old["drivers"]) | set(new["drivers"])):
            before, after = old["drivers"].get(pin, "unconnected"), new["drivers"].get(pin, "unconnected")
            if before != after:
                differences.append(f"{inst} {pin} driven by {before} -> {after}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--stages", nargs="+")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--groups", type=int, default=112)
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01,
                        help="value of the revision byte that the tie pairs give")
    parser.add_argument("--bound", type=float, help="largest distance from a strip site to a spare cell, um")
    args = parser.parse_args()

    failures = Failures()
    modes = [mode for mode in (args.netlist, args.def_file, args.stages) if mode]
    if len(modes) != 1:
        parser.error("give exactly one of --netlist, --def, --stages")
    if args.groups <= 0:
        failures.add("--groups must be positive")
        return 1
    try:
        lef = read_lef(args.lef) if args.lef else None
        if args.netlist:
            design = read_netlist(args.netlist)
            print(f"netlist {args.netlist}: {len(design.masters)} instances, {len(design.nets)} nets")
            found, pairs = find_cells(design, args.groups, failures)
            check_masters(design, found, pairs, args.groups, False, failures)
            check_ties(design, found, args.groups, failures)
            check_revision(design, pairs, args.revision, failures)
        elif args.def_file:
            if lef is None or args.bound is None:
                failures.add("--def needs --lef and --bound")
                return 1
            design = read_def(args.def_file, lef)
            unknown = sorted({master for master in design.masters.values() if master not in lef})
            if unknown:
                failures.add(f"no LEF for {', '.join(unknown[:5])}")
                return 1
            print(f"layout {args.def_file}: {len(design.masters)} instances, {len(design.nets)} nets")
            found, pairs = find_cells(design, args.groups, failures)
            check_masters(design, found, pairs, args.groups, True, failures)
            check_ties(design, found, args.groups, failures)
            check_revision(design, pairs, args.revision, failures)
            check_layout(design, found, pairs, args.groups, args.bound, failures)
        else:
            reference = None
            for index, path in enumerate(args.stages):
                design = read_def(path, lef)
                before = failures.count
                found, pairs = find_cells(design, args.groups, failures)
                record = snapshot(design, found, pairs, failures, path)
                if not record:
                    failures.add(f"{path}: no spare cells")
                    continue
                if reference is None:
                    reference = (path, record)
                    if failures.count == before:
                        print(f"PASS stage {path}: {len(record)} spare cells, the reference")
                    continue
                differences = compare(reference[1], record)
                if differences:
                    failures.some(f"stage {path} differs from {reference[0]}", differences, 5)
                elif failures.count == before:
                    print(f"PASS stage {path}: {len(record)} spare cells as in {reference[0]}")
    except (OSError, ValueError) as error:
        failures.add(str(error))

    if failures.count:
        print(f"FAIL spares: {failures.count} failures")
        return 1
    print("PASS spares: all checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
