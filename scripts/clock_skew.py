#!/usr/bin/env python3
# ======================================================================
# clock_skew.py  Register clock skew on routed clocks
# ======================================================================

import argparse
import os
import re
import subprocess
import sys

SESSION = r"""
source flow/common.tcl
read_db {db}
read_timing_views {corner}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func

set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getWire] ne "NULL"}} {{
    set routed 1
    break
  }}
}}
if {{$routed}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef {spef}
  read_spef {spef}
  puts "PARASITICS extracted"
}} else {{
  estimate_parasitics -placement
  puts "PARASITICS placement"
}}

foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {{
    # A hard block's or an SRAM's clock pins are no registers of this
    # level: OpenSTA lists every clock pin of a block that any clock
    # reaches, and a tile's pins come ahead of the top's registers by the
    # tile's own insertion delay. Blocks are judged by their BLOCK lines.
    if {{[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]}} {{
      continue
    }}
    puts "REGISTER $name [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }}
}}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] ni {{{blocks}}}}} {{
    continue
  }}
  foreach clock [all_clocks] {{
    set name [get_name $clock]
    set pin [get_pins -quiet [$inst getName]/$name]
    if {{$pin ne ""}} {{
      puts "BLOCK $name [$inst getName] [get_property $pin arrival_max_rise]"
    }}
  }}
}}
puts "SESSION DONE"
"""


def fail(message):
    print(f"SKEW FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Block latency from its Liberty view
# ----------------------------------------------------------------------
def tree_paths(liberty):
    text = open(liberty).read()
    paths = {}
    for pin in re.finditer(r'pin\("?(\w+)"?\)\s*\{', text):
        body = text[pin.end():pin.end() + 2000]
        end = body.find("\n    pin(")
        body = body if end < 0 else body[:end]
        found = {}
        for kind in ("min", "max"):
            match = re.search(kind + r"_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)",
                              body, re.S)
            if match:
                found[kind] = float(match.group(1))
        if len(found) == 2:
            paths[pin.group(1)] = (found["min"], found["max"])
    if not paths:
        fail(f"no clock tree path in {liberty}")
    return paths


def run_corner(args, corner):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"skew_{corner}.tcl")
    blocks = " ".join(name for name, _, _ in args.block)
    with open(script, "w") as session:
        session.write(SESSION.format(db=args.db, corner=corner, blocks=blocks,
                                     spef=os.path.join(args.work, f"skew_{corner}.spef")))
    environment = dict(os.environ, RFE_SETTINGS=args.settings, THREADS=os.environ.get("THREADS", "6"),
                       RFE_LIB_DIR=os.environ.get("RFE_LIB_DIR", "build/lib"))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True,
                                env=environment, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"the {corner} session timed out")
    with open(os.path.join(args.work, f"skew_{corner}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        fail(f"the {corner} session stopped, see {args.work}/skew_{corner}.log")

    registers = {}
    pins = {}
    unclocked = {}
    parasitics = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PARASITICS":
            parasitics = fields[1]
        elif fields[0] in ("REGISTER", "BLOCK"):
            if len(fields) != 4:
                fail(f"unparsed line: {line}")
            try:
                value = float(fields[3])
            except ValueError:
                fail(f"no arrival in line: {line}")
            if fields[0] == "REGISTER" and abs(value) == float("inf"):
                unclocked.setdefault(fields[1], []).append(fields[2])
                continue
            target = registers if fields[0] == "REGISTER" else pins
            target.setdefault(fields[1], []).append((fields[2], value))
    if not registers:
        fail(f"no register clock pin reported at {corner}")
    return parasitics, registers, pins, unclocked


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "SS_LIB", "FF_LIB"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile-bound", type=float, default=80.0)
    parser.add_argument("--level-bound", type=float, default=100.0)
    args = parser.parse_args()
    if args.level == "top" and not args.block:
        fail("the top needs the tile's Liberty views (--block)")

    failures = 0
    for corner in ("SS", "FF"):
        parasitics, registers, pins, unclocked = run_corner(args, corner)
        print(f"corner {corner}, {parasitics} parasitics")
        # A register whose clock gate has a constant low enable sees no
        # edge in func mode. It has no arrival and is listed, not timed.
        for clock, names in sorted(unclocked.items()):
            print(f"  {clock:9s} {len(names):6d} registers without a clock edge, for example {names[0]}")
        for clock, arrivals in sorted(registers.items()):
            values = [value for _, value in arrivals]
            spread = max(values) - min(values)
            bound = args.tile_bound if args.level == "tile" else args.level_bound
            early = min(arrivals, key=lambda item: item[1])
            late = max(arrivals, key=lambda item: item[1])
            verdict = "pass" if spread <= bound else "FAIL"
            failures += verdict == "FAIL"
            print(f"  {clock:9s} {len(values):6d} registers  arrival {min(values):7.1f} to {max(values):7.1f} ps  "
                  f"spread {spread:6.1f} ps  bound {bound:5.1f}  {verdict}")
            print(f"            earliest {early[0]}, latest {late[0]}")

        for name, ss_lib, ff_lib in args.block:
            paths = tree_paths(ss_lib if corner == "SS" else ff_lib)
            for clock, arrivals in sorted(pins.items()):
                if clock not in paths:
                    fail(f"{name} has no clock tree path for {clock}")
                low, high = paths[clock]
                inside = high - low
                verdict = "pass" if inside <= args.tile_bound else "FAIL"
                failures += verdict == "FAIL"
                print(f"  {clock:9s} inside {name}: latency {low:.1f} to {high:.1f} ps, spread {inside:.1f} ps  "
                      f"bound {args.tile_bound:5.1f}  {verdict}")
                values = [value for _, value in registers.get(clock, [])]
                for _, pin_arrival in arrivals:
                    values += [pin_arrival + low, pin_arrival + high]
                spread = max(values) - min(values)
                verdict = "pass" if spread <= args.level_bound else "FAIL"
                failures += verdict == "FAIL"
                print(f"  {clock:9s} across levels ({len(arrivals)} {name} pins): arrival {min(values):7.1f} to "
                      f"{max(values):7.1f} ps  spread {spread:6.1f} ps  bound {args.level_bound:5.1f}  {verdict}")

    if failures:
        fail(f"{failures} spreads above their bound")
    print("SKEW PASS")


if __name__ == "__main__":
    main()
