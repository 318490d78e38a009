import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import frame_and_write  # noqa: E402

database, output = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# colour by unit, the last matching prefix winning
units = [
    ("", (180, 180, 180)),
    ("u_weights/", (224, 112, 32)),
    ("u_datapath.u_mac_array/", (32, 112, 208)),
    ("u_datapath.u_window_regfile/", (32, 160, 64)),
]
macro_colour = (48, 48, 48)

die = block.getDieArea()
width = int(os.environ.get("WIDTH", "900"))
scale = (width - 1) / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def paint(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, max(y0, int((die.yMax() - box.yMin()) * scale) - 1))
    for row in pixels[y0:y1 + 1]:
        row[3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 + 1 - x0)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAP", "FILLER", "DECAP")):
        continue
    if master.isBlock():
        paint(inst.getBBox(), macro_colour)
        continue
    name = inst.getName()
    paint(inst.getBBox(), [colour for prefix, colour in units if name.startswith(prefix)][-1])

# spare clusters, each cell in magenta and each cluster framed
spare_prefix = os.environ.get("SPARE_PREFIX", "spare_")
spare_colour = (208, 0, 160)
clusters = {}
for inst in block.getInsts():
    if inst.getName().startswith(spare_prefix):
        paint(inst.getBBox(), spare_colour)
        box = inst.getBBox()
        cluster = clusters.setdefault(inst.getName().rsplit("_", 1)[0], [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        cluster[:] = [min(cluster[0], box.xMin()), min(cluster[1], box.yMin()),
                      max(cluster[2], box.xMax()), max(cluster[3], box.yMax())]
frame = int(1.5 * block.getDbUnitsPerMicron())
line = max(1, int(2 / scale))
for x0, y0, x1, y1 in clusters.values():
    x0, y0, x1, y1 = x0 - frame, y0 - frame, x1 + frame, y1 + frame
    for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
        paint(odb.Rect(*edge), spare_colour)

frame_and_write(pixels, width, output)
