#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import random
import re

NUMBERED = re.compile(r"^_\d+_$")
PATTERNS = 16384
SEED = 20261224
MAX_ROUNDS = 40
COST_STEP = 4
TRUST = 16
EXACT_TRIES = 8


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {macro: {pin: direction}}."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_liberty_functions(paths):
    """Output functions of the combinational cells: {cell: {pin: python expression}}.
    A cell with an output that has no function, or whose function names internal state, is left
    out: it is an anchor."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    for cell in sequential:
        functions.pop(cell, None)
    for cell, pins in list(functions.items()):
        if not pins or any(re.search(r"\bIQ\w*", e) for e in pins.values()):
            functions.pop(cell)
    return functions


def bus_range(text):
    match = re.match(r"\[(\d+):(\d+)\]", text)
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


class Netlist:
    """A flat structural netlist: ports, instances and their pins."""

    def __init__(self, path, directions, cells=None, ports=None):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.header = ""
        self.cells = {}    # name -> [type, {pin: net}]
        self.order = []
        self.driver = {}   # net -> (cell, pin) or ("<port>", name)
        self.loads = collections.defaultdict(list)
        self.directions = directions
        if cells is None:
            self._read(path)
        else:
            self.inputs, self.outputs, self.header = ports
            self.cells = cells
            self.order = sorted(cells)
        self._connect()

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        in_module = False
        for statement in text.split(";"):
            words = statement.strip()
            if not words:
                continue
            if words.startswith("module"):
                in_module = True
                self.header = words
                continue
            if words.startswith("endmodule"):
                break
            if not in_module:
                continue
            head = words.split(None, 1)[0]
            if head in ("input", "output"):
                rest = words.split(None, 1)[1]
                indices = None
                if rest.startswith("["):
                    close = rest.index("]")
                    indices = bus_range(rest[:close + 1])
                    rest = rest[close + 1:]
                for name in rest.split(","):
                    name = clean(name)
                    bits = [f"{name}[{i}]" for i in indices] if indices is not None else [name]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head == "wire":
                continue
            if head == "assign":
                raise SystemExit(f"eco_diff: {path} has an assign statement, which this reader does not take")
            match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", words, re.S)
            if not match:
                raise SystemExit(f"eco_diff: unread statement in {path}: {words[:120]}")
            cell_type, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [clean(n) for n in value.strip("{} \n").split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                else:
                    pins[pin] = clean(value)
            self.cells[name] = [cell_type, pins]
            self.order.append(name)

    def direction(self, cell_type, pin):
        pins = self.directions.get(cell_type)
        if pins is None:
            raise SystemExit(f"eco_diff: no LEF view of {cell_type}")
        value = pins.get(pin, pins.get(pin.split("[")[0]))
        if value is None:
            raise SystemExit(f"eco_diff: {cell_type} has no pin {pin} in its LEF view")
        return value

    def is_output(self, cell_type, pin):
        return self.direction(cell_type, pin) == "OUTPUT"

    def _connect(self):
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell_type, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def bus_of(name):
    """The bus and bit of an anchor name: u_x.count_q[3]$_DFF_P_ -> (u_x.count_q, 3)."""
    base = name.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


def anchor_values(names, rng):
    """Random values of the anchors, bit-parallel over PATTERNS patterns. A quarter of the patterns
    are uniform; in half of them each bus takes a value below 64, in an eighth one below 512 and in
    an eighth one within 64 of full, so that decoders of one address or of a full count see their
    match."""
    buses = collections.defaultdict(dict)
    for name in names:
        bus, bit = bus_of(name)
        buses[bus][bit] = name
    values = {}
    for bus in sorted(buses):
        bits = buses[bus]
        width = max(bits) + 1
        full = (1 << width) - 1
        words = [rng.getrandbits(width) for _ in range(PATTERNS // 4)]
        words += [rng.randrange(64) for _ in range(PATTERNS // 2)]
        words += [rng.randrange(512) for _ in range(PATTERNS // 8)]
        words += [full - rng.randrange(64) for _ in range(PATTERNS - len(words))]
        words = [w & full for w in words]
        for bit, name in bits.items():
            value = 0
            for index, word in enumerate(words):
                if (word >> bit) & 1:
                    value |= 1 << index
            # the drawn word is the register's value; a QN output carries its complement
            values[name] = value ^ ((1 << PATTERNS) - 1) if name.endswith("/QN") else value
    return values


class Simulation:
    """Bit-parallel simulation of a netlist's combinational cells from anchor values."""

    def __init__(self, netlist, functions, values):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << PATTERNS) - 1
        self.value = {}
        self.anchors = set()
        for net, (cell, pin) in netlist.driver.items():
            if cell == "<port>":
                self.value[net] = values[pin]
                continue
            cell_type = netlist.cells[cell][0]
            if cell_type.startswith("TIEHI"):
                self.value[net] = self.mask
            elif cell_type.startswith("TIELO"):
                self.value[net] = 0
            elif cell_type not in functions:
                self.anchors.add(cell)
                self.value[net] = values[f"{cell}/{pin}"]
        self._run()

    def _run(self):
        netlist = self.netlist
        compiled = {}
        pending = [n for n in netlist.order
                   if netlist.cells[n][0] in self.functions and not is_tie(netlist.cells[n][0])]
        # topological order: repeat over what is not yet evaluated
        while pending:
            left = []
            for name in pending:
                cell_type, pins = netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if not netlist.is_output(cell_type, p)}
                if any(n not in self.value for n in inputs.values()):
                    left.append(name)
                    continue
                env = {p: self.value[n] for p, n in inputs.items()}
                for pin, net in pins.items():
                    if not netlist.is_output(cell_type, pin):
                        continue
                    key = (cell_type, pin)
                    if key not in compiled:
                        compiled[key] = compile(self.functions[cell_type][pin], key[0], "eval")
                    self.value[net] = eval(compiled[key], {}, env) & self.mask
            if len(left) == len(pending):
                raise SystemExit(f"eco_diff: {netlist.path} has a combinational loop or an undriven net "
                                 f"at {left[0]}")
            pending = left



class Exact:
    """Exact comparison of nets of two netlists by SAT. Anchors (ports, register, clock gate and
    macro outputs) are shared by name; every gate is encoded from its Liberty function on first
    use. A comparison that the solver does not settle within its budget counts as unequal."""

    BUDGET = 200000

    def __init__(self, functions):
        from pysat.solvers import Solver
        self.solver = Solver(name="cadical153")
        self.functions = functions
        self.count = 0
        self.anchor = {}
        self.nets = {}
        self.true = self._new()
        self.solver.add_clause([self.true])
        self.terms = {}

    def _new(self):
        self.count += 1
        return self.count

    def _terms(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.terms:
            expression = self.functions[cell_type][pin]
            terms = []
            for term in expression.split("|"):
                literals = []
                for literal in term.replace("(", "").replace(")", "").split("&"):
                    literal = literal.strip()
                    if literal in ("1", "0"):
                        literals.append(literal)
                    elif literal.startswith("~"):
                        literals.append(("-", literal[1:].strip()))
                    else:
                        literals.append(("+", literal))
                terms.append(literals)
            self.terms[key] = terms
        return self.terms[key]

    def var(self, netlist, net):
        """The variable of a net, encoding its cone where not yet done."""
        tag = id(netlist)
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.nets:
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            if cell == "<port>":
                key = f"port:{pin}"
            else:
                cell_type = netlist.cells[cell][0]
                key = None
                if cell_type.startswith("TIEHI"):
                    self.nets[(tag, current)] = self.true
                    stack.pop()
                    continue
                if cell_type.startswith("TIELO"):
                    self.nets[(tag, current)] = -self.true
                    stack.pop()
                    continue
                if cell_type not in self.functions:
                    key = f"{cell}/{pin}"
            if key is not None:
                if key not in self.anchor:
                    self.anchor[key] = self._new()
                self.nets[(tag, current)] = self.anchor[key]
                stack.pop()
                continue
            cell_type, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(cell_type, p)}
            missing = [n for n in inputs.values() if (tag, n) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            output = self._new()
            term_vars = []
            for literals in self._terms(cell_type, pin):
                lits = []
                constant_false = False
                for literal in literals:
                    if literal == "1":
                        continue
                    if literal == "0":
                        constant_false = True
                        break
                    sign, name = literal
                    v = self.nets[(tag, inputs[name])]
                    lits.append(v if sign == "+" else -v)
                if constant_false:
                    continue
                if not lits:
                    term_vars.append(self.true)
                    continue
                if len(lits) == 1:
                    term_vars.append(lits[0])
                    continue
                t = self._new()
                for lit in lits:
                    self.solver.add_clause([-t, lit])
                self.solver.add_clause([t] + [-lit for lit in lits])
                term_vars.append(t)
            if not term_vars:
                self.solver.add_clause([-output])
            else:
                self.solver.add_clause([-output] + term_vars)
                for t in term_vars:
                    self.solver.add_clause([output, -t])
            self.nets[(tag, current)] = output
            stack.pop()
        return self.nets[(tag, net)]

    def equal(self, first, net_a, second, net_b, assumptions=()):
        a = self.var(first, net_a)
        b = self.var(second, net_b)
        if a == b:
            return True
        d = self._new()
        self.solver.add_clause([-d, a, b])
        self.solver.add_clause([-d, -a, -b])
        self.solver.conf_budget(self.BUDGET)
        result = self.solver.solve_limited(assumptions=[d] + list(assumptions))
        self.solver.add_clause([-d])
        return result is False

    def fixed(self, key, value):
        """The literal that sets an anchor to a value, for the assumptions of a comparison."""
        if key not in self.anchor:
            self.anchor[key] = self._new()
        return self.anchor[key] if value else -self.anchor[key]



def trusted(value):
    """A simulated value is trusted to identify a function when it holds at least TRUST ones and
    TRUST zeros over the patterns."""
    ones = bin(value).count("1")
    return TRUST <= ones <= PATTERNS - TRUST


def is_tie(cell_type):
    return cell_type.startswith(("TIEHI", "TIELO"))


def main():
    parser = argparse.ArgumentParser(
        description="Gate-level difference between two synthesized netlists of the same block, for a functional ECO.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--final", required=True, help="the routed netlist of the start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=["scan_out_o"],
                        help="output ports that layout drives otherwise (scan), left out of the comparison")
    parser.add_argument("--rebuild", default=None,
                        help="a file of registers and clock gates whose inputs are rebuilt from the revised netlist")
    args = parser.parse_args()
    rebuild_names = []
    if args.rebuild:
        for line in open(args.rebuild):
            line = line.split("#")[0].strip()
            if line:
                rebuild_names.append(line)
    args.rebuild = rebuild_names

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    start = Netlist(args.start, directions)
    revised = Netlist(args.revised, directions)
    final_cells = set()
    with open(args.final) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                final_cells.add(clean(match.group(2)))
    if sorted(start.inputs) != sorted(revised.inputs) or sorted(start.outputs) != sorted(revised.outputs):
        raise SystemExit("eco_diff: the ports differ; a change of ports is not an ECO of this block")

    def sequential(cell_type):
        return cell_type not in functions and not is_tie(cell_type)

    # anchor values: ports and the outputs of sequential cells and macros, by name
    anchor_names = set(revised.inputs) | set(start.inputs)
    new_anchor_outputs = set()
    start_anchor_cells = {n for n, (t, _) in start.cells.items() if sequential(t)}
    for netlist in (start, revised):
        for name, (cell_type, pins) in netlist.cells.items():
            if not sequential(cell_type):
                continue
            for pin in pins:
                if netlist.is_output(cell_type, pin):
                    anchor_names.add(f"{name}/{pin}")
                    if name not in start_anchor_cells:
                        new_anchor_outputs.add(f"{name}/{pin}")
    values = anchor_values(sorted(anchor_names), random.Random(SEED))
    zeroed = dict(values)
    # new registers at 0: a QN output at 1
    for name in new_anchor_outputs:
        zeroed[name] = (1 << PATTERNS) - 1 if name.endswith("/QN") else 0
    start_sim = Simulation(start, functions, values)
    revised_sim = Simulation(revised, functions, values)
    revised_zero = Simulation(revised, functions, zeroed)
    mask = start_sim.mask
    new_registers = sorted({n.rsplit("/", 1)[0] for n in new_anchor_outputs})

    def new_cell_name(name):
        return name if not NUMBERED.match(name) else args.prefix + name.strip("_")

    def new_net_name(net):
        return args.prefix + "n" + re.sub(r"[^\w]", "_", net.strip("_"))

    def index_by_value(netlist, sim, kept):
        """Nets of a netlist by simulated value: ports first, then register outputs, then gates."""
        table = collections.defaultdict(list)
        for net, value in sim.value.items():
            cell, _ = netlist.driver[net]
            if cell != "<port>" and not kept(cell):
                continue
            kind = 0 if cell == "<port>" else (1 if cell in sim.anchors else 2)
            table[value].append((kind, net))
        for value in table:
            table[value].sort()
        return table

    # structural support: the anchors (ports, register and macro outputs) in a net's fan-in, as a
    # bit set. A net of the start may stand for a revised net only if its support lies within the
    # revised net's, so that a match by value can't bring in logic of another part of the block that
    # the patterns happened not to tell apart.
    anchor_bits = {}

    def support_of(netlist):
        memo = {}

        def key(net):
            """The anchor that drives a net, "" for a tie cell, None for a gate."""
            cell, pin = netlist.driver[net]
            if cell == "<port>":
                return f"port:{pin}"
            if is_tie(netlist.cells[cell][0]):
                return ""
            if netlist.cells[cell][0] not in functions:
                return f"{cell}/{pin}"
            return None

        def support(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                anchor = key(current)
                if anchor is not None:
                    memo[current] = 1 << anchor_bits.setdefault(anchor, len(anchor_bits)) if anchor else 0
                    stack.pop()
                    continue
                cell, _ = netlist.driver[current]
                cell_type, pins = netlist.cells[cell]
                inputs = [n for p, n in pins.items() if not netlist.is_output(cell_type, p)]
                missing = [n for n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                bits = 0
                for n in inputs:
                    bits |= memo[n]
                memo[current] = bits
                stack.pop()
            return memo[net]
        return support

    revised_support = support_of(revised)

    def within(patched_support, candidate, net):
        return patched_support(candidate) & ~revised_support(net) == 0

    # patched copy of the start: cells by name, changed in place
    cells = {n: [t, dict(p)] for n, (t, p) in start.cells.items()}
    cells["eco_tie0"] = ["TIELOx1_ASAP7_75t_L", {"L": "tie0"}]
    cells["eco_tie1"] = ["TIEHIx1_ASAP7_75t_L", {"H": "tie1"}]

    def builder(table, support, exact, netlist, whole=False):
        """Brings revised nets into the patched start: a start net of the same value where there
        is one, else the revised driver as a new cell, whose inputs are found the same way."""
        made = {}

        def find(net):
            """A net of the patched start that carries the revised net's value. A constant comes
            only from a tie cell of the revised netlist, and a value that is rare either way in the
            patterns is not trusted to name a net: such a net is built from its driver."""
            cell, _ = revised.driver[net]
            if cell != "<port>" and is_tie(revised.cells[cell][0]):
                return "tie1" if revised.cells[cell][0].startswith("TIEHI") else "tie0"
            value = revised_sim.value[net]
            if whole or not trusted(value):
                return None
            for _, candidate in table.get(value, [])[:EXACT_TRIES]:
                if within(support, candidate, net) and exact.equal(netlist, candidate, revised, net):
                    return candidate
            return None

        def build(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in made:
                    stack.pop()
                    continue
                cell, pin = revised.driver[current]
                if cell == "<port>":
                    made[current] = pin
                    stack.pop()
                    continue
                if cell in revised_sim.anchors and cell in start.cells and cell in cells:
                    made[current] = cells[cell][1][pin]
                    stack.pop()
                    continue
                found = find(current)
                if found is not None:
                    made[current] = found
                    stack.pop()
                    continue
                cell, pin = revised.driver[current]
                if cell == "<port>":
                    raise SystemExit(f"eco_diff: port {pin} has no start net of its value")
                cell_type, pins = revised.cells[cell]
                if cell in revised_sim.anchors:
                    if cell not in new_registers:
                        raise SystemExit(f"eco_diff: register {cell} output {pin} has no start net")
                    made[current] = new_net_name(current)
                    stack.pop()
                    continue
                missing = [n for p, n in pins.items() if not revised.is_output(cell_type, p) and n not in made]
                if missing:
                    stack.extend(missing)
                    continue
                # a cell made in an earlier round whose inputs have since changed value is made
                # again under a name of its own
                name, suffix = new_cell_name(cell), ""
                copy = 0
                while name + suffix in cells:
                    copy += 1
                    suffix = f"_{copy}"
                name += suffix
                new_pins = {}
                for p, n in pins.items():
                    new_pins[p] = new_net_name(n) + suffix if revised.is_output(cell_type, p) else made[n]
                cells[name] = [cell_type, new_pins]
                for p, n in pins.items():
                    if revised.is_output(cell_type, p):
                        made[n] = new_net_name(n) + suffix
                stack.pop()
            return made[net]
        return build

    # new registers, with their outputs as new nets
    for name in new_registers:
        cell_type, pins = revised.cells[name]
        cells[name] = [cell_type, {p: (new_net_name(n) if revised.is_output(cell_type, p) else None)
                                   for p, n in pins.items()}]

    def patched_netlist():
        live = {n: [t, dict(p)] for n, (t, p) in cells.items()}
        return Netlist(args.patched, directions, cells=live,
                       ports=(list(start.inputs), list(start.outputs), start.header))

    def differing_sinks(netlist, sim):
        found = []
        for name, (cell_type, pins) in revised.cells.items():
            if not sequential(cell_type):
                continue
            mine = netlist.cells[name][1]
            for pin, net in sorted(pins.items()):
                if revised.is_output(cell_type, pin):
                    continue
                if sim.value.get(mine[pin]) != revised_sim.value[net]:
                    found.append((name, pin, net))
        for port in revised.outputs:
            if port.split("[")[0] in args.inserted:
                continue
            if sim.value.get(port) != revised_sim.value[port]:
                found.append(("<port>", port, port))
        return found

    def kept(cell):
        return cell in final_cells or cell not in start.cells

    # 1. substitutions, in rounds: a revised net that no net of the patched start carries, but
    #    that equals a patched start gate's net while the new registers hold 0, takes that net's
    #    place at all of that net's loads. Only nets whose inputs the patched start already carries
    #    are taken in a round; the next round sees the nets that they changed.
    substituted = {}
    cone_sizes = {}
    new_register_inputs_done = False
    rounds = 0
    while True:
        patched = patched_netlist()
        patched_sim = Simulation(patched, functions, values)
        table = index_by_value(patched, patched_sim, kept)
        patched_support = support_of(patched)
        exact = Exact(functions)
        build = builder(table, patched_support, exact, patched)
        # the new registers at 0: a QN output at 1, a Q output at 0
        zero_lits = [exact.fixed(name, name.endswith("/QN")) for name in sorted(new_anchor_outputs)]
        if not new_register_inputs_done:
            for name in new_registers:
                cell_type, pins = revised.cells[name]
                for p, n in pins.items():
                    if not revised.is_output(cell_type, p):
                        cells[name][1][p] = build(n)
            new_register_inputs_done = True
            continue
        if not differing_sinks(patched, patched_sim) or rounds >= MAX_ROUNDS:
            break
        rounds += 1
        exact_values = set(table) | {0, mask}

        def is_exact(net):
            cell, _ = revised.driver[net]
            if cell != "<port>" and is_tie(revised.cells[cell][0]):
                return True
            value = revised_sim.value[net]
            return trusted(value) and any(within(patched_support, c, net) for _, c in table.get(value, []))

        candidates = {}
        for net, value in revised_sim.value.items():
            if is_exact(net):
                continue
            cell, _ = revised.driver[net]
            if cell == "<port>" or cell in revised_sim.anchors:
                continue
            zero = revised_zero.value[net]
            twin = table.get(zero)
            if not twin or not trusted(zero):
                continue
            gates = [n for kind, n in twin if kind == 2 and n not in substituted.values()
                     and within(patched_support, n, net)]
            if gates:
                candidates[net] = gates
        # the cells that a substitution brings in: its revised cone down to nets that the
        # patched start carries
        def cost(net):
            seen, stack = set(), [net]
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                if current != net and is_exact(current):
                    continue
                cell, _ = revised.driver[current]
                if cell == "<port>" or cell in revised_sim.anchors:
                    continue
                seen.add(current)
                cell_type, pins = revised.cells[cell]
                stack.extend(n for p, n in pins.items() if not revised.is_output(cell_type, p))
            return len(seen)

        frontier = {}
        for net in sorted(candidates):
            cell, _ = revised.driver[net]
            cell_type, pins = revised.cells[cell]
            if any(n in candidates for p, n in pins.items() if not revised.is_output(cell_type, p)):
                continue
            frontier[net] = cost(net)
        # the cheapest first: a round takes the substitutions of the least cost present, so that
        # the nets that they change are seen before a dearer one is taken
        chosen = {}
        if frontier:
            least = min(frontier.values())
            limit = max(COST_STEP, least)
            for net in sorted(frontier, key=lambda n: (frontier[n], n)):
                if frontier[net] > limit:
                    continue
                for twin in candidates[net][:EXACT_TRIES]:
                    if twin in chosen.values():
                        continue
                    if exact.equal(patched, twin, revised, net, assumptions=zero_lits):
                        chosen[net] = twin
                        break
        if not chosen:
            if os.environ.get("ECO_DIFF_DEBUG"):
                for name, pin, net in [x for x in differing_sinks(patched, patched_sim) if os.environ["ECO_DIFF_DEBUG"] in x[0]][:2]:
                    print("sink", name, pin)
                    seen, stack = set(), [(net, 0)]
                    while stack:
                        n, depth = stack.pop()
                        if n in seen or depth > 6:
                            continue
                        seen.add(n)
                        cell, _ = revised.driver[n]
                        ex = revised_sim.value[n] in exact_values
                        tw = table.get(revised_zero.value[n])
                        print("  " * depth, n, cell, revised.cells.get(cell, ["port"])[0], "exact" if ex else "",
                              "twin:" + ",".join(f"{k}{x}" for k, x in tw[:3]) if tw else "")
                        if ex or cell == "<port>" or cell in revised_sim.anchors:
                            continue
                        cell_type, pins = revised.cells[cell]
                        for p, m in pins.items():
                            if not revised.is_output(cell_type, p):
                                stack.append((m, depth + 1))
            break
        for net, twin in sorted(chosen.items()):
            before = len(cells)
            made = build(net)
            cone_sizes[net] = len(cells) - before
            for cell, pin in patched.loads[twin]:
                if cell in cells:
                    cells[cell][1][pin] = made
            substituted[net] = twin

    # 2. sinks that still differ: rebuild their cones from the patched start
    def exact_differing(netlist, sim):
        """Sinks that the patterns can't tell apart but the solver finds unequal."""
        exact = Exact(functions)
        found = []
        for name, (cell_type, pins) in revised.cells.items():
            if not sequential(cell_type):
                continue
            mine = netlist.cells[name][1]
            for pin, net in sorted(pins.items()):
                if revised.is_output(cell_type, pin) or sim.value.get(mine[pin]) != revised_sim.value[net]:
                    continue
                if not exact.equal(netlist, mine[pin], revised, net):
                    found.append((name, pin, net))
        for port in revised.outputs:
            if port.split("[")[0] in args.inserted:
                continue
            if sim.value.get(port) == revised_sim.value[port] and not exact.equal(netlist, port, revised, port):
                found.append(("<port>", port, port))
        return found

    patched = patched_netlist()
    patched_sim = Simulation(patched, functions, values)
    sinks = differing_sinks(patched, patched_sim)
    hidden = exact_differing(patched, patched_sim)
    sinks += hidden
    # sinks that a proof found to differ where the patterns did not: every data input of the
    # named register or clock gate, and the enable of the clock gate that clocks a named register
    forced = []
    for name in args.rebuild:
        if name not in revised.cells:
            raise SystemExit(f"eco_diff: {name}, given to rebuild, is not a cell of the revised netlist")
        cell_type, pins = revised.cells[name]
        for pin, net in sorted(pins.items()):
            if revised.is_output(cell_type, pin) or pin in ("CLK", "SE", "SI"):
                continue
            forced.append((name, pin, net))
        clock = pins.get("CLK")
        gate = revised.driver.get(clock, ("<port>", ""))[0]
        if gate != "<port>" and revised.cells[gate][0].startswith("ICG"):
            forced.append((gate, "ENA", revised.cells[gate][1]["ENA"]))
    sinks += [sink for sink in forced if sink[:2] not in {s_[:2] for s_ in sinks}]
    substitution_misses = len(sinks)
    if sinks:
        table = index_by_value(patched, patched_sim, kept)
        patched_support = support_of(patched)
        exact = Exact(functions)
        rebuild = builder(table, patched_support, exact, patched)
        # the inputs of forced sinks are copied whole from the revised netlist, down to registers
        # and ports
        rebuild_whole = builder(table, patched_support, exact, patched, whole=True)
        forced_keys = {sink[:2] for sink in forced}
        for name, pin, net in sinks:
            if name == "<port>":
                raise SystemExit(f"eco_diff: output port {pin} changes; this script does not rewire ports")
            make = rebuild_whole if (name, pin) in forced_keys else rebuild
            cells[name][1][pin] = make(net)

    if os.environ.get("ECO_DIFF_DEBUG"):
        check = patched_netlist()
        check_sim = Simulation(check, functions, values)
        print("before removal:", [x[:2] for x in differing_sinks(check, check_sim)])
        for name, pin, net in differing_sinks(check, check_sim)[:1]:
            seen, stack = set(), [(net, check.cells[name][1][pin])]
            while stack:
                rnet, pnet = stack.pop()
                if rnet in seen:
                    continue
                seen.add(rnet)
                same = revised_sim.value[rnet] == check_sim.value.get(pnet)
                rc, _ = revised.driver[rnet]
                pc, _ = check.driver.get(pnet, ("?", "?"))
                print("  ", rnet, pnet, rc, pc, check.cells.get(pc, ["?"])[0], "same" if same else "DIFF")
                if same or rc == "<port>" or rc in revised_sim.anchors or pc not in check.cells:
                    continue
                rt, rp = revised.cells[rc]
                pt, pp = check.cells[pc]
                if rt != pt:
                    print("   type differs")
                    continue
                for p_, n_ in rp.items():
                    if not revised.is_output(rt, p_):
                        stack.append((n_, pp[p_]))

    # 3. start gates whose outputs drive nothing any more
    loads = collections.Counter()
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if not patched.is_output(cell_type, pin):
                loads[net] += 1
    outputs = set(start.outputs)
    changed = True
    while changed:
        changed = False
        for name in sorted(cells):
            cell_type, pins = cells[name]
            if sequential(cell_type):
                continue
            if any(loads[n] or n in outputs for p, n in pins.items() if patched.is_output(cell_type, p)):
                continue
            for pin, net in pins.items():
                if not patched.is_output(cell_type, pin):
                    loads[net] -= 1
            del cells[name]
            changed = True

    patched = patched_netlist()
    patched_sim = Simulation(patched, functions, values)
    left = differing_sinks(patched, patched_sim) + exact_differing(patched, patched_sim)
    if left:
        raise SystemExit(f"eco_diff: {len(left)} sinks still differ after the change, such as {left[0][:2]}")

    # change list: the difference between the start and the patched start
    def reference(net):
        if net in ("tie0", "tie1"):
            return net
        if net in start.driver and net in patched.driver and start.driver[net] == patched.driver[net]:
            cell, pin = start.driver[net]
            return f"port:{pin}" if cell == "<port>" else f"pin:{cell}/{pin}"
        return f"new:{net}"

    def old_reference(net):
        cell, pin = start.driver[net]
        if cell == "<port>":
            return f"port:{pin}"
        if is_tie(start.cells[cell][0]):
            return "tie1" if start.cells[cell][0].startswith("TIEHI") else "tie0"
        return f"pin:{cell}/{pin}"

    added = sorted(n for n in cells if n not in start.cells and not n.startswith("eco_tie"))
    removed = sorted(n for n in start.cells if n not in cells)
    lines = ["# netlist difference, written by scripts/eco_diff.py",
             f"# start {args.start}", f"# revised {args.revised}"]
    added_types = collections.Counter()
    new_nets = set()
    touched = set()
    for name in added:
        cell_type, pins = cells[name]
        added_types[cell_type] += 1
        lines.append(f"add {name} {cell_type}")
        for pin, net in sorted(pins.items()):
            ref = reference(net)
            if patched.is_output(cell_type, pin):
                new_nets.add(ref)
                lines.append(f"drive {name} {pin} {ref}")
            else:
                lines.append(f"connect {name} {pin} {ref}")
                if not ref.startswith("new:"):
                    touched.add(ref)
    rewired = []
    for name in sorted(cells):
        if name not in start.cells:
            continue
        cell_type, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if start.cells[name][1].get(pin) != net:
                ref = reference(net)
                rewired.append(f"{name}/{pin}")
                # the net that the pin leaves, by its start driver: layout may have swapped the pins
                # of a gate, and the stage finds the pin by this net
                lines.append(f"rewire {name} {pin} {ref} {old_reference(start.cells[name][1][pin])}")
                if not ref.startswith("new:"):
                    touched.add(ref)
                before = reference(start.cells[name][1][pin])
                touched.add(before)
    for name in removed:
        lines.append(f"remove {name} {start.cells[name][0]}")
        cell_type, pins = start.cells[name]
        for pin, net in pins.items():
            if not start.is_output(cell_type, pin):
                touched.add(reference(net) if net in patched.driver else f"old:{net}")
    touched.discard("tie0")
    touched.discard("tie1")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the patched start netlist, for the proof
    with open(args.patched, "w") as handle:
        handle.write("// start netlist with the difference applied, written by scripts/eco_diff.py\n")
        handle.write(start.header + ";\n")
        original = open(args.start).read()
        for match in re.finditer(r"^\s*(input|output)\b[^;]*;", original, re.M):
            handle.write("  " + match.group(0).strip() + "\n")
        ports = set(start.inputs) | set(start.outputs)

        def ident(net):
            if net in ports or re.fullmatch(r"[A-Za-z_]\w*", net):
                return net
            return f"\\{net} "

        wires = set()
        for cell_type, pins in cells.values():
            wires.update(pins.values())
        wires -= ports
        for wire in sorted(wires):
            handle.write(f"  wire {ident(wire)};\n")
        for name in sorted(cells):
            cell_type, pins = cells[name]
            parts = [f".{p}({ident(n)})" for p, n in sorted(pins.items()) if "[" not in p]
            buses = collections.defaultdict(dict)
            for p, n in pins.items():
                if "[" in p:
                    base, index = p[:-1].split("[")
                    buses[base][int(index)] = n
            for base, bits in sorted(buses.items()):
                nets = ", ".join(ident(bits[i]) for i in sorted(bits, reverse=True))
                parts.append(f".{base}({{ {nets} }})")
            handle.write(f"  {cell_type} {ident(name)} ( {', '.join(parts)} );\n")
        handle.write("endmodule\n")

    with open(args.summary, "w") as handle:
        handle.write(f"cells_added {len(added)}\n")
        handle.write(f"cells_removed {len(removed)}\n")
        handle.write(f"pins_rewired {len(rewired)}\n")
        handle.write(f"nets_new {len(new_nets)}\n")
        handle.write(f"nets_changed {len(touched)}\n")
        handle.write(f"substitutions {len(substituted)}\n")
        handle.write(f"sinks_rebuilt {substitution_misses}\n")
        handle.write(f"sinks_found_by_solver {len(hidden)}\n")
        handle.write(f"substitution_rounds {rounds}\n")
        handle.write("registers_added " + " ".join(new_registers) + "\n")
        for cell_type, count in sorted(added_types.items()):
            handle.write(f"added_type {cell_type} {count}\n")
        for cell_type, count in sorted(collections.Counter(start.cells[n][0] for n in removed).items()):
            handle.write(f"removed_type {cell_type} {count}\n")
        for pin in rewired:
            handle.write(f"rewired {pin}\n")
        for net, twin in sorted(substituted.items()):
            handle.write(f"substituted {twin} {net} {cone_sizes[net]}\n")
    print(f"eco_diff: {len(added)} cells added, {len(removed)} removed, {len(rewired)} pins rewired, "
          f"{len(new_nets)} new nets, {len(touched)} start nets changed; {len(substituted)} substitutions, "
          f"{substitution_misses} sinks rebuilt")


if __name__ == "__main__":
    main()
