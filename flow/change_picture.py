"""Picture of a metal-only change: the window of the die that the changed nets' wiring spans, with the cells in grey,
the SRAMs dark, the spare cells light magenta and those that the change used in magenta, and each changed net's
wiring coloured by layer (M1 black, M2 blue, M3 green, M4 orange, M5 red, above M5 purple).

    openroad -python flow/change_picture.py CHANGED.odb CONNECTIONS OUTPUT.png

CONNECTIONS is the change's connection list (flow/spare_map.py): its "connect INSTANCE PIN NET" lines name the
instances the change touched and its "changes NET" lines the nets whose wiring is drawn. It fails where the list
names no changed net, or a net or instance the database lacks, or a changed net has no wiring (its messages carry
flow/change_shorts.py's prefix, whose fail() it uses).
"""
import ast
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import frame_and_write  # noqa: E402

# The wiring is drawn as flow/change_shorts.py reads it: its fail() and shapes() are taken from its source, so that
# both read the same rectangles, without running its check.
source_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "change_shorts.py")
tree = ast.parse(open(source_path).read(), source_path)
functions = [node for node in tree.body if isinstance(node, ast.FunctionDef) and node.name in ("fail", "shapes")]
if len(functions) != 2:
    print("change_picture: error: fail() and shapes() not found in flow/change_shorts.py", flush=True)
    sys.exit(1)
reader = {"odb": odb, "os": os, "Decoder": odb.dbWireDecoder}
exec(compile(ast.Module(body=functions, type_ignores=[]), source_path, "exec"), reader)
fail, shapes = reader["fail"], reader["shapes"]

if len(sys.argv) != 4:
    print("usage: change_picture.py CHANGED.odb CONNECTIONS OUTPUT.png", flush=True)
    sys.exit(1)
database, connections, output = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
if block is None:
    fail(f"no block in {database}")
um = block.getDbUnitsPerMicron()

changed = set()
touched = set()
with open(connections) as lines:
    for line in lines:
        words = line.split()
        if words and words[0] == "connect":
            touched.add(words[1])
        elif words and words[0] == "changes":
            changed.add(words[1])
if not changed:
    fail(f"{connections} lists no changed net")

wiring = []
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} of the list is not in the database")
    drawn = shapes(net)
    if not drawn:
        fail(f"changed net {name} has no wiring")
    wiring.extend(drawn)
for name in touched:
    if block.findInst(name) is None:
        fail(f"instance {name} of the list is not in the database")

margin = 5 * um
die = block.getDieArea()
x_min = max(die.xMin(), min(s[1] for s in wiring) - margin)
y_min = max(die.yMin(), min(s[2] for s in wiring) - margin)
x_max = min(die.xMax(), max(s[3] for s in wiring) + margin)
y_max = min(die.yMax(), max(s[4] for s in wiring) + margin)
width = int(os.environ.get("WIDTH", "1200"))
scale = (width - 1) / (x_max - x_min)
height = int((y_max - y_min) * scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def paint(x0, y0, x1, y1, colour):
    if x1 < x_min or x0 > x_max or y1 < y_min or y0 > y_max:
        return
    px0 = max(0, int((x0 - x_min) * scale))
    px1 = min(width - 1, max(px0, int((x1 - x_min) * scale) - 1))
    py0 = max(0, int((y_max - y1) * scale))
    py1 = min(height - 1, max(py0, int((y_max - y0) * scale) - 1))
    for row in pixels[py0:py1 + 1]:
        row[3 * px0:3 * (px1 + 1)] = bytes(colour) * (px1 + 1 - px0)


prefix = os.environ.get("SPARE_PREFIX", "spare_")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAP", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    name = inst.getName()
    if master.isBlock():
        colour = (48, 48, 48)
    elif name in touched and name.startswith(prefix):
        colour = (208, 0, 160)
    elif name.startswith(prefix):
        colour = (240, 190, 230)
    else:
        colour = (215, 215, 215)
    paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

layers = {"M1": (0, 0, 0), "M2": (32, 64, 224), "M3": (0, 150, 60), "M4": (240, 130, 0), "M5": (220, 0, 0)}
for layer, x0, y0, x1, y1 in wiring:
    if layer.startswith("V"):
        continue
    paint(x0, y0, x1, y1, layers.get(layer, (120, 0, 200)))

print(f"change_picture: {len(changed)} nets, {len(wiring)} shapes, window "
      f"({x_min / um:.2f}, {y_min / um:.2f}) to ({x_max / um:.2f}, {y_max / um:.2f}) um, {width} x {height} px")
frame_and_write(pixels, width, output)
