"""The spare-cell map of a changed block, as an reStructuredText table for doc/integration.rst.

usage: python3 scripts/spare_map_table.py SPARES.rpt CONNECTIONS [--title TITLE]

SPARES.rpt is the spare stage's cluster report (build/flow/place/spares.rpt: cluster, kind, position, distance from
the AHB slave); CONNECTIONS is a change's connection list (build/flow/change/connections.txt). Each cluster gets a
row with its position, the logic gates the change used in it and how many of its seven logic gates stay free. A
cluster in the report with no line, or a line that can't be read, fails.
"""
import argparse
import re
import sys

GATES = ["nand2x1", "nor2x1", "invx1", "aoi22x1", "oai22x1", "xor2x1", "ao22x1"]

parser = argparse.ArgumentParser()
parser.add_argument("spares")
parser.add_argument("connections")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

clusters = []
with open(arguments.spares) as lines:
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            sys.exit(f"spare_map_table: {arguments.spares}:{number}: can't read \"{line.strip()}\"")
        clusters.append((words[0], words[1], float(words[2]), float(words[3]), float(words[5])))
if not clusters:
    sys.exit(f"spare_map_table: no cluster in {arguments.spares}")

used = {}
with open(arguments.connections) as lines:
    for line in lines:
        words = line.split()
        if words and words[0] == "connect" and words[1].startswith("spare_"):
            match = re.match(r"(spare_[a-z]\d+)_(\w+)$", words[1])
            if not match:
                sys.exit(f"spare_map_table: can't read the spare name {words[1]}")
            if match.group(2) in GATES:
                used.setdefault(match.group(1), set()).add(match.group(2))
unknown = set(used) - {name for name, *_ in clusters}
if unknown:
    sys.exit(f"spare_map_table: the connections use clusters the report lacks: {' '.join(sorted(unknown))}")

print(f".. list-table:: {arguments.title}".rstrip())
print("   :header-rows: 1")
print("   :widths: 16 10 18 42 14")
print()
for cell in ["cluster", "kind", "x, y (um)", "gates used by the change", "gates free"]:
    print(f"   {'*' if cell == 'cluster' else ' '} - {cell}")
total_used = 0
for name, kind, x, y, _ in clusters:
    gates = sorted(used.get(name, ()), key=GATES.index)
    total_used += len(gates)
    print(f"   * - {name}")
    print(f"     - {kind}")
    print(f"     - {x:.2f}, {y:.2f}")
    print(f"     - {', '.join(g.replace('x1', '') for g in gates) or '--'}")
    print(f"     - {len(GATES) - len(gates)} of {len(GATES)}")
print()
print(f"{len(clusters)} clusters, {total_used} of {len(GATES) * len(clusters)} logic gates used, "
      f"{len(GATES) * len(clusters) - total_used} free (with every cluster's two flops, TIEHI and TIELO).")
