#!/usr/bin/env python3
# ======================================================================
# scan_shift_sim.py  Scan shift simulation of a stitched netlist
# ======================================================================

import argparse
import json
import os
import re
import subprocess
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan", "scan_shift_tb.sv")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# The kit ships models of its RVT cells only. LVT and SLVT cells have the
# same function, so the netlist copy names their RVT twins.
def map_to_rvt(source, target):
    cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|SL)(\s)")
    with open(source) as netlist, open(target, "w") as mapped:
        for line in netlist:
            mapped.write(cell.sub(r"\1\2R\4", line))


def scan_width(netlist, design):
    text = open(netlist).read()
    module = re.search(r"module\s+" + re.escape(design) + r"\b(.*?)endmodule", text, re.S)
    if not module:
        fail(f"module {design} not found in {netlist}")
    width = re.search(r"input\s*\[(\d+):0\]\s*scan_in\s*;", module.group(1))
    if width:
        return int(width.group(1)) + 1
    if re.search(r"input\s+scan_in\s*;", module.group(1)):
        return 1
    fail(f"no scan_in port on {design}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("NAME", "NETLIST", "CHAINS"))
    parser.add_argument("--models", nargs="*", default=[], help="models of macros in the netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    description = json.load(open(args.chains))
    design = description["design"]
    ports = scan_width(args.netlist, design)
    os.makedirs(args.work, exist_ok=True)

    # Own chains by their scan port bit
    chains = {}
    for chain in description["chains"]:
        chains[port_index(chain["scan_in"])] = (chain["length"], 1 if chain["inverting"] else 0, design)
        if port_index(chain["scan_out"]) != port_index(chain["scan_in"]):
            fail(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")

    # Bits of a hardened block follow its chains in order, block after block
    sources = [args.netlist]
    for name, netlist, block_chains in args.block:
        block = json.load(open(block_chains))["chains"]
        for bit in range(ports):
            if bit in chains:
                continue
            chain = block[bit % len(block)]
            chains[bit] = (chain["length"], 1 if chain["inverting"] else 0, name)
        sources.append(netlist)

    missing = [bit for bit in range(ports) if bit not in chains]
    if missing:
        fail(f"scan port bits without a chain: {missing}")

    longest = max(length for length, _, _ in chains.values())
    cycles = 2 * longest + 8
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as header:
        for bit in range(ports):
            length, parity, _ = chains[bit]
            header.write(f"length[{bit}] = {length}; parity[{bit}] = {parity};\n")

    mapped = []
    for index, source in enumerate(sources):
        target = os.path.join(args.work, f"netlist_{index}.v")
        map_to_rvt(source, target)
        mapped.append(target)

    # Compile and run
    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, f"-DSCAN_DUT={design}", f"-DSCAN_PORTS={ports}",
                       f"-DSCAN_CYCLES={cycles}", "-I", args.work, TESTBENCH] + mapped + args.models + \
                      [os.path.join(MODEL_DIR, name) for name in MODEL_FILES]
    print(" ".join(compile_command))
    result = subprocess.run(compile_command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("iverilog stopped")

    run_command = ["vvp", "-n", binary]
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {args.timeout} s")
    print(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("vvp stopped")
    if "SCAN SHIFT PASS" not in result.stdout or "MISMATCH" in result.stdout:
        fail("the testbench did not pass")

    for bit in range(ports):
        length, parity, owner = chains[bit]
        print(f"scan port {bit:3d}  {owner:10s}  {length:5d} flops  parity {parity}")
    print(f"SCAN SHIFT PASS: {ports} chains of {design}, {cycles} cycles")


if __name__ == "__main__":
    main()
