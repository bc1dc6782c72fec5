#!/usr/bin/env python3
# ======================================================================
# flat_timing.py  Flat timing across the top and its tiles
# ======================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TCL = os.path.join(ROOT, "scripts", "flat_timing.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACRO_LIBS = [os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", f"{name}.lib")
              for name in ("fakeram_256x128", "fakeram7_256x32")]

# Corners and the checks judged in each
SESSIONS = [("SS", ("setup", "hold")), ("FF", ("hold",))]

# Nets with a load that may stay without parasitics. Each level's SPEF
# annotates every net that it routed, so only a few loaded nets without
# wires are expected (constant ties). A driver whose net has no load (an
# unloaded buffer left by the clock tree or a repair) times nothing and
# is counted apart: the tile of run B15 holds four, and E20's top five.
UNANNOTATED_LIMIT = 16

# The kit's Liberty puts timing groups on some output pins, which the
# timer ignores, as the flow does.
KNOWN_WARNINGS = [re.compile(r"^Warning 1212: \S+\.lib line \d+, timing group from output port\.$")]


def fail(message):
    print(f"FLAT TIMING FAIL: {message}", flush=True)
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} not found or empty")
    return path


def section(lines, name):
    try:
        start = lines.index(f"=== {name}")
        end = lines.index(f"=== end {name}")
    except ValueError:
        return None
    return lines[start + 1:end]


def figure(lines, key):
    values = [line.split()[1] for line in lines if line.startswith(key + " ")]
    if len(values) != 1:
        return None
    try:
        return float(values[0])
    except ValueError:
        return None


# A net is counted by its driver, whether it lacks parasitics in whole or
# in part.
def unannotated_nets(lines):
    counts = {}
    for line in lines:
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
        if match:
            counts[match.group(2)] = int(match.group(1))
    if len(counts) != 2:
        return None
    return sum(counts.values())


def run_corner(args, corner, log):
    environment = dict(os.environ,
                       RFE_CORNER=corner,
                       RFE_LIB_DIR=args.lib_dir,
                       RFE_BLOCK=args.block,
                       RFE_BLOCK_NETLIST=args.block_netlist,
                       RFE_BLOCK_SPEF=args.block_spef,
                       RFE_DESIGN=args.design,
                       RFE_TOP_NETLIST=args.netlist,
                       RFE_TOP_SPEF=args.spef,
                       RFE_SDC=args.sdc,
                       RFE_MACRO_LIBS=" ".join(MACRO_LIBS),
                       RFE_CLOCKS=args.clocks,
                       RFE_PATHS=str(args.paths))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", TCL]
    print(" ".join(command) + f"  ({corner}, log {log})", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=ROOT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"sta at {corner} ran past {args.timeout} s")
    seconds = time.time() - start
    text = open(log).read()
    if result.returncode != 0:
        print(text[-3000:])
        fail(f"sta at {corner} stopped with status {result.returncode}")
    return text, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="rfe_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", default="rfe_tile")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--instances", type=int, default=8, help="expected copies of the block")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "rfe_top.sdc"))
    parser.add_argument("--lib-dir", default=os.environ.get("RFE_LIB_DIR", os.path.join(ROOT, "build", "lib")))
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path, what in [(args.netlist, "netlist"), (args.spef, "SPEF"), (args.block_netlist, "block netlist"),
                       (args.block_spef, "block SPEF"), (args.sdc, "SDC")] + [(lib, "macro Liberty") for lib in MACRO_LIBS]:
        need(path, what)
    args.netlist, args.spef, args.block_netlist, args.block_spef, args.sdc, args.lib_dir = (
        os.path.abspath(path) for path in (args.netlist, args.spef, args.block_netlist, args.block_spef,
                                           args.sdc, args.lib_dir))
    os.makedirs(args.work, exist_ok=True)

    results = {}
    failures = []
    for corner, checks in SESSIONS:
        log = os.path.join(args.work, f"flat_{corner}.log")
        text, seconds = run_corner(args, corner, log)
        lines = text.split("\n")

        # Every warning or error fails the corner, since it means that an input
        # was not read as written.
        problems = [line for line in lines if re.search(r"\b(Warning|Error)\b", line)
                    and not any(pattern.match(line) for pattern in KNOWN_WARNINGS)]
        if problems:
            print("\n".join(problems[:20]))
            fail(f"sta at {corner} reported {len(problems)} warnings or errors (log {log})")

        if f"flat_report_done {corner}" not in lines:
            fail(f"report of {corner} is incomplete (log {log})")
        instances = figure(lines, "flat_tile_instances")
        if instances != args.instances:
            fail(f"{args.design} holds {instances} copies of {args.block}, expected {args.instances}")
        annotation = section(lines, "annotation")
        if annotation is None:
            fail(f"no annotation section at {corner}")
        unannotated = unannotated_nets(annotation)
        if unannotated is None:
            fail(f"annotation section at {corner} has no count of unannotated drivers")
        unresolved = [line for line in lines if line.startswith("unannotated_unresolved ")]
        if unresolved:
            fail(f"{len(unresolved)} unannotated drivers not found again at {corner}: {unresolved[0]} (log {log})")
        loaded = figure(lines, "unannotated_loaded")
        unloaded = figure(lines, "unannotated_unloaded")
        if loaded is None or unloaded is None:
            fail(f"unannotated drivers at {corner} not sorted by load (log {log})")
        if loaded > UNANNOTATED_LIMIT:
            fail(f"{loaded} nets without parasitics at {corner} that have loads, limit {UNANNOTATED_LIMIT} "
                 f"({unloaded} unloaded ones apart) (log {log})")
        # The report's list can run longer than its own count (452,388
        # lines against 448,821 counted, with the tile's SPEF empty), but
        # never shorter.
        if loaded + unloaded < unannotated:
            fail(f"unannotated drivers at {corner}: {loaded + unloaded} sorted by load of {unannotated} found (log {log})")
        if len([line for line in lines if re.search(r"slack \((MET|VIOLATED)\)$", line)]) != 3:
            fail(f"path reports missing at {corner} (log {log})")
        worst = section(lines, "worst setup")
        if worst is None:
            fail(f"no worst setup section at {corner}")
        ends = {}
        for line in worst:
            match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
            if match:
                ends[match.group(1)] = match.group(2)
        if set(ends) != {"Startpoint", "Endpoint"}:
            fail(f"worst setup path at {corner} names no start or end point (log {log})")

        figures = {}
        for check in ("setup", "hold"):
            value = figure(lines, f"flat_{check}_ps")
            if value is None:
                fail(f"no worst {check} slack at {corner}")
            figures[check] = value
            paths = section(lines, f"crossing {check}")
            if paths is None:
                fail(f"no crossing {check} section at {corner}")
            rows = []
            for line in paths:
                match = re.match(r"^crossing (setup|hold) (-?[\d.]+) (\S+) (\S+)$", line)
                if not match:
                    fail(f"unparsed line in crossing {check} at {corner}: {line!r}")
                rows.append((float(match.group(2)), match.group(3), match.group(4)))
            if not rows:
                fail(f"no path crosses a tile boundary for {check} at {corner}")
            figures[f"crossing_{check}"] = rows
        # Port paths against the top's own reference register, and the
        # worst path between registers
        references = section(lines, "port reference")
        if references is None:
            fail(f"no port reference section at {corner}")
        figures["references"] = []
        for line in references:
            match = re.match(r"^port_reference (\S+) (\S+) (-?[\d.]+) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\d+)$",
                             line)
            if not match:
                fail(f"unparsed line in port reference at {corner}: {line!r}")
            figures["references"].append(match.groups())
        if not figures["references"]:
            fail(f"no clock's port reference at {corner}")
        for check in ("setup", "hold"):
            paths = section(lines, f"port {check}")
            if paths is None:
                fail(f"no port {check} section at {corner}")
            rows = []
            for line in paths:
                match = re.match(r"^port (setup|hold) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$", line)
                if not match:
                    fail(f"unparsed line in port {check} at {corner}: {line!r}")
                rows.append((float(match.group(2)), float(match.group(3)), match.group(4), match.group(5)))
            if not rows:
                fail(f"no port path for {check} at {corner}")
            figures[f"port_{check}"] = rows
            registers = [line for line in lines if line.startswith(f"flat_registers_{check}_ps ")]
            if len(registers) != 1 or len(registers[0].split()) != 4:
                fail(f"no worst {check} path between registers at {corner}")
            try:
                figures[f"registers_{check}"] = float(registers[0].split()[1])
            except ValueError:
                fail(f"unparsed worst {check} path between registers at {corner}: {registers[0]!r}")
            # Judged: ports by the moved slack, every other path as it stands
            figures[f"judged_{check}"] = min(figures[f"registers_{check}"], rows[0][0])
        figures["unannotated"] = unannotated
        figures["worst_path"] = (ends["Startpoint"], ends["Endpoint"])
        figures["seconds"] = seconds
        results[corner] = figures

        for check in checks:
            if figures[f"judged_{check}"] < 0:
                failures.append(f"{check} slack {figures[f'judged_{check}']:.1f} ps at {corner}")

    # Summary
    print()
    # setup and hold: the judged figures; as read: the worst of every path
    # with the port references as the flat session chose them
    print(f"{'corner':6s} {'setup ps':>9s} {'hold ps':>9s} {'as read':>8s} {'as read':>8s} {'cross setup':>12s} "
          f"{'cross hold':>11s} {'unannotated':>11s} {'time s':>7s}")
    for corner, checks in SESSIONS:
        figures = results[corner]
        setup = f"{figures['judged_setup']:9.1f}" if "setup" in checks else f"{'-':>9s}"
        raw_setup = f"{figures['setup']:8.1f}" if "setup" in checks else f"{'-':>8s}"
        cross_setup = f"{figures['crossing_setup'][0][0]:12.1f}" if "setup" in checks else f"{'-':>12s}"
        print(f"{corner:6s} {setup} {figures['judged_hold']:9.1f} {raw_setup} {figures['hold']:8.1f} {cross_setup} "
              f"{figures['crossing_hold'][0][0]:11.1f} {figures['unannotated']:11d} {figures['seconds']:7.0f}")
    for corner, checks in SESSIONS:
        print()
        print(f"Port references at {corner} (clock, flat session's register and late arrival ps, "
              f"the top's own and late arrival ps, late and early move ps, registers outside the tiles)")
        for row in results[corner]["references"]:
            print("  " + "  ".join(row))
        for check in checks:
            print()
            print(f"Worst {check} port paths at {corner} (moved, as read); worst between registers "
                  f"{results[corner][f'registers_{check}']:.1f} ps")
            for moved, slack, start, end in results[corner][f"port_{check}"][:5]:
                print(f"  {moved:9.1f} {slack:9.1f}  {start}  ->  {end}")
    for corner, checks in SESSIONS:
        if "setup" in checks:
            start, end = results[corner]["worst_path"]
            print()
            print(f"Worst setup path at {corner}: {start}  ->  {end}")
    for corner, checks in SESSIONS:
        for check in checks:
            print()
            print(f"Worst {check} paths across a tile boundary at {corner}")
            for slack, start, end in results[corner][f"crossing_{check}"]:
                print(f"  {slack:9.1f}  {start}  ->  {end}")
    print()
    if args.clocks == "ideal":
        print("note: ideal clocks")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
