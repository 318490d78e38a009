#!/usr/bin/env -S openroad -python -exit -no_splash
"""Hold a placed resampler database and the flow's settings to the floorplan and scan targets.

usage: openroad -python -exit -no_splash scripts/check_floorplan.py [--config FILE]... [--floorplan DB] DATABASE

Every miss is printed, and the exit status is 1 if there is any. A database or setting that can't be read is a miss
too. Utilisation is taken at the floorplan, from the database beside the placed one, with each flop at the size of
the scan flop that replaces it. On a copy of the placed database with res_valid moved to the west edge and the SRAM
of bank 4 mirrored, the check printed four misses (orientation, channel, keep-out and pin side) and exited 1.
"""

import argparse
import math
import os
import re
import sys

import odb

UTILISATION_PCT = 52.0
UTILISATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 2.0
CHANNEL_UM = 5.0
CHANNEL_TOLERANCE_UM = 0.5
CLOCK_CORNER_UM = 10.0
SRAM = "fakeram7_256x32"
SRAM_COUNT = 8
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = 7

SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}, "north": {"M5", "M7"}}
AHB_PORTS = ("hresetn", "hsel", "htrans", "hwrite", "hsize", "haddr", "hwdata", "hready", "hrdata", "hreadyout", "hresp")

misses = []
passes = []


def judge(ok, text):
    (passes if ok else misses).append(text)


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        judge(False, f"settings: {name} is not set in the flow's configuration")
        return None
    return settings[name]


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# flow settings

def check_settings(settings):
    value = setting(settings, "CORE_UTILISATION")
    if value is not None:
        judge(abs(float(value) * 100 - UTILISATION_PCT) < 0.05,
              f"settings: CORE_UTILISATION {value}, target {UTILISATION_PCT / 100}")
    value = setting(settings, "ASPECT_RATIO")
    if value is not None:
        judge(abs(float(value) - ASPECT_RATIO) < 1e-6, f"settings: ASPECT_RATIO {value}, target {ASPECT_RATIO}")
    value = setting(settings, "MACRO_KEEPOUT_UM")
    if value is not None:
        judge(float(value) >= KEEPOUT_UM, f"settings: MACRO_KEEPOUT_UM {value}, at least {KEEPOUT_UM}")
    for name in ("ROUTING_LAYERS", "CLOCK_ROUTING_LAYERS"):
        value = setting(settings, name)
        if value is None:
            continue
        match = re.fullmatch(r"M(\d+)-M(\d+)", value)
        judge(bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) <= TOP_SIGNAL_LAYER,
              f"settings: {name} {value}, within M1-M{TOP_SIGNAL_LAYER}")


# outline and utilisation

def area(master, um):
    return master.getWidth() * master.getHeight() / um / um


def check_outline(block, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / um
    height = die.dy() / um
    ratio = width / height
    judge(abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
          f"outline: die {width:.3f} x {height:.3f} um, width to height {ratio:.4f}, "
          f"target {ASPECT_RATIO} within {ASPECT_TOLERANCE:.0%}")


def check_utilisation(block, start, um):
    # every plain flop at the floorplan becomes a scan flop of the same name, so it is counted at that size
    placed_masters = {inst.getName(): inst.getMaster() for inst in block.getInsts() if is_flop(inst.getMaster())}
    cells = 0
    cell_area = 0
    macro_area = 0
    for inst in start.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master, um)
        elif master.getType() == "CORE" or master.getType().startswith("CORE_TIE"):
            if is_flop(master):
                master = placed_masters.get(inst.getName(), master)
            cells += 1
            cell_area += area(master, um)
    core = start.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    utilisation = 100 * (cell_area + macro_area) / core_area
    judge(abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
          f"utilisation: {utilisation:.1f}% at the floorplan ({cells} standard cells with scan flops, taps aside, "
          f"{cell_area:.0f} um2, and {macro_area:.0f} um2 of SRAM over {core_area:.0f} um2 of core), "
          f"target {UTILISATION_PCT:.0f}% within {UTILISATION_TOLERANCE_PCT:.0f} point")

    placed_cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                    and (inst.getMaster().getType() == "CORE" or inst.getMaster().getType().startswith("CORE_TIE"))]
    placed_area = sum(area(inst.getMaster(), um) for inst in placed_cells)
    passes.append(f"utilisation: {100 * (placed_area + macro_area) / core_area:.1f}% after placement "
                  f"({len(placed_cells)} standard cells, {placed_area:.0f} um2), not bound")


# macros

def pin_edge(inst):
    # the SRAM's pins are on its west edge, so MY turns them east
    return "east" if inst.getOrient() in ("MY", "R180") else "west"


def check_macros(block, um):
    core = block.getCoreArea()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    judge(len(srams) == SRAM_COUNT and len(macros) == SRAM_COUNT,
          f"macros: {len(srams)} {SRAM} of {len(macros)} macros, expected {SRAM_COUNT}")
    if not srams:
        return srams

    tops = {inst.getBBox().yMax() for inst in srams}
    judge(tops == {core.yMax()},
          f"macros: SRAM tops at {sorted(top / um for top in tops)} um, expected one row at the core's north "
          f"edge ({core.yMax() / um} um)")

    for index, inst in enumerate(srams):
        expected = "MY" if index % 2 == 0 else "R0"
        judge(inst.getOrient() == expected,
              f"orientation: {inst.getName()} is {inst.getOrient()}, expected {expected} as the "
              f"{'left' if expected == 'MY' else 'right'} macro of pair {index // 2}")
        judge(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macros: {inst.getName()} is {inst.getPlacementStatus()}, expected fixed")

    for left, right in zip(srams[0::2], srams[1::2]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / um
        judge(abs(gap - CHANNEL_UM) <= CHANNEL_TOLERANCE_UM and pin_edge(left) == "east" and pin_edge(right) == "west",
              f"channel: {left.getName()} and {right.getName()} face a {gap:.2f} um channel with their pins "
              f"({pin_edge(left)}, {pin_edge(right)}), expected {CHANNEL_UM} um with pins east and west")
    return srams


def check_keepouts(block, um, srams):
    keepout = int(round(KEEPOUT_UM * um))
    zones = []
    for inst in srams:
        box = inst.getBBox()
        west = box.xMin() if pin_edge(inst) == "west" else box.xMin() - keepout
        east = box.xMax() if pin_edge(inst) == "east" else box.xMax() + keepout
        zones.append((inst, west, box.yMin() - keepout, east, box.yMax() + keepout))

    intruders = {inst.getName(): [] for inst in srams}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for sram, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders[sram.getName()].append(inst.getName())
    for name, found in intruders.items():
        judge(not found, f"keep-out: {len(found)} cells within {KEEPOUT_UM} um of {name} off its channel side"
                         + (f" ({', '.join(found[:5])}{' ...' if len(found) > 5 else ''})" if found else ""))


# pins

def pin_places(block, um):
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            places[bterm.getName()] = None
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distances, key=distances.get)
        places[bterm.getName()] = (side, x / um, y / um, box.getTechLayer().getName())
    return places


def expected_side(name):
    base = port_base(name)
    if base.startswith(("req_", "fill_")):
        return "west"
    if base.startswith("res_"):
        return "east"
    if base in AHB_PORTS or base == "rst_n":
        return "south"
    if base.startswith("scan_"):
        return "north"
    return None


def check_pins(block, um, srams):
    die = block.getDieArea()
    places = pin_places(block, um)
    unplaced = sorted(name for name, place in places.items() if place is None)
    judge(not unplaced, f"pins: {len(unplaced)} ports have no pin shape" + (f" ({', '.join(unplaced[:5])})" if unplaced else ""))

    wrong_side = []
    wrong_layer = []
    for name, place in sorted(places.items()):
        if place is None:
            continue
        side, x, y, layer = place
        wanted = expected_side(name)
        if wanted and side != wanted:
            wrong_side.append(f"{name} on the {side} edge, expected {wanted}")
        if layer not in SIDE_LAYERS[side]:
            wrong_layer.append(f"{name} on {layer} at the {side} edge, expected {' or '.join(sorted(SIDE_LAYERS[side]))}")
    judge(not wrong_side, f"pin sides: {len(wrong_side)} ports on the wrong edge" + "".join(f"\n    {text}" for text in wrong_side))
    judge(not wrong_layer, f"pin layers: {len(wrong_layer)} pins on the wrong layer" + "".join(f"\n    {text}" for text in wrong_layer))

    corner_x = die.xMin() / um
    corner_y = die.yMin() / um
    for name in ("clk", "hclk"):
        place = places.get(name)
        if place is None:
            judge(False, f"clock pins: {name} has no pin")
            continue
        distance = math.hypot(place[1] - corner_x, place[2] - corner_y)
        judge(distance <= CLOCK_CORNER_UM,
              f"clock pins: {name} {distance:.2f} um from the south-west corner, at most {CLOCK_CORNER_UM}")

    if srams:
        sram_east = max(inst.getBBox().xMax() for inst in srams) / um
        for name in ("scan_en", "scan_mode"):
            place = places.get(name)
            judge(place is not None and place[0] == "north" and place[1] > sram_east,
                  f"scan pins: {name} at x = {place[1] if place else 'none'} um, expected on the north edge east of "
                  f"the SRAMs ({sram_east:.2f} um)")

    ahb = [place[1] for name, place in places.items() if place and port_base(name) in AHB_PORTS
           and name != "hresetn"]
    for name in ("rst_n", "hresetn"):
        place = places.get(name)
        judge(place is not None and ahb and place[1] < min(ahb),
              f"reset pins: {name} at x = {place[1] if place else 'none'} um, expected west of the other AHB pins")

    buses = {}
    for name, place in places.items():
        if place and "[" in name:
            buses.setdefault(port_base(name), []).append((port_bit(name), place))
    out_of_order = []
    for base, bits in sorted(buses.items()):
        bits.sort()
        along = [place[2] if place[0] in ("west", "east") else place[1] for _, place in bits]
        rising = all(a < b for a, b in zip(along, along[1:]))
        falling = all(a > b for a, b in zip(along, along[1:]))
        if not (rising or falling):
            out_of_order.append(base)
    judge(not out_of_order, f"pin order: {len(out_of_order)} buses not in bit order along their edge"
                            + (f" ({', '.join(out_of_order)})" if out_of_order else ""))


# scan chains

def is_scan_flop(master):
    return master.getName().startswith("SDFH")


def is_lockup(master):
    return master.getName().startswith("DLLx")


def is_flop(master):
    return (master.isSequential() and not master.isBlock() and not is_lockup(master)
            and not master.getName().startswith("ICG"))


def follow(net):
    """Scan inputs and lockup latch inputs reached from a net through buffers and inverters, and scan_out ports."""
    found = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    seen = {net.getName()}
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                found.append(iterm)
            elif is_lockup(master) and pin == "D":
                found.append(iterm)
            elif master.getName().startswith(("BUF", "INV", "HB")) and not master.isSequential():
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() and output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        pending.append(output.getNet())
                        ports += [bterm.getName() for bterm in output.getNet().getBTerms()
                                  if bterm.getIoType() == "OUTPUT"]
    return found, ports


def trace_chain(block, start):
    bterm = block.findBTerm(start)
    if bterm is None or bterm.getNet() is None:
        return None, f"{start} is not connected"
    flops = []
    net = bterm.getNet()
    visited = set()
    while True:
        found, ports = follow(net)
        if ports and not found:
            return flops, ports[0]
        if len(found) != 1:
            return flops, f"a fork or an end into {len(found)} scan inputs after {len(flops)} flops"
        inst = found[0].getInst()
        if inst.getName() in visited:
            return flops, "a loop"
        visited.add(inst.getName())
        if is_scan_flop(inst.getMaster()):
            flops.append(inst.getName())
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if len(outputs) != 1:
            return flops, f"{inst.getName()} has no scan output"
        net = outputs[0].getNet()


def check_scan(block, spare_prefix):
    # Spare flops (flow/spares.tcl) have their clock tied and join no chain until a metal-only change puts one to
    # use: exactly the names that start with the spare prefix are left out, any other flop off a chain fails.
    spares = [inst for inst in block.getInsts() if is_flop(inst.getMaster()) and inst.getName().startswith(spare_prefix)]
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster()) and not inst.getName().startswith(spare_prefix)]
    passes.append(f"scan: {len(spares)} spare flops ({spare_prefix}*) left out")
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    judge(not plain, f"scan: {len(plain)} of {len(flops)} flops are not scan flops"
                     + (f" ({', '.join(plain[:5])}{' ...' if len(plain) > 5 else ''})" if plain else ""))

    lengths = []
    chained = set()
    for index in range(SCAN_CHAINS):
        chain, end = trace_chain(block, f"scan_in[{index}]")
        if chain is None or not re.fullmatch(r"scan_out\[\d+\]", end):
            judge(False, f"scan: chain {index} from scan_in[{index}] does not reach a scan_out port: {end}")
            continue
        lengths.append(len(chain))
        chained.update(chain)
        passes.append(f"scan: chain {index} has {len(chain)} flops, scan_in[{index}] to {end}")
    if len(lengths) == SCAN_CHAINS:
        judge(max(lengths) - min(lengths) <= 1,
              f"scan: chains of {min(lengths)} to {max(lengths)} flops, balanced within one")
    scan_flops = sum(1 for inst in flops if is_scan_flop(inst.getMaster()))
    judge(scan_flops > 0 and len(chained) == scan_flops, f"scan: {len(chained)} of {scan_flops} scan flops are on a chain")


def read_block(path):
    # odb aborts the process on a missing file, so that case is caught first
    if not os.path.isfile(path):
        print(f"MISS  database: {path} does not exist")
        return None
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, path)
    except Exception as error:
        print(f"MISS  database: {path}: {error}")
        return None
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print(f"MISS  database: {path} holds no block")
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--config", action="append",
                        help="a make file of flow settings, repeated for one read on top of another; "
                             "default flow/config.mk")
    parser.add_argument("--floorplan", help="the database as floorplanned; default ../floorplan/ beside DATABASE")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.config or ["flow/config.mk"]:
        try:
            settings.update(read_settings(path))
        except OSError as error:
            print(f"MISS  settings: {error}")
            return 1
    check_settings(settings)

    block = read_block(arguments.database)
    floorplan = arguments.floorplan or os.path.join(os.path.dirname(os.path.dirname(arguments.database)),
                                                    "floorplan", os.path.basename(arguments.database))
    start = read_block(floorplan)
    if block is None or start is None:
        return 1
    um = block.getDbUnitsPerMicron()
    judge(start.getCoreArea().ll() == block.getCoreArea().ll() and start.getCoreArea().ur() == block.getCoreArea().ur(),
          f"outline: the core of {floorplan} is the placed database's")

    check_outline(block, um)
    check_utilisation(block, start, um)
    srams = check_macros(block, um)
    check_keepouts(block, um, srams)
    check_pins(block, um, srams)
    spare_prefix = setting(settings, "SPARE_PREFIX")
    if spare_prefix:
        check_scan(block, spare_prefix)

    for text in passes:
        print(f"ok    {text}")
    for text in misses:
        print(f"MISS  {text}")
    print(f"floorplan: {len(passes)} passed, {len(misses)} failed")
    return 1 if misses else 0


# openroad -python turns any SystemExit into a traceback, and without -exit even a zero status into a failure
if main():
    sys.stdout.flush()
    os._exit(1)
