#!/usr/bin/env python3
# ======================================================================
# stitch_chains.py  Scan chain order from flop placement
# ======================================================================

import argparse
import json
import math
import re
import sys

# Instance names of a synchronizer's first stage. Such a flop may only be
# followed in its chain by the stage that it feeds, because the crossing
# check allows a first stage no other load.
FIRST_STAGE = [re.compile(r"_sync1(\b|\[|\$|_|$)"), re.compile(r"reset[^.]*\.stage\[0\]")]


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                rows.append(line.split("\t"))
    return rows


def is_first_stage(name):
    return any(pattern.search(name) for pattern in FIRST_STAGE)


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------
# A unit is a flop, or a synchronizer's stages in their order, which stay
# together in one chain.
def build_units(flops):
    by_name = {flop["name"]: flop for flop in flops}
    fed_by = {}
    for flop in flops:
        if flop["source"] != "-":
            fed_by.setdefault(flop["source"], []).append(flop["name"])

    units = []
    taken = set()
    for flop in flops:
        name = flop["name"]
        if name in taken or not is_first_stage(name):
            continue
        stages = [name]
        while is_first_stage(stages[-1]) or len(stages) == 1:
            loads = [load for load in fed_by.get(stages[-1], []) if load in by_name]
            if len(loads) != 1:
                sys.exit(f"stitch_chains: synchronizer stage {stages[-1]} feeds {len(loads)} flops of its domain, "
                         f"expected exactly one")
            stages.append(loads[0])
            if not is_first_stage(loads[0]):
                break
        taken.update(stages)
        units.append({"x": flop["x"], "y": flop["y"], "names": stages})

    for flop in flops:
        if flop["name"] not in taken:
            units.append({"x": flop["x"], "y": flop["y"], "names": [flop["name"]]})
    return units


# ----------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------
def serpentine(units):
    xs = [unit["x"] for unit in units]
    ys = [unit["y"] for unit in units]
    area = max(1.0, (max(xs) - min(xs)) * (max(ys) - min(ys)))
    band = max(0.27, math.sqrt(3.0 * area / len(units)))
    y_low = min(ys)

    def key(unit):
        index = int((unit["y"] - y_low) / band)
        x = unit["x"] if index % 2 == 0 else -unit["x"]
        return (index, x, unit["names"][0])

    return sorted(units, key=key)


def split(units, count, limit):
    total = sum(len(unit["names"]) for unit in units)
    if count < 1:
        sys.exit("stitch_chains: a domain with flops has no chain")
    chains = []
    start = 0
    placed = 0
    for index in range(count):
        target = round(total * (index + 1) / count)
        end = start
        while end < len(units) and placed + len(units[end]["names"]) <= target:
            placed += len(units[end]["names"])
            end += 1
        if index == count - 1:
            while end < len(units):
                placed += len(units[end]["names"])
                end += 1
        chains.append(units[start:end])
        start = end
    for chain in chains:
        length = sum(len(unit["names"]) for unit in chain)
        if length == 0:
            sys.exit("stitch_chains: an empty chain, more chains than flops")
        if length > limit:
            sys.exit(f"stitch_chains: a chain of {length} flops exceeds {limit}")
    return chains


def distance(unit, point):
    return abs(unit["x"] - point[0]) + abs(unit["y"] - point[1])


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    counts = args.chains.split()
    if len(counts) % 2:
        sys.exit(f"stitch_chains: chain counts '{args.chains}' are not domain and count pairs")
    domains = [(counts[i], int(counts[i + 1])) for i in range(0, len(counts), 2)]

    flops = {}
    for domain, name, x, y, source in read_table(args.flops):
        flops.setdefault(domain, []).append({"name": name, "x": float(x), "y": float(y), "source": source})
    unknown = set(flops) - {domain for domain, _ in domains}
    if unknown:
        sys.exit(f"stitch_chains: flops in domains without chains: {sorted(unknown)}")

    ports = {}
    for name, x, y in read_table(args.ports):
        ports[name] = (float(x), float(y))
    wanted = sum(count for _, count in domains)
    scan_in = sorted((name for name in ports if name.startswith("scan_in")), key=port_index)
    scan_out = sorted((name for name in ports if name.startswith("scan_out")), key=port_index)
    if len(scan_in) != wanted or len(scan_out) != wanted:
        sys.exit(f"stitch_chains: {wanted} chains set, but the design has {len(scan_in)} scan_in and "
                 f"{len(scan_out)} scan_out bits")

    records = []
    index = 0
    for domain, count in domains:
        units = serpentine(build_units(flops.get(domain, [])))
        for chain in split(units, count, args.max):
            first, last = ports[scan_in[index]], ports[scan_out[index]]
            forward = distance(chain[0], first) + distance(chain[-1], last)
            backward = distance(chain[-1], first) + distance(chain[0], last)
            if backward < forward:
                chain = chain[::-1]
            names = [name for unit in chain for name in unit["names"]]
            records.append({
                "index": index,
                "domain": domain,
                "scan_in": scan_in[index],
                "scan_out": scan_out[index],
                "length": len(names),
                "inverting": len(names) % 2 == 1,
                "flops": names,
            })
            index += 1

    with open(args.plan, "w") as plan:
        for record in records:
            plan.write("\t".join([str(record["index"]), record["domain"], record["scan_in"],
                                  record["scan_out"]] + record["flops"]) + "\n")
    with open(args.json, "w") as description:
        json.dump({"design": args.design, "chains": records}, description, indent=1)

    for record in records:
        print(f"chain {record['index']:3d}  {record['domain']:9s}  {record['length']:5d} flops  "
              f"{'inverting' if record['inverting'] else 'true'}")


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


if __name__ == "__main__":
    main()
