# pins by edge and port group, and the supply straps, from the block's abstract
import argparse
import re
import sys
from collections import defaultdict

SINGLE = ("clk", "hclk", "rst_n", "hresetn")
PREFIXES = (
    ("fill_", "fill_valid, fill_ready, fill_data"),
    ("req_", "req_valid, req_ready, req_data"),
    ("res_", "res_ready, res_valid, res_data"),
    ("scan_", "scan_en, scan_mode, scan_in, scan_out"),
    ("h", "AHB"),
)
EDGES = ("west", "east", "south", "north")
TOLERANCE = 0.0005


class LefError(Exception):
    pass


def group_of(name):
    base = name.split("[")[0]
    if base in SINGLE:
        return base
    for prefix, label in PREFIXES:
        if base.startswith(prefix):
            return label
    raise LefError(f"pin {name} belongs to no port group")


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            found.append(words)
            continue
        for part in " ".join(words).split(";"):
            if part.strip():
                found.append(part.split())
    return found


def read_lef(path, design):
    with open(path) as file:
        items = statements(file.read())
    size = None
    pins = {}
    obstructions = []
    index = 0
    inside = False
    while index < len(items):
        words = items[index]
        if words[:2] == ["MACRO", design]:
            inside = True
        elif words[:2] == ["END", design]:
            inside = False
        elif inside and words[0] == "ORIGIN":
            if len(words) != 3 or float(words[1]) != 0 or float(words[2]) != 0:
                raise LefError(f"ORIGIN other than 0 0: {' '.join(words)}")
        elif inside and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"unreadable SIZE: {' '.join(words)}")
            size = (float(words[1]), float(words[3]))
        elif inside and words[0] == "PIN":
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": []}
            layer = None
            index += 1
            while items[index][:2] != ["END", name]:
                words = items[index]
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None or len(words) != 5:
                        raise LefError(f"pin {name}: unreadable RECT {' '.join(words)}")
                    pin["shapes"].append((layer, *map(float, words[1:])))
                elif words[0] not in ("PORT", "END", "SHAPE"):
                    raise LefError(f"pin {name}: unexpected statement {' '.join(words)}")
                index += 1
                if index == len(items):
                    raise LefError(f"pin {name} has no END")
            if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
                raise LefError(f"pin {name} lacks a shape, a direction or a use")
            pins[name] = pin
        elif inside and words[0] == "OBS":
            layer = None
            index += 1
            while items[index] != ["END"]:
                words = items[index]
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    obstructions.append((layer, *map(float, words[1:])))
                else:
                    raise LefError(f"OBS: unexpected statement {' '.join(words)}")
                index += 1
        index += 1
    if size is None:
        raise LefError(f"no MACRO {design} with a SIZE in {path}")
    if not pins:
        raise LefError(f"MACRO {design} has no pins")
    return size, pins, obstructions


def edge_of(name, shape, size):
    layer, left, bottom, right, top = shape
    width, height = size
    touched = [edge for edge, hit in (("west", abs(left) < TOLERANCE), ("east", abs(right - width) < TOLERANCE),
                                      ("south", abs(bottom) < TOLERANCE), ("north", abs(top - height) < TOLERANCE))
               if hit]
    if len(touched) != 1:
        raise LefError(f"pin {name} touches {len(touched)} die edges ({', '.join(touched) or 'none'})")
    edge = touched[0]
    position = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    return edge, position


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--design", default="resampler")
    arguments = parser.parse_args()
    size, pins, obstructions = read_lef(arguments.lef, arguments.design)
    print(f"size {size[0]:.3f} x {size[1]:.3f} um, {size[0] * size[1]:.1f} um2")

    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    other = set(pins) - set(signals) - set(supplies)
    if other:
        raise LefError(f"pins of another use: {', '.join(sorted(other))}")
    placed = []
    shapes = defaultdict(set)
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge, position = edge_of(name, shape, size)
        placed.append((edge, position, name, shape[0], group_of(name), pin["direction"]))
        shapes[shape[0]].add((round(shape[3] - shape[1], 4), round(shape[4] - shape[2], 4)))
    print(f"{len(signals)} signal pins, {len(supplies)} supply pins")
    for layer in sorted(shapes):
        print(f"  {layer} pin shapes (x by y): {', '.join(f'{dx:g} x {dy:g}' for dx, dy in sorted(shapes[layer]))} um")

    print("edge   group                                    pins  position (um)      layers   directions")
    rows = defaultdict(list)
    for entry in placed:
        rows[(entry[0], entry[4])].append(entry)
    for edge in EDGES:
        keyed = sorted(rows.items(), key=lambda item: min(entry[1] for entry in item[1]))
        for (side, label), entries in keyed:
            if side != edge:
                continue
            positions = [entry[1] for entry in entries]
            layers = sorted({entry[3] for entry in entries})
            directions = sorted({entry[5].lower() for entry in entries})
            span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
            print(f"{edge:6} {label:40} {len(entries):4}  {span:18} {'+'.join(layers):8} {'+'.join(directions)}")

    for edge in EDGES:
        along = sorted((entry for entry in placed if entry[0] == edge), key=lambda entry: entry[1])
        if not along:
            continue
        order = []
        for entry in along:
            base = entry[2].split("[")[0]
            if not order or order[-1] != base:
                order.append(base)
        repeats = len(order) - len(set(order))
        same_layer = sum(1 for first, second in zip(along, along[1:]) if first[3] == second[3])
        print(f"{edge} order from the {'south' if edge in ('west', 'east') else 'west'}: {' '.join(order)}"
              f" ({repeats} ports split, {same_layer} neighbouring pairs on one layer)")
        buses = defaultdict(list)
        for entry in along:
            if bit(entry[2]) is not None:
                buses[entry[2].split("[")[0]].append(bit(entry[2]))
        for base, bits in sorted(buses.items()):
            rising = bits == sorted(bits)
            falling = bits == sorted(bits, reverse=True)
            trend = "rising" if rising else "falling" if falling else "NOT IN BIT ORDER"
            print(f"  {base}[{max(bits)}:{min(bits)}] bits {trend} along the edge")

    for name, pin in sorted(supplies.items()):
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape[1:])
        for layer, rects in sorted(by_layer.items()):
            rects.sort()
            widths = sorted({round(right - left, 4) for left, bottom, right, top in rects})
            pitches = sorted({round(second[0] - first[0], 4) for first, second in zip(rects, rects[1:])})
            bottoms = sorted({bottom for left, bottom, right, top in rects})
            tops = sorted({top for left, bottom, right, top in rects})
            vertical = all(top - bottom > right - left for left, bottom, right, top in rects)
            print(f"{name} ({pin['use'].lower()}) on {layer}: {len(rects)} {'vertical' if vertical else 'MIXED'} straps, "
                  f"width {'/'.join(f'{w:g}' for w in widths)} um, pitch {'/'.join(f'{p:g}' for p in pitches) or 'none'} um, "
                  f"y {'/'.join(f'{b:g}' for b in bottoms)} to {'/'.join(f'{t:g}' for t in tops)} um, "
                  f"first at x = {rects[0][0]:g} um, last at x = {rects[-1][0]:g} um")

    layers = sorted({entry[0] for entry in obstructions})
    whole = all(abs(entry[1]) < TOLERANCE and abs(entry[2]) < TOLERANCE and abs(entry[3] - size[0]) < TOLERANCE and
                abs(entry[4] - size[1]) < TOLERANCE for entry in obstructions)
    print(f"obstructions on {' '.join(layers)}, {'each the whole outline' if whole else 'NOT ALL THE WHOLE OUTLINE'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"lef_pins: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
