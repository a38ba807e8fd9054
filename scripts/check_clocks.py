#!/usr/bin/env python3
"""Clock skew, insertion delay and clock-path slew of every functional tree, by mode and corner.

Skew and insertion bind the functional trees in the functional mode. In shift mode scan_clk is the
only clock, and its figures are reported without a verdict. Exits 1 on a miss and on anything that
could not be measured.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 380.0
SRAM_EARLY_PS = (20.0, 40.0)
FILL_MATCH_PS = 20.0
CORNERS = ("SS", "TT", "FF")
BOUND_MODE = "func"
TREES = ("core_clk u_clk_mux_core.u_mux fab_clk u_clk_mux_fab.u_mux "
         "chan_clk u_clk_mux_chan.u_mux reg_clk u_clk_mux_reg.u_mux")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")


class Result:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


def corner_libs(libs, corner):
    # the SRAM views are typical-only and serve every corner
    return [re.sub(r"_SS_", f"_{corner}_", lib) for lib in libs]


def clock_path_limits(sdc_file):
    """Limits of set_max_transition -clock_path, as (value, clock names or None for all)."""
    limits = []
    with open(sdc_file) as handle:
        for line in handle:
            line = line.split("#")[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
            if not value:
                raise ValueError(f"{sdc_file}: limit not read from '{line.strip()}'")
            clocks = re.search(r"get_clocks\s+\{?([^\]}]+)", line)
            names = clocks.group(1).split() if clocks else None
            limits.append((float(value.group(1)), names))
    return limits


def run_session(args, mode, sdc_file, corner):
    out_file = os.path.join(args.out, f"{mode}_{corner}.tsv")
    log_file = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(out_file):
        os.remove(out_file)
    environment = dict(os.environ, CHECK_DB=args.db, CHECK_SDC=sdc_file, CHECK_MODE=mode,
                       CHECK_CORNER=corner, CHECK_OUT=out_file, CHECK_TREES=args.trees,
                       CHECK_LIBS=" ".join(corner_libs(args.libs, corner)))
    with open(log_file, "w") as log:
        status = subprocess.run(shlex.split(args.tool) + [SCRIPT], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    return mode, corner, status, out_file, log_file


def read_session(path):
    session = {"sinks": {}, "tree_pins": {}, "launch": {}, "missing": [], "bad": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("session\t") or lines[-1] != "end":
        session["bad"].append("report is cut short")
        return session
    session["parasitics"] = lines[0].split("\t")[3]
    for line in lines[1:-1]:
        fields = line.split("\t")
        try:
            if fields[0] == "sink":
                domain, kind, name, arrival, slew = fields[1:]
                session["sinks"].setdefault(domain, []).append((kind, name, float(arrival), float(slew)))
            elif fields[0] == "tree_pin":
                domain, name, slew = fields[1:]
                session["tree_pins"].setdefault(domain, []).append((name, float(slew)))
            elif fields[0] == "launch":
                session["launch"][fields[1]] = [float(value) for value in fields[2].split(",") if value]
            elif fields[0] == "missing_root":
                session["missing"].append(f"{fields[1]} root {fields[2]} not found")
            else:
                session["bad"].append(f"unknown line '{line}'")
        except ValueError:
            session["bad"].append(f"unparsed line '{line}'")
    return session


def check_session(result, mode, corner, session, domains, limits, rows):
    label = f"{mode} {corner}"
    for text in session["missing"] + session["bad"]:
        result.fail(f"{label}: {text}")

    # skew and insertion per tree, and of scan_clk over all trees in shift mode
    groups = [(domain, session["sinks"].get(domain, [])) for domain in domains]
    if mode != BOUND_MODE:
        groups.append(("scan_clk", [sink for _, sinks in groups for sink in sinks]))
    for domain, sinks in groups:
        if not sinks:
            result.fail(f"{label} {domain}: no clock sinks reached")
            continue
        arrivals = [sink[2] for sink in sinks]
        skew = max(arrivals) - min(arrivals)
        insertion = max(arrivals)
        macros = sum(1 for sink in sinks if sink[0] == "macro")
        ok = skew <= SKEW_LIMIT_PS and insertion <= INSERTION_LIMIT_PS
        if mode != BOUND_MODE:
            verdict = "reported"
        else:
            verdict = "pass" if ok else "FAIL"
        rows.append((mode, corner, domain, len(sinks), macros, min(arrivals), insertion, skew, verdict))
        if verdict == "FAIL":
            result.fail(f"{label} {domain}: skew {skew:.1f} ps, insertion {insertion:.1f} ps "
                        f"(limits {SKEW_LIMIT_PS:.0f} and {INSERTION_LIMIT_PS:.0f})")

    # clock-path slew, where the SDC limits it
    for value, clocks in limits:
        for domain in domains:
            if clocks is not None and domain not in clocks and mode != "shift":
                continue
            pins = session["tree_pins"].get(domain, []) + [(sink[1], sink[3]) for sink in session["sinks"].get(domain, [])]
            if not pins:
                result.fail(f"{label} {domain}: no clock-tree pin to read slew at")
                continue
            over = [(name, slew) for name, slew in pins if slew > value]
            worst = max(slew for _, slew in pins)
            print(f"slew {label} {domain}: {len(pins)} pins, worst {worst:.1f} ps, limit {value:.1f} ps, {len(over)} over")
            for name, slew in over[:20]:
                result.fail(f"{label} {domain}: slew {slew:.1f} ps at {name}")


def sram_leads(session):
    """Lead of each SRAM clock pin over the mean arrival at its launching registers, with the spread."""
    arrival = {}
    for sinks in session["sinks"].values():
        for kind, name, value, _ in sinks:
            if kind == "macro":
                arrival[name.rsplit("/", 1)[0]] = value
    leads = {}
    for macro, launches in session["launch"].items():
        if macro in arrival and launches:
            mean = sum(launches) / len(launches)
            leads[macro] = (mean - arrival[macro], min(launches) - arrival[macro], max(launches) - arrival[macro])
    return arrival, leads


def fill_match(session, prefix):
    def arrivals(domain):
        return [sink[2] for sink in session["sinks"].get(domain, []) if sink[1].startswith(prefix)]
    fab = arrivals("fab_clk")
    core = arrivals("core_clk")
    if not fab or not core:
        return None
    mean_difference = sum(fab) / len(fab) - sum(core) / len(core)
    worst_pair = max(max(fab) - min(core), max(core) - min(fab))
    return len(fab), len(core), mean_difference, worst_pair


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--tool", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trees", default=TREES, help="pairs of domain and root mux instance")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--fill-prefix", default="u_fill_xfer.")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    result = Result()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.db):
        result.fail(f"no layout database at '{args.db}': no routed DEF and no clock-tree stage yet")
        return 1
    args.db = os.path.abspath(args.db)
    domains = args.trees.split()[0::2]
    modes = [entry.split("=", 1) for entry in args.mode]
    for mode, sdc_file in modes:
        if not os.path.isfile(sdc_file):
            result.fail(f"{mode}: no SDC at {sdc_file}")
            return 1
    for corner in args.corners:
        for lib in corner_libs(args.libs, corner):
            if not os.path.isfile(lib):
                result.fail(f"{corner}: no Liberty file {lib}")
                return 1

    print(f"layout {args.db}")
    jobs = [(mode, sdc_file, corner) for mode, sdc_file in modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda job: run_session(args, *job), jobs))

    rows = []
    figures = []
    details = []
    for (mode, sdc_file, corner), (_, _, status, out_file, log_file) in zip(jobs, sessions):
        if status != 0 or not os.path.isfile(out_file):
            result.fail(f"{mode} {corner}: the timing session ended with status {status}, see {log_file}")
            continue
        session = read_session(out_file)
        try:
            limits = clock_path_limits(sdc_file)
        except ValueError as error:
            result.fail(str(error))
            limits = []
        if not limits:
            print(f"slew {mode} {corner}: skipped, {sdc_file} sets no clock-path transition limit")
        check_session(result, mode, corner, session, domains, limits, rows)

        arrival, leads = sram_leads(session)
        if not arrival:
            result.fail(f"{mode} {corner}: no SRAM clock pin reached")
        elif len(leads) < len(arrival):
            result.fail(f"{mode} {corner}: {len(arrival) - len(leads)} SRAMs have no launching register")
        else:
            low, high = SRAM_EARLY_PS
            means = [lead[0] for lead in leads.values()]
            outside = sum(1 for lead in means if lead < low or lead > high)
            figures.append(f"sram {mode} {corner}: {len(leads)} SRAM clock pins lead the mean of their launching "
                           f"registers by {min(means):.1f} to {max(means):.1f} ps, {outside} outside the aim of "
                           f"{low:.0f} to {high:.0f} ps; single registers {min(lead[1] for lead in leads.values()):.1f} "
                           f"to {max(lead[2] for lead in leads.values()):.1f} ps")
            for macro in sorted(leads):
                mean, early, late = leads[macro]
                details.append(f"sram {mode} {corner} {macro}: lead {mean:.1f} ps, single registers {early:.1f} to {late:.1f} ps")
        match = fill_match(session, args.fill_prefix)
        if match is None:
            result.fail(f"{mode} {corner}: no fab and core registers under {args.fill_prefix}")
        else:
            fab, core, mean_difference, worst_pair = match
            verdict = "within" if abs(mean_difference) <= FILL_MATCH_PS else "outside"
            figures.append(f"fill {mode} {corner}: fab minus core latency {mean_difference:+.1f} ps on average over "
                           f"{fab} fab and {core} core registers, worst pair {worst_pair:.1f} ps, "
                           f"{verdict} {FILL_MATCH_PS:.0f} ps")
        print(f"parasitics {mode} {corner}: {session.get('parasitics', 'unknown')}")

    print()
    print(f"{'mode':6} {'corner':6} {'domain':9} {'sinks':>6} {'srams':>5} {'earliest':>9} {'insertion':>9} {'skew':>7}  result")
    for mode, corner, domain, sinks, macros, earliest, insertion, skew, verdict in rows:
        print(f"{mode:6} {corner:6} {domain:9} {sinks:6d} {macros:5d} {earliest:9.1f} {insertion:9.1f} {skew:7.1f}  {verdict}")
    print()
    for line in figures:
        print(line)
    print()
    for line in details:
        print(line)
    print()
    print(f"clocks: {len(result.failures)} failures")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
