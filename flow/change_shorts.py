"""Shorts between the nets a metal-only change routed and every other net's wiring.

usage: openroad -python flow/change_shorts.py BLOCK.odb CONNECTIONS [--lanes N]

The change's route hands the nets it keeps to the detailed router as FIXED wiring (flow/eco_route.tcl), and the
router does not report where its new wiring touches that: at twelve lanes it ended with 0 markers and a via of a
changed net on another net's M2 wire, which sign-off's LVS then found as a short. So the changed block is read
again here: every segment and via of each net that CONNECTIONS lists ("changes NET") is drawn as rectangles, and
every other net's segments and vias on the same layers are tested against them. A rectangle of one net that
overlaps one of another net on the same layer is a short. Each is printed with the spare gate pin of the changed
net nearest to it, as a line that flow/spare_avoid.txt can take, and the script then fails.

Drawn: path segments at their layer's width, or their rule's width where a path has one, extended at each end by
half the width or by the point's own extension; vias as their cut and metal boxes; the patch rectangles that the
router adds to some paths. Not drawn: cell pins and obstructions, and spacing, which is the sign-off DRC's. So a pass
means no short among the drawn shapes only. A wire op other than a path, point, via, rectangle, rule or terminal fails.
"""
import argparse
import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"change_shorts: error: {message}", flush=True)
    os._exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("connections")
parser.add_argument("--lanes", type=int, default=6)
parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX", "spare_"))
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
if block is None:
    fail(f"no block in {arguments.database}")
um = block.getDbUnitsPerMicron()

changed = set()
with open(arguments.connections) as lines:
    for line in lines:
        words = line.split()
        if words and words[0] == "changes":
            changed.add(words[1])
if not changed:
    fail(f"{arguments.connections} lists no changed net")

Decoder = odb.dbWireDecoder
CELL = 2 * um


def shapes(net):
    """The net's wiring as (layer name, x0, y0, x1, y1) rectangles."""
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    # The decoder gives no patch rectangle's offsets here, so each is read from the wire's own data: the k-th
    # rectangle decoded is the k-th rectangle op (code 14 in the op's low five bits), whose value and the three
    # operands after it are the offsets from the path's last point.
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append([wire.getData(index + offset) for offset in range(4)])
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            # a path that starts at a junction has no point of its own here; the router writes none
            fail(f"net {net.getName()}: a path from a junction, which this check does not draw")
        if op == Decoder.PATH:
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif op in (Decoder.ITERM, Decoder.BTERM):
            pass
        elif op == Decoder.RULE:
            rule = decoder.getRule()
            if rule is not None and rule.getWidth():
                width = rule.getWidth()
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            if op == Decoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            half = width // 2
            point = (x, y, half if ext is None else ext)
            if last is not None and (last[0], last[1]) != (x, y):
                (x0, y0, e0), (x1, y1, e1) = sorted([last, point])
                if y0 == y1:
                    out.append((layer.getName(), x0 - e0, y0 - half, x1 + e1, y0 + half))
                elif x0 == x1:
                    out.append((layer.getName(), x0 - half, y0 - e0, x0 + half, y1 + e1))
                else:
                    fail(f"net {net.getName()}: a segment that is neither horizontal nor vertical")
            last = point
        elif op == Decoder.RECT:
            if not rects or last is None:
                fail(f"net {net.getName()}: a patch rectangle with no offsets or no point before it")
            x0, y0, x1, y1 = rects.pop(0)
            out.append((layer.getName(), last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
            if last is None:
                fail(f"net {net.getName()}: a via with no point before it")
            for box in via.getBoxes():
                out.append((box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                            last[0] + box.xMax(), last[1] + box.yMax()))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
        else:
            fail(f"net {net.getName()}: wire op {op} can't be drawn")
    return out


def cells(rect):
    _, x0, y0, x1, y1 = rect
    for cx in range(x0 // CELL, x1 // CELL + 1):
        for cy in range(y0 // CELL, y1 // CELL + 1):
            yield cx, cy


# the changed nets' shapes, by grid cell
grid = defaultdict(list)
found = 0
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {arguments.database}")
    for rect in shapes(net):
        found += 1
        for cell in cells(rect):
            grid[cell].append((name, rect))
if not found:
    fail("the changed nets have no wiring")

# every other net's shapes against them
shorts = {}
others = 0
for net in block.getNets():
    name = net.getName()
    if name in changed or net.isSpecial():
        continue
    others += 1
    for rect in shapes(net):
        for cell in cells(rect):
            for owner, mine in grid.get(cell, ()):
                if mine[0] == rect[0] and mine[1] < rect[3] and rect[1] < mine[3] and mine[2] < rect[4] and rect[2] < mine[4]:
                    x = (max(mine[1], rect[1]) + min(mine[3], rect[3])) // 2
                    y = (max(mine[2], rect[2]) + min(mine[4], rect[4])) // 2
                    shorts.setdefault((owner, name, rect[0]), (x, y))

print(f"change_shorts: {len(changed)} changed nets ({found} shapes) against {others} other nets")
for (owner, other, layer), (x, y) in sorted(shorts.items()):
    near = None
    for iterm in block.findNet(owner).getITerms():
        inst = iterm.getInst()
        if not inst.getName().startswith(arguments.prefix):
            continue
        box = iterm.getBBox()
        distance = max(box.xMin() - x, x - box.xMax(), 0) + max(box.yMin() - y, y - box.yMax(), 0)
        if near is None or distance < near[0]:
            near = (distance, f"{inst.getName()}/{iterm.getMTerm().getName()}")
    print(f"change_shorts: short on {layer} at ({x / um:.3f}, {y / um:.3f}) um between {owner} and {other}; "
          f"nearest spare pin of {owner}: {near[1] if near else 'none'} ({near[0] / um if near else 0:.3f} um)")
    if near:
        print(f"change_shorts: avoid: {arguments.lanes} {near[1].split('/')[0]}")
if shorts:
    print(f"change_shorts: FAIL, {len(shorts)} shorts")
    sys.exit(1)
print("change_shorts: pass, 0 shorts among the drawn shapes")
