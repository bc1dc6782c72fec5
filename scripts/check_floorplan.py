#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py  Floorplan, pin, scan and layer targets of a level
# ======================================================================

import json
import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 1200
LAYER_LIMIT = {"tile": "M6", "top": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TILES_WEST = [0, 1, 2, 3]
TILES_EAST = [4, 5, 6, 7]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def expect(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups and commands whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{[":
            opening = text[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            start = index
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise ValueError(f"unbalanced {opening} in {text[start:start + 40]!r}")
            # A command is kept with its brackets, since it is not evaluated here
            words.append(text[start + 1:index] if opening == "{" else text[start:index + 1])
            index += 1
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def read_settings(path):
    settings = {}
    lines = Path(path).read_text().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, value = match.groups()
        while value.count("{") > value.count("}") or value.count("[") > value.count("]"):
            if number >= len(lines):
                raise ValueError(f"{path}: unterminated value of {name}")
            value += "\n" + lines[number]
            number += 1
        words = tcl_words(value)
        if len(words) != 1:
            raise ValueError(f"{path}:{number}: value of {name} is not one word")
        settings[name] = words[0]
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing")
    return settings[name]


def setting_list(settings, name):
    return tcl_words(setting(settings, name))


def setting_number(settings, name):
    return float(setting(settings, name))


# ----------------------------------------------------------------------
# Project sources
# ----------------------------------------------------------------------
def interface_tile_ports(root):
    """Tile ports in the order of the interface specification, section 1."""
    text = (root / "doc" / "interface.rst").read_text()
    section = re.search(r"^1\. Tile ports\n=+\n(.*?)^2\. ", text, re.S | re.M)
    if not section:
        raise ValueError("interface specification has no section 1, Tile ports")
    ports = re.findall(r"^``(\w+)``\s+(?:in|out)\s", section.group(1), re.M)
    if not ports:
        raise ValueError("no ports found in the tile port table")
    return ports


def package_value(root, name):
    text = (root / "rtl" / "rfe_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"rfe_pkg has no {name}")
    return int(match.group(1))


# ----------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------
def port_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def pin_edge(box, die):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def expand_pin_list(entries, ports):
    """Settings entries (ports, single bits or bit ranges) as ordered bit names."""
    bits = []
    for entry in entries:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            bits += [f"{base}[{bit}]" for bit in range(low, high + 1)]
        elif re.match(r"^\w+\[\d+\]$", entry):
            bits.append(entry)
        else:
            members = sorted(ports.get(entry, []))
            if not members:
                fail(f"settings name port {entry}, which the design lacks")
            bits += [name for _, name in members]
    return bits


def check_pins(block, die, entries, edge, layers, tech_grid):
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, bit = port_of(bterm.getName())
        ports.setdefault(base, []).append((bit, bterm.getName()))
    order = expand_pin_list(entries, ports)
    positions = []
    wrong_edge = []
    wrong_layer = []
    unplaced = []
    for name in order:
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"no pin {name}")
            continue
        box = pin_box(bterm)
        if box is None:
            unplaced.append(name)
            continue
        if pin_edge(box, die) != edge:
            wrong_edge.append(name)
        if box.getTechLayer().getName() not in layers:
            wrong_layer.append(name)
        if edge in ("east", "west"):
            positions.append((box.yMin() + box.yMax()) / 2)
        else:
            positions.append((box.xMin() + box.xMax()) / 2)
    expect(not unplaced, f"{edge} edge: every pin placed ({len(unplaced)} unplaced)")
    expect(not wrong_edge, f"{edge} edge: {len(order)} pins on the {edge} edge"
           + (f" (first misplaced {wrong_edge[0]})" if wrong_edge else ""))
    expect(not wrong_layer, f"{edge} edge: pins on {' '.join(layers)}"
           + (f" (first off layer {wrong_layer[0]})" if wrong_layer else ""))
    inversions = [order[index + 1] for index in range(len(positions) - 1)
                  if positions[index + 1] <= positions[index]]
    direction = "south to north" if edge in ("east", "west") else "west to east"
    expect(not inversions, f"{edge} edge: pins in the set order from {direction}"
           + (f" (first out of order {inversions[0]})" if inversions else ""))
    boxes = [pin_box(block.findBTerm(name)) for name in order if block.findBTerm(name) is not None]
    off_grid = [box for box in boxes if box is not None and (box.xMin() % tech_grid or box.yMin() % tech_grid)]
    expect(not off_grid, f"{edge} edge: pins on the manufacturing grid")
    return set(order)


def check_layers(settings, level):
    limit = LAYER_LIMIT[level]
    low = setting(settings, "min_routing_layer")
    high = setting(settings, "max_routing_layer")
    expect(high == limit, f"routing layers end at {limit} (settings {high})")
    expect(low in LAYER_ORDER and LAYER_ORDER.index(low) <= LAYER_ORDER.index(high),
           f"routing layers start at or above M1 (settings {low})")
    return LAYER_ORDER[:LAYER_ORDER.index(limit) + 1]


def check_signal_layers(block, allowed):
    high = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and pin_box(bterm) is not None
            and pin_box(bterm).getTechLayer().getName() not in allowed]
    expect(not high, f"signal pins on {allowed[0]} to {allowed[-1]}"
           + (f" (first above: {high[0]})" if high else ""))


def std_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock()]


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
CLOCK_TREE_CELLS = re.compile(r"^(BUF|HB|INV|ICG|CKINV)")


def clock_root(iterm):
    """The port that clocks a flop, traced back through buffers, inverters and gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isBlock() or not CLOCK_TREE_CELLS.match(inst.getMaster().getName()):
            return None
        inputs = [term for term in inst.getITerms() if term.isInputSignal()
                  and term.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_scan(block, settings, level, root):
    plain = []
    domains = {}
    unclocked = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not re.match(r"^(DFF|SDF)", name):
            continue
        if name.startswith("DFFASRHQN"):
            continue
        if not name.startswith("SDF"):
            plain.append(inst.getName())
            continue
        clock = clock_root(inst.findITerm("CLK"))
        if clock is None:
            unclocked.append(inst.getName())
            continue
        domains[clock] = domains.get(clock, 0) + 1
    expect(not plain, f"every flop with a scan twin is a scan flop ({len(plain)} plain"
           + (f", first {plain[0]})" if plain else ")"))
    expect(not unclocked, f"every scan flop traced to a clock port ({len(unclocked)} untraced"
           + (f", first {unclocked[0]})" if unclocked else ")"))

    chains = tcl_words(setting(settings, "scan_chains"))
    if len(chains) % 2:
        fail("scan_chains is not a list of clock and count pairs")
        return
    chain_counts = {chains[index]: int(chains[index + 1]) for index in range(0, len(chains), 2)}
    package_name = "TILE_SCAN_CHAINS" if level == "tile" else "TOP_SCAN_CHAINS"
    package_chains = package_value(root, package_name)
    expect(sum(chain_counts.values()) == package_chains,
           f"scan_chains sum to {package_name} = {package_chains} (settings {sum(chain_counts.values())})")
    limit = int(setting_number(settings, "scan_chain_max"))
    expect(limit <= CHAIN_MAX_FLOPS, f"scan_chain_max at most {CHAIN_MAX_FLOPS} (settings {limit})")
    for clock, flops in sorted(domains.items()):
        count = chain_counts.get(clock, 0)
        if count == 0:
            fail(f"{clock}: {flops} scan flops and no chain")
            continue
        longest = math.ceil(flops / count)
        expect(longest <= CHAIN_MAX_FLOPS,
               f"{clock}: {flops} scan flops in {count} chains, longest {longest} (at most {CHAIN_MAX_FLOPS})")
    for clock in chain_counts:
        if clock not in domains:
            fail(f"chains set for {clock}, which clocks no scan flop")


# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
def check_tile(block, settings, root, scan_counts):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    tech_grid = max(1, block.getDataBase().getTech().getManufacturingGrid())

    order = interface_tile_ports(root)
    configured = setting_list(settings, "pin_order")
    difference = next((f" (settings {ours}, specification {theirs})"
                       for ours, theirs in zip(configured + ["-"] * len(order), order + ["-"] * len(configured))
                       if ours != theirs), "")
    expect(not difference, "pin_order is the tile port order of the interface specification" + difference)
    expect(setting(settings, "pin_edge") == "east", f"pins on the east edge (settings {setting(settings, 'pin_edge')})")
    layers = setting_list(settings, "pin_layers")
    expect(set(layers) <= {"M4", "M6"}, f"pin layers within M4 and M6 (settings {' '.join(layers)})")
    expect(setting(settings, "supply_pin_layer") == "M6", "supply pins on M6")

    placed = check_pins(block, die, order, "east", layers, tech_grid)
    signal_ports = {bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")}
    expect(signal_ports <= placed, f"every signal port is in the pin order ({len(signal_ports - placed)} missing)")

    width = core.dx() / dbu
    height = core.dy() / dbu
    aspect = setting_number(settings, "aspect_ratio")
    expect(aspect == 2.0, f"aspect ratio setting is 2.0 (settings {aspect})")
    expect(abs(height / width - 2.0) <= 2.0 * ASPECT_TOLERANCE,
           f"core is a 2:1 rectangle ({width:.2f} x {height:.2f} um, ratio {height / width:.3f})")

    utilization = setting_number(settings, "utilization")
    expect(utilization == 0.56, f"utilization setting is 0.56 (settings {utilization})")
    if scan_counts is None:
        fail("no scan counts file, so the utilization of the synthesized cells is unknown")
    else:
        synthesized = scan_counts["scan"]["area_um2"]
        ratio = synthesized / (width * height)
        expect(abs(ratio - 0.56) <= UTILIZATION_TOLERANCE,
               f"synthesized cells with scan flops fill {ratio:.3f} of the core (0.56 +- {UTILIZATION_TOLERANCE})")
    placed_area = sum(area_um2(inst.getMaster(), dbu) for inst in std_cells(block))
    print(f"info  placed cells fill {placed_area / (width * height):.3f} of the core")

    allowed = check_layers(settings, "tile")
    check_signal_layers(block, allowed)
    check_scan(block, settings, "tile", root)


# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
def tile_number(inst):
    match = re.search(r"(\d+)", inst.getName())
    return int(match.group(1)) if match else None


def box_um(inst, dbu):
    box = inst.getBBox()
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def check_top(block, settings, root):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    tech_grid = max(1, block.getDataBase().getTech().getManufacturingGrid())
    halo = setting_number(settings, "block_halo")

    tiles, low_rams, high_rams = {}, {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        group = {"rfe_tile": tiles, "fakeram_256x128": low_rams, "fakeram7_256x32": high_rams}.get(master)
        if group is not None:
            group[tile_number(inst)] = inst
    for name, group in (("tiles", tiles), ("fakeram_256x128", low_rams), ("fakeram7_256x32", high_rams)):
        expect(sorted(group) == list(range(8)), f"{name}: eight instances numbered 0 to 7")
    if sorted(tiles) != list(range(8)):
        return

    blocks = list(tiles.values()) + list(low_rams.values()) + list(high_rams.values())
    unfixed = [inst.getName() for inst in blocks
               if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    expect(not unfixed, "tiles and macros are placed")
    outside = [inst.getName() for inst in blocks
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    expect(not outside, "tiles and macros lie inside the core" + (f" (first outside {outside[0]})" if outside else ""))
    off_grid = [inst.getName() for inst in blocks
                if inst.getLocation()[0] % tech_grid or inst.getLocation()[1] % tech_grid]
    expect(not off_grid, "tiles and macros on the manufacturing grid")
    overlaps = []
    for index, first in enumerate(blocks):
        a = box_um(first, dbu)
        for second in blocks[index + 1:]:
            b = box_um(second, dbu)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{first.getName()} and {second.getName()}")
    expect(not overlaps, "no two blocks overlap" + (f" ({overlaps[0]})" if overlaps else ""))

    centre = (die.xMin() + die.xMax()) / 2 / dbu
    for side, numbers, orient, macro_orient in (("west", TILES_WEST, "R0", "MY"), ("east", TILES_EAST, "MY", "R0")):
        expect(setting(settings, f"tile_{side}_orient") == orient, f"{side} tiles set to {orient}")
        expect(setting(settings, f"macro_{side}_orient") == macro_orient, f"{side} macros set to {macro_orient}")
        for number in numbers:
            tile = tiles[number]
            x0, y0, x1, y1 = box_um(tile, dbu)
            on_side = x1 <= centre if side == "west" else x0 >= centre
            expect(on_side and tile.getOrient() == orient,
                   f"tile {number}: {side} of the spine, {orient} (at {x0:.2f}, {y0:.2f}, {tile.getOrient()})")
        rows = [box_um(tiles[number], dbu) for number in numbers]
        ascending = all(rows[index][1] < rows[index + 1][1] for index in range(len(rows) - 1))
        descending = all(rows[index][1] > rows[index + 1][1] for index in range(len(rows) - 1))
        expect(ascending if side == "west" else descending,
               f"{side} tiles run {'south to north' if side == 'west' else 'north to south'}")
        by_height = sorted(rows, key=lambda box: box[1])
        for lower, upper in zip(by_height, by_height[1:]):
            channel = upper[1] - lower[3]
            expect(0 <= channel <= CHANNEL_MAX_UM, f"{side} channel {channel:.2f} um (0 to {CHANNEL_MAX_UM})")

    tile_master = tiles[0].getMaster()
    halo_low = min(mterm.getBBox().yMin() for mterm in tile_master.getMTerms() if mterm.getName().startswith("halo_")) / dbu
    halo_high = max(mterm.getBBox().yMax() for mterm in tile_master.getMTerms() if mterm.getName().startswith("halo_")) / dbu
    west_edge = max(box_um(tiles[number], dbu)[2] for number in TILES_WEST)
    east_edge = min(box_um(tiles[number], dbu)[0] for number in TILES_EAST)
    for number in range(8):
        side = "west" if number in TILES_WEST else "east"
        orient = "MY" if side == "west" else "R0"
        tx0, ty0, tx1, ty1 = box_um(tiles[number], dbu)
        for ram in (low_rams[number], high_rams[number]):
            x0, y0, x1, y1 = box_um(ram, dbu)
            in_spine = west_edge <= x0 and x1 <= east_edge
            beside = y0 < ty0 + halo_high and ty0 + halo_low < y1
            expect(in_spine and beside and ram.getOrient() == orient,
                   f"tile {number} macro {ram.getMaster().getName()}: in the spine beside the halo pins, "
                   f"{orient}, pin edge toward the centre (at {x0:.2f}, {y0:.2f}, {ram.getOrient()})")

    # Keep-outs: no standard cell within a block's halo
    boxes = [box_um(inst, dbu) for inst in blocks]
    intruders = []
    for inst in std_cells(block):
        if not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(inst, dbu)
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                intruders.append(inst.getName())
                break
    expect(not intruders, f"no standard cell inside a {halo} um block halo ({len(intruders)} inside"
           + (f", first {intruders[0]})" if intruders else ")"))

    south = check_pins(block, die, setting_list(settings, "south_pins"), "south",
                       setting_list(settings, "south_layers"), tech_grid)
    north = check_pins(block, die, setting_list(settings, "north_pins"), "north",
                       setting_list(settings, "north_layers"), tech_grid)
    signal_ports = {bterm.getName() for bterm in block.getBTerms()
                    if bterm.getSigType() not in ("POWER", "GROUND")}
    missing = signal_ports - south - north
    expect(not missing, f"every signal port is on the south or north edge ({len(missing)} missing)")
    streams = {name for name in north if not name.startswith("m_axis_")}
    expect(not streams, "only the output streams are on the north edge")

    unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in blocks for iterm in inst.getITerms()
                   if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    expect(not unconnected, "every block supply pin is on a supply net"
           + (f" (first unconnected {unconnected[0]})" if unconnected else ""))

    allowed = check_layers(settings, "top")
    check_signal_layers(block, allowed)
    check_scan(block, settings, "top", root)


def check_tile_pin_order(block, path):
    rows = [line.split("\t") for line in path.read_text().splitlines()
            if line and not line.startswith("#") and not line.startswith("index")]
    order = [row[1] for row in rows]
    expect(len(order) > 0 and all(len(row) == 5 for row in rows), f"tile pin order file {path} read ({len(order)} pins)")
    dbu = block.getDbUnitsPerMicron()
    tiles = {tile_number(inst): inst for inst in block.getInsts() if inst.getMaster().getName() == "rfe_tile"}
    if not tiles:
        fail("no rfe_tile instance for the pin order")
        return
    master = next(iter(tiles.values())).getMaster()
    placed = sorted(((mterm.getBBox().yMin(), mterm.getName()) for mterm in master.getMTerms()
                     if mterm.getSigType() not in ("POWER", "GROUND")))
    expect([name for _, name in placed] == order, "tile abstract's pins follow the tile pin order file, south to north")

    centre = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
    away = []
    for number, inst in sorted(tiles.items()):
        box = inst.getBBox()
        spine_x = box.xMax() if (box.xMin() + box.xMax()) / 2 < centre else box.xMin()
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if not found or abs(x - spine_x) > dbu:
                away.append(f"tile {number} {iterm.getMTerm().getName()}")
    expect(not away, "every tile pin lies on the tile edge facing the spine"
           + (f" ({len(away)} away, first {away[0]})" if away else ""))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("tile", "top"):
        print("usage: check_floorplan.py tile|top DATABASE SETTINGS [SCAN_COUNTS | TILE_PIN_ORDER]")
        return 2
    level, database, settings_path = sys.argv[1:4]
    root = Path(__file__).resolve().parent.parent
    try:
        settings = read_settings(settings_path)
        db = odb.dbDatabase.create()
        if not Path(database).is_file():
            raise FileNotFoundError(database)
        odb.read_db(db, database)
        block = db.getChip().getBlock()
        scan_counts = None
        if level == "tile" and len(sys.argv) > 4 and Path(sys.argv[4]).is_file():
            scan_counts = json.loads(Path(sys.argv[4]).read_text())
        if level == "tile":
            check_tile(block, settings, root, scan_counts)
        else:
            check_top(block, settings, root)
            if len(sys.argv) > 4:
                check_tile_pin_order(block, Path(sys.argv[4]))
    except Exception as error:  # a check that cannot run fails
        fail(f"check could not run: {type(error).__name__}: {error}")
    print(f"{level}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
