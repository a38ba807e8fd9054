#!/usr/bin/env python3
"""Trace the scan chains of a stitched DEF and hold them to the scan targets.

    check_chains.py --def STITCHED.def --lef LEF... --sync-wrappers FILE [--write-chains FILE]

Each chain is followed back from scan_out_o[k] to scan_in_i[k]. Prints one PASS or FAIL line a
check and ends with the count; exits 1 on any failure.
"""
import argparse
import re
import sys

CHAINS = 12
BALANCE = 0.05
SCAN_MASTER = re.compile(r"^SDFH")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
LOCKUP_MASTER = re.compile(r"^DLLx")
ROOT_MUX = re.compile(r"^u_clk_mux_(\w+)\.")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_GATE = re.compile(r"^AND2x")

# cells that pass a scan bit on unchanged or inverted: input pin and whether the output inverts
TRANSPARENT = {"BUF": ("A", False), "HB": ("A", False), "INV": ("A", True), "CKINV": ("A", True)}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for record in section(text, "COMPONENTS").split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            masters[plain(words[1])] = words[2]
    inputs = set(plain(name) for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+INPUT",
                                                     section(text, "PINS"), re.M))
    nets = {}
    for record in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?:\s\+\s|$)", record, re.S)
        if not head:
            continue
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        nets[plain(head.group(1))] = pins
    return masters, inputs, nets


class Design:
    def __init__(self, masters, inputs, nets, outputs):
        self.masters = masters
        self.outputs = outputs
        self.net_of = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pin in inputs:
                        self.driver[net] = (inst, pin)
                elif pin in outputs.get(masters.get(inst, ""), ()):
                    self.driver[net] = (inst, pin)
        self.trees = {}

    def source(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            return None
        return self.driver.get(net)

    def clock_tree(self, inst):
        seen = set()
        point = self.source(inst, "CLK")
        while point and point not in seen:
            seen.add(point)
            name, _ = point
            match = ROOT_MUX.match(name)
            if match:
                return match.group(1)
            master = self.masters.get(name, "")
            if CLOCK_GATE.match(master):
                point = self.source(name, "CLK")
            elif transparent(master):
                point = self.source(name, transparent(master)[0])
            else:
                return None
        return None


def transparent(master):
    for prefix, entry in TRANSPARENT.items():
        if master.startswith(prefix):
            return entry
    return None


class SynchroniserError(ValueError):
    pass


def from_port(design, inst, pin, port):
    """Whether inst/pin takes an input port's value through buffers and an even number of inverters."""
    # Timing repair rebuilds large enable trees with inverter pairs, so inverters are followed and
    # only an odd count, which would hand the flops the complement, fails.
    point = design.source(inst, pin)
    seen = set()
    inversions = 0
    while point and point not in seen and point[0] != "PIN":
        seen.add(point)
        entry = transparent(design.masters.get(point[0], ""))
        if entry is None:
            return False
        inversions += entry[1]
        point = design.source(point[0], entry[0])
    return point == ("PIN", port) and inversions % 2 == 0


def trace(design, chain, wrappers):
    """Elements from scan_in to scan_out as (instance, master), the number of inversions and the output gate."""
    elements = []
    inversions = 0
    gate = None
    point = design.source("PIN", f"scan_out_o[{chain}]")
    seen = set()
    while point is not None:
        if point in seen:
            raise ValueError(f"chain {chain} loops at {point[0]}")
        seen.add(point)
        name, pin = point
        if name == "PIN":
            if pin != f"scan_in_i[{chain}]":
                raise ValueError(f"chain {chain} starts at port {pin}")
            elements.reverse()
            return elements, inversions, gate
        master = design.masters.get(name, "")
        if SCAN_MASTER.match(master):
            elements.append((name, master))
            inversions += 1
            point = design.source(name, "SI")
        elif LOCKUP_MASTER.match(master):
            elements.append((name, master))
            point = design.source(name, "D")
        elif transparent(master):
            input_pin, inverts = transparent(master)
            inversions += inverts
            point = design.source(name, input_pin)
        elif OUTPUT_GATE.match(master) and not elements and gate is None:
            gate = (name, from_port(design, name, "B", "scan_mode_i"))
            point = design.source(name, "A")
        elif FLOP_MASTER.match(master) and any(name.startswith(prefix) for prefix in wrappers):
            where = "passes" if elements else "ends on"
            raise SynchroniserError(f"chain {chain} {where} the synchroniser stage {name}")
        elif FLOP_MASTER.match(master):
            raise ValueError(f"chain {chain} passes {name} ({master}), which is not a scan flop")
        else:
            raise ValueError(f"chain {chain} passes {name} ({master or 'no cell'}) at pin {pin}")
    raise ValueError(f"chain {chain} is cut: a net on its way to scan_out_o[{chain}] has no driver")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sync-wrappers", required=True)
    parser.add_argument("--write-chains", help="chain, length and inversions, one line a chain")
    args = parser.parse_args()

    report = Report()
    try:
        outputs = read_lef_pins(args.lef)
        masters, inputs, nets = read_def(args.def_file)
        with open(args.sync_wrappers) as handle:
            wrappers = [line.split()[1] + "." for line in handle if line.strip()]
    except (OSError, ValueError, IndexError) as error:
        report.check("inputs", False, str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    missing = sorted({master for master in masters.values() if master not in outputs})
    if missing:
        report.check("inputs", False, f"no LEF for {missing[:3]}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    design = Design(masters, inputs, nets, outputs)

    # trace
    chains = {}
    synchronisers = []
    for chain in range(CHAINS):
        try:
            chains[chain] = trace(design, chain, wrappers)
        except SynchroniserError as error:
            synchronisers.append(str(error))
        except ValueError as error:
            report.check(f"chain.{chain}", False, str(error))
    report.check("chains.count", len(chains) == CHAINS, f"{len(chains)} of {CHAINS} chains traced from scan_in_i to scan_out_o")
    if not chains:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # balance
    lengths = {chain: sum(1 for _, master in elements if SCAN_MASTER.match(master))
               for chain, (elements, _, _) in chains.items()}
    shortest, longest = min(lengths.values()), max(lengths.values())
    spread = (longest - shortest) / shortest if shortest else float("inf")
    report.check("chains.balance", spread <= BALANCE and len(chains) == CHAINS,
                 f"lengths {shortest} to {longest}, {100 * spread:.2f} % apart (limit {100 * BALANCE:.0f} %)")

    # every scan flop once
    on_chains = [name for elements, _, _ in chains.values() for name, master in elements if SCAN_MASTER.match(master)]
    scan_flops = {name for name, master in masters.items() if SCAN_MASTER.match(master)}
    repeated = len(on_chains) - len(set(on_chains))
    left_out = sorted(scan_flops - set(on_chains))
    report.check("chains.coverage", not repeated and not left_out,
                 f"{len(set(on_chains))} of {len(scan_flops)} scan flops on chains, {repeated} repeated"
                 + (f", left out such as {left_out[:3]}" if left_out else ""))

    # scan enable
    not_enabled = [name for name in on_chains if not from_port(design, name, "SE", "scan_en_i")]
    report.check("chains.scan_enable", not not_enabled,
                 f"{len(on_chains) - len(not_enabled)} of {len(on_chains)} chain flops take SE from scan_en_i"
                 + (f", missing at {not_enabled[:3]}" if not_enabled else ""))

    # synchronisers
    synchronisers += [f"{name} is a scan flop on a chain" for name in on_chains
                      if any(name.startswith(prefix) for prefix in wrappers)]
    report.check("chains.synchronisers", not synchronisers,
                 "no chain passes or ends on a synchroniser" if not synchronisers else "; ".join(synchronisers[:3]))

    # output gates, held low outside scan mode
    ungated = [f"{chain}: {'no gate' if gate is None else gate[0] + ' not held by scan_mode_i'}"
               for chain, (_, _, gate) in sorted(chains.items()) if gate is None or not gate[1]]
    report.check("chains.outputs", not ungated,
                 "every scan_out_o passes a gate that scan_mode_i holds" if not ungated
                 else f"{len(ungated)} outputs not held low outside scan mode: {ungated[:3]}")

    # last flop of each chain
    bad_ends = []
    for chain, (elements, _, _) in sorted(chains.items()):
        last = elements[-1] if elements else ("none", "")
        if not SCAN_MASTER.match(last[1]) or "." not in last[0]:
            bad_ends.append(f"{chain}: {last[0]}")
    report.check("chains.ends", not bad_ends,
                 "every chain ends on a scan flop inside a module" if not bad_ends else f"chains end on {bad_ends[:3]}")

    # tree crossings
    unlocked = []
    lockups = 0
    unknown = []
    for chain, (elements, _, _) in sorted(chains.items()):
        previous = None
        latch = None
        for name, master in elements:
            if LOCKUP_MASTER.match(master):
                latch = name
                continue
            tree = design.clock_tree(name)
            if tree is None:
                unknown.append(name)
            if previous is not None and previous[1] != tree:
                if latch is None or "lockup" not in latch or design.clock_tree(latch) != previous[1]:
                    unlocked.append(f"{chain}: {previous[0]} ({previous[1]}) to {name} ({tree})")
                else:
                    lockups += 1
            previous = (name, tree)
            latch = None
    report.check("chains.trees", not unknown, f"{len(unknown)} flops with no root mux on their clock"
                 + (f", such as {unknown[:3]}" if unknown else ""))
    report.check("chains.lockups", not unlocked,
                 f"{lockups} tree crossings, each through a lockup latch on the launching tree" if not unlocked
                 else f"{len(unlocked)} crossings without a lockup latch on the launching tree: {unlocked[:3]}")

    if args.write_chains:
        with open(args.write_chains, "w") as handle:
            for chain, (elements, inversions, _) in sorted(chains.items()):
                handle.write(f"chain {chain} length {lengths[chain]} inversions {inversions}\n")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
