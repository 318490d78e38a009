"""Map a change onto the spare cells of a finished block, as a list of moved connections.

usage: openroad -python flow/spare_map.py trial|id IN.odb OUT.connections [--lanes N] [--revision R] [--avoid FILE]

The output holds "connect INSTANCE PIN NET" lines, read by flow/reconnect.tcl, and "changes NET" lines naming
every net whose pins the change moves. No cell is added, removed, moved or resized.

trial: four spare gates near the AHB slave each take one input from an existing signal net of the kinds that the
identification register's change will use (a register's data input, a register's output and two buffered inputs
of the slave), their outputs left open, so that the function is unchanged.

id: the identification register. The base netlist keeps its own logic, and the change is made at the data inputs
of the registers whose next state changes:
    identify   = transfer, word size, read, haddr = 0x010 (from the buffered AHB inputs)
    read_data  = identify ? ID : the base's next state, bit by bit
    hreadyout  = base | (identify & !error_first & !waiting)
    hresp      = base & !(identify & !error_first & !waiting)
Each revision bit goes through a cell whose constant input is a tie cell's net, so that a later metal-only change
can set any revision by moving that input between the cluster's TIELO and TIEHI nets.
"""
import argparse
import math
import os
import re
import sys

import odb


def fail(message):
    print(f"spare_map: error: {message}", flush=True)
    os._exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=("trial", "id"))
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--lanes", type=int, default=6)
parser.add_argument("--revision", type=int, default=1)
parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX", "spare_"))
parser.add_argument("--avoid", help="a file of lines \"LANES INSTANCE\" (# starts a comment): spare gates of that "
                    "configuration left unused, each one whose pin the detailed router could not reach")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def inst(name):
    found = block.findInst(escaped(name)) or block.findInst(name)
    if found is None:
        fail(f"no instance {name}")
    return found


def pin_net(name, pin):
    net = inst(name).findITerm(pin).getNet()
    if net is None:
        fail(f"{name}/{pin} is not connected")
    return net.getName()


def centre(instance):
    box = instance.getBBox()
    return (box.xMin() + box.xMax()) / 2 / um, (box.yMin() + box.yMax()) / 2 / um


def buffered_input(port):
    """The net after the input buffer of an AHB input port."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no input port {port}")
    loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or not re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
        fail(f"input port {port} does not feed a single buffer")
    return loads[0].getInst().getFirstOutput().getNet().getName()


# spare clusters
# kind of gate -> the functions it can serve, each as (input pins in use, constant pins), 1 for the TIEHI net
functions = {
    "NAND2": {"nand2": (("A", "B"), {}), "inv": (("A",), {"B": 1})},
    "NOR2": {"nor2": (("A", "B"), {}), "inv": (("A",), {"B": 0})},
    "INV": {"inv": (("A",), {})},
    "AOI22": {"nand2": (("A1", "A2"), {"B1": 0, "B2": 0}), "nor2": (("A1", "B1"), {"A2": 1, "B2": 1}),
              "inv": (("A1",), {"A2": 1, "B1": 0, "B2": 0}), "nmux": (("A1", "A2", "B1", "B2"), {})},
    "OAI22": {"nor2": (("A1", "A2"), {"B1": 1, "B2": 1}), "nand2": (("A1", "B1"), {"A2": 0, "B2": 0}),
              "inv": (("A1",), {"A2": 0, "B1": 1, "B2": 1})},
    "XOR2": {"inv": (("A",), {"B": 1})},
    "AO22": {"and2": (("A1", "A2"), {"B1": 0, "B2": 0}), "or2": (("A1", "B1"), {"A2": 1, "B2": 1}),
             "mux": (("A1", "A2", "B1", "B2"), {})},
}
clusters = {}
for instance in block.getInsts():
    name = instance.getName()
    if not name.startswith(arguments.prefix):
        continue
    cluster, member = name.rsplit("_", 1)
    entry = clusters.setdefault(cluster, {"gates": {}, "centre": None})
    kind = re.match(r"([A-Z]+\d*)", instance.getMaster().getName()).group(1)
    if kind in functions:
        entry["gates"][kind] = instance
    if member == "tielo":
        entry["centre"] = centre(instance)
if not clusters:
    fail(f"no spare cells ({arguments.prefix}*) in {arguments.database}")
for cluster, entry in clusters.items():
    entry["low"] = f"{cluster}_lo"
    entry["high"] = f"{cluster}_hi"
    for net in (entry["low"], entry["high"]):
        if block.findNet(net) is None:
            fail(f"no tie net {net}")
    for kind, gate in entry["gates"].items():
        output = [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0]
        inputs = [iterm.getNet().getName() if iterm.getNet() else None
                  for iterm in gate.getITerms() if iterm.isInputSignal()]
        if output.getNet() is not None or any(net != entry["low"] for net in inputs):
            entry["gates"][kind] = None

# gates the detailed router could not reach in an earlier run of the change, named in the avoid file
if arguments.avoid:
    avoided = []
    with open(arguments.avoid) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                fail(f"{arguments.avoid}:{number}: can't read \"{line.strip()}\"")
            if int(words[0]) != arguments.lanes:
                continue
            cluster, member = words[1].rsplit("_", 1)
            gates = clusters.get(cluster, {}).get("gates", {})
            kind = next((kind for kind, gate in gates.items() if gate is not None and gate.getName() == words[1]), None)
            if kind is None:
                fail(f"{arguments.avoid}:{number}: {words[1]} is no free spare gate of this block")
            gates[kind] = None
            avoided.append(words[1])
    print(f"spare_map: {len(avoided)} spare gates avoided ({arguments.avoid}): {' '.join(avoided) or 'none'}")

connections = []
changed = set()


def use(kind_function, inputs, output, near, label):
    """Put one gate function on the nearest free spare that serves it; returns the cells used."""
    best = None
    for cluster, entry in clusters.items():
        for kind, gate in entry["gates"].items():
            if gate is None or kind_function not in functions[kind]:
                continue
            distance = math.dist(entry["centre"], near)
            # a cell that serves more functions is kept for them
            rank = (distance + 4 * len(functions[kind]), distance)
            if best is None or rank < best[0]:
                best = (rank, cluster, kind, gate)
    if best is None:
        fail(f"no free spare serves {kind_function} for {label}")
    _, cluster, kind, gate = best
    clusters[cluster]["gates"][kind] = None
    pins, constants = functions[kind][kind_function]
    if len(pins) != len(inputs):
        fail(f"{kind_function} on {kind} takes {len(pins)} inputs, {label} gives {len(inputs)}")
    name = gate.getName()
    for pin, net in zip(pins, inputs):
        net = clusters[cluster]["high" if net == 1 else "low"] if net in (0, 1) else net
        if net != clusters[cluster]["low"]:
            connections.append(f"connect {name} {pin} {net}")
            changed.update((net, clusters[cluster]["low"]))
    for pin, value in constants.items():
        if value:
            connections.append(f"connect {name} {pin} {clusters[cluster]['high']}")
            changed.update((clusters[cluster]["high"], clusters[cluster]["low"]))
    output_pin = [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0].getMTerm().getName()
    if output is not None:
        connections.append(f"connect {name} {output_pin} {output}")
        changed.add(output)
    print(f"spare_map: {label}: {kind_function} on {name} ({kind}), {math.dist(clusters[cluster]['centre'], near):.1f} um away")
    return [name]


slave = [instance for instance in block.getInsts() if instance.getName().startswith("u_ahb.")]
slave_centre = (sum(centre(i)[0] for i in slave) / len(slave), sum(centre(i)[1] for i in slave) / len(slave))

if arguments.mode == "trial":
    taps = [
        ("nand2", [pin_net("u_ahb.read_data[0]_reg", "D"), 0], "a register's data input"),
        ("nand2", [pin_net("u_ahb.read_data[1]_reg", "QN"), 0], "a register's output"),
        ("inv", [buffered_input("haddr[4]")], "a buffered address input"),
        ("inv", [buffered_input("hwrite")], "a buffered direction input"),
    ]
    for function, inputs, label in taps:
        use(function, inputs, None, slave_centre, label)

else:
    lanes = arguments.lanes
    word = (arguments.revision << 16) | ((36 // lanes) << 8) | lanes
    print(f"spare_map: ID = 0x{word:08x} (LANES {lanes}, interval {36 // lanes}, revision {arguments.revision})")
    used = []

    def gate(function, inputs, net, near, label=None):
        used.extend(use(function, inputs, net, near, label or net))
        return net

    signal = {port: buffered_input(port) for port in
              [f"haddr[{bit}]" for bit in range(12)] + ["hsize[0]", "hsize[1]", "hsize[2]", "hwrite", "hsel",
                                                       "htrans[1]", "hready"]}
    near = slave_centre

    # address, size and direction decode
    zero_pairs = [("haddr[0]", "haddr[1]"), ("haddr[2]", "haddr[3]"), ("haddr[5]", "haddr[6]"),
                  ("haddr[7]", "haddr[8]"), ("haddr[9]", "haddr[10]"), ("haddr[11]", "hwrite"),
                  ("hsize[0]", "hsize[2]")]
    zeros = [gate("nor2", [signal[a], signal[b]], f"eco_id_zero_{index}", near) for index, (a, b) in enumerate(zero_pairs)]
    highs = zeros + [signal["haddr[4]"], signal["hsize[1]"], signal["hsel"], signal["htrans[1]"], signal["hready"]]
    pairs_low = [gate("nand2", highs[2 * index:2 * index + 2], f"eco_id_pair_{index}_n", near) for index in range(6)]
    quads = [gate("nor2", pairs_low[2 * index:2 * index + 2], f"eco_id_quad_{index}", near) for index in range(3)]
    half_n = gate("nand2", quads[:2], "eco_id_half_n", near)
    last_n = gate("inv", [quads[2]], "eco_id_last_n", near)
    identify = gate("nor2", [half_n, last_n], "eco_id_identify", near)

    # response: the change applies only where the base takes its last branch (no ERROR second cycle, not waiting)
    ready = gate("inv", [pin_net("hreadyout_reg", "QN")], "eco_id_hreadyout", centre(inst("hreadyout_reg")))
    error_first = gate("nor2", [pin_net("hresp_reg", "QN"), ready], "eco_id_error_first", centre(inst("hresp_reg")))
    waiting = gate("inv", [pin_net("u_ahb.waiting_reg", "QN")], "eco_id_waiting", centre(inst("u_ahb.waiting_reg")))
    open_branch = gate("nor2", [error_first, waiting], "eco_id_open_branch", centre(inst("hresp_reg")))
    answer_n = gate("nand2", [identify, open_branch], "eco_id_answer_n", centre(inst("hresp_reg")))
    answer = gate("inv", [answer_n], "eco_id_answer", centre(inst("hreadyout_reg")))

    # registers whose next state changes, each with its new function in front of its data input
    units = []
    for bit in range(32):
        units.append((f"u_ahb.read_data[{bit}]_reg", bit))
    units += [("hreadyout_reg", "ready"), ("hresp_reg", "resp")]

    # identify_n in three copies, by position along the registers, and identify again from each, so that the one
    # spare gate that decodes identify drives four inputs rather than every register's (with one net to all of them
    # its slew at the twelve-lane change's sign-off was 0.37 ns at 17 pins, over the 0.32 ns limit)
    units.sort(key=lambda unit: centre(inst(unit[0]))[0])
    identify_n = []
    identify_near = []
    for index in range(3):
        group = units[index * len(units) // 3:(index + 1) * len(units) // 3]
        group_centre = (sum(centre(inst(name))[0] for name, _ in group) / len(group),
                        sum(centre(inst(name))[1] for name, _ in group) / len(group))
        identify_n.append(gate("inv", [identify], f"eco_id_identify_n_{index}", group_centre))
        identify_near.append(gate("inv", [identify_n[-1]], f"eco_id_identify_{index}", group_centre))

    for index, (register, role) in enumerate(units):
        copy = identify_n[min(2, index * 3 // len(units))]
        identify = identify_near[min(2, index * 3 // len(units))]
        base = pin_net(register, "D")
        new = f"eco_id_next_{re.sub(r'[^A-Za-z0-9]+', '_', register).strip('_')}"
        place = centre(inst(register))
        if role == "ready":
            choices = [("or2", [base, answer])]
        elif role == "resp":
            choices = [("and2", [base, answer_n])]
        elif 16 <= role < 24:
            tie = (arguments.revision >> (role - 16)) & 1
            choices = [("mux", [identify, tie, copy, base]), ("nmux", [identify, tie, copy, base])]
        elif (word >> role) & 1:
            choices = [("or2", [base, identify]), ("nor2", [base, identify])]
        else:
            choices = [("and2", [base, copy]), ("nand2", [base, copy])]

        # a one-cell function where a free AO22 lies within reach, else its inverting form and an inverter
        function, inputs = choices[0]
        reach = 25.0
        free = any(entry["gates"].get("AO22") is not None and math.dist(entry["centre"], place) <= reach
                   for entry in clusters.values())
        if free or len(choices) == 1:
            gate(function, inputs, new, place, register)
        else:
            function, inputs = choices[1]
            middle = gate(function, inputs, new + "_n", place, register)
            gate("inv", [middle], new, place, register)
        connections.append(f"connect {escaped(register)} D {new}")
        changed.add(base)
        changed.add(new)

    print(f"spare_map: {len(used)} spare gates used for the identification register")

# every net whose pins change
with open(arguments.output, "w") as out:
    out.write(f"# {arguments.mode} change on {os.path.basename(arguments.database)}, written by flow/spare_map.py\n")
    for line in connections:
        out.write(line + "\n")
    for net in sorted(changed):
        out.write(f"changes {net}\n")
print(f"spare_map: {len(connections)} connections, {len(changed)} nets changed, written to {arguments.output}")
