#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in the four-state simulator.

    scan_shift_sim.py --netlist N.v --chains REPORT --macros V... --build DIR [--case FILE]

The simulator command comes from SCAN_SIM_CMD, a template with {files} (an argument file) and
{top}. The chain lengths are read from the stitching report. A case file cuts hops in a copy of
the netlist and names the chains that must then fail.
"""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 12
TOP = "wsq_scan_tb"
BENCH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "wsq_scan_tb.sv")
RESULT = re.compile(r"SCAN chain (\d+) length (\d+): (PASS|FAIL)")

# With zero-delay models, a flop behind a clock gate or tree buffer samples its scan input in the
# same time step in which the flop ahead of it changes. Flop outputs in the copy get a 10 ps delay,
# so that the result does not depend on the order in which the simulator evaluates that step.
FLOP_DELAY = "#0.01"


def cell_models(flow_home, folder):
    """Copies of the kit's models under the LVT and SLVT names, with delayed flop outputs."""
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        raise FileNotFoundError(f"the kit's cell models are missing under {flow_home}")
    os.makedirs(folder, exist_ok=True)
    copies = []
    primitives_kept = False
    for flavour in ("L", "SL"):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            modules = re.split(r"(?=^module )", text, flags=re.M)
            for index, module in enumerate(modules):
                if "altos_dff" in module:
                    modules[index] = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf {FLOP_DELAY} (\2, ", module, flags=re.M)
            text = "".join(modules)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # every file of the kit defines the same primitives, which may be compiled only once
            if primitives_kept:
                text = re.sub(r"^primitive .*?^endprimitive\s*$", "", text, flags=re.S | re.M)
            primitives_kept = primitives_kept or "endprimitive" in text
            path = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(path, "w") as handle:
                handle.write(text)
            copies.append(path)
    return copies


def read_chains(path):
    lengths = {}
    flops = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == "chain" and words[2] == "length":
                lengths[int(words[1])] = int(words[3])
            elif len(words) >= 5 and words[0] == "chain" and words[2] == "flop":
                flops[(int(words[1]), int(words[3]))] = words[4]
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} gives lengths for chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, flops


def read_case(path):
    cuts = []
    expected = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "cut" and len(words) == 3:
                cuts.append((int(words[1]), int(words[2])))
            elif words[0] == "expect-fail":
                expected.update(int(word) for word in words[1:])
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if not cuts:
        raise ValueError(f"{path} cuts nothing")
    return cuts, expected


def cut_netlist(source, target, cuts, flops):
    """Ties the scan input of each named flop low."""
    with open(source) as handle:
        text = handle.read()
    for chain, position in cuts:
        name = flops.get((chain, position))
        if name is None:
            raise ValueError(f"the report has no flop {position} on chain {chain}")
        found = re.search(rf"\\{re.escape(name)}\s+\(", text)
        if not found:
            raise ValueError(f"the netlist has no instance {name}")
        start = found.start()
        end = text.index(");", start)
        statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
        if count != 1:
            raise ValueError(f"{name} has {count} SI connections")
        text = text[:start] + statement + text[end:]
        print(f"cut: chain {chain} flop {position} ({name}) takes SI low")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching report")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the SRAM macros")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="hops to cut and the chains that must fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    command = os.environ.get("SCAN_SIM_CMD")
    if not command or "{files}" not in command or "{top}" not in command:
        print("FAIL scan shift: SCAN_SIM_CMD is not set to a command with {files} and {top}")
        return 1

    try:
        lengths, flops = read_chains(args.chains)
        os.makedirs(args.build, exist_ok=True)
        netlist = args.netlist
        expected = set()
        if args.case:
            cuts, expected = read_case(args.case)
            netlist = os.path.join(args.build, "netlist_cut.v")
            cut_netlist(args.netlist, netlist, cuts, flops)
        models = cell_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.path.join(args.build, "cells"))
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    files = os.path.join(args.build, "files.f")
    with open(files, "w") as handle:
        for path in models + args.macros + [netlist, BENCH]:
            handle.write(os.path.abspath(path) + "\n")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    run = shlex.split(command.format(files=files, top=TOP)) + ["--seed", str(args.seed)] + plusargs
    log_path = os.path.join(args.build, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()

    # results
    results = {int(chain): (int(length), verdict) for chain, length, verdict in RESULT.findall(text)}
    for line in text.splitlines():
        if line.startswith("SCAN"):
            print(line)
    failing = {chain for chain, (_, verdict) in results.items() if verdict == "FAIL"}
    complete = sorted(results) == list(range(CHAINS))
    lengths_agree = all(results[chain][0] == lengths[chain] for chain in results)
    if not complete or not lengths_agree:
        print(f"FAIL scan shift: the simulation reported {len(results)} of {CHAINS} chains (exit {status}), see {log_path}")
        return 1
    if args.case:
        ok = failing == expected and status != 0
        print(f"{'PASS' if ok else 'FAIL'} scan shift case {os.path.basename(args.case)}: "
              f"chains {sorted(failing)} failed, {sorted(expected)} expected (exit {status})")
        return 0 if ok else 1
    ok = not failing and status == 0
    print(f"{'PASS' if ok else 'FAIL'} scan shift: {CHAINS - len(failing)} of {CHAINS} chains deliver the pattern "
          f"after their length (exit {status})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
