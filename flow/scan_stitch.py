import os
import re
import sys

import odb

scan_flop = re.compile(r"SDFHx[1-4]_ASAP7_75t_")
other_sequential = re.compile(r"(DFF|SDF|DHL|DLL)")
lockup = re.compile(r"DLLx\d_ASAP7_75t_")
passing = re.compile(r"(BUF|HB\d|INV|CKINV)")
inverting = re.compile(r"(INV|CKINV)")
tie = re.compile(r"TIE(HI|LO)")
chain_port = re.compile(r"scan_(in|out)\[(\d+)\]$")

# Spare cells (flow/spares.tcl) carry this prefix. Their flops take no clock and join no chain until a metal-only
# change puts one to use, so a flop of that name is neither stitched nor counted; any other flop off a chain fails.
spare_prefix = os.environ.get("SPARE_PREFIX", "spare_")

lockup_master = "DLLx1_ASAP7_75t_L"
port_buffer_master = "BUFx2_ASAP7_75t_L"

# first stages of sync_2ff and reset_sync, by flat register name
first_stage_patterns = [
    re.compile(r"(^|[./])stage_meta$"),
    re.compile(r"(^|[./])u_reset_sync[./]stage_first$"),
]

errors = []


def fail(message):
    print(f"scan_stitch: error: {message}", flush=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


def register_name(inst):
    return re.sub(r"(_reg)?(\$.*)?$", "", plain(inst.getName()))


def is_spare(inst):
    return plain(inst.getName()).startswith(spare_prefix)


def is_flop(inst):
    return bool(scan_flop.match(inst.getMaster().getName())) and not is_spare(inst)


def is_passing(inst):
    return bool(passing.match(inst.getMaster().getName()))


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# clock domains
root_cache = {}


def clock_root(net):
    if net is None:
        return None
    if net.getId() in root_cache:
        return root_cache[net.getId()]
    root = None
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    source = driver(net)
    if ports:
        root = plain(ports[0].getName())
    elif source is not None:
        inst = source.getInst()
        master = inst.getMaster().getName()
        inputs = signal_inputs(inst)
        if master.startswith("ICG"):
            root = clock_root(inst.findITerm("CLK").getNet())
        elif len(inputs) == 1 and is_passing(inst):
            upstream = clock_root(inputs[0].getNet())
            if upstream is not None and inverting.match(master):
                upstream = upstream[1:] if upstream.startswith("~") else "~" + upstream
            root = upstream
    root_cache[net.getId()] = root
    return root


def domain(inst):
    return clock_root(inst.findITerm("CLK").getNet())


# fanout through buffers and inverters
def passes_through(iterm):
    """Whether a chain or a functional value passes this input pin on to the cell's output."""
    inst = iterm.getInst()
    return iterm.isInputSignal() and is_passing(inst) and len(signal_inputs(inst)) == 1


def reachable_nets(net):
    """The nets that net reaches through buffers and inverters, net included, by id in the order first reached."""
    found = {}
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in found:
            continue
        found[current.getId()] = current
        for iterm in current.getITerms():
            if passes_through(iterm):
                pending.append(iterm.getInst().getFirstOutput().getNet())
    return found


def sinks(net):
    found = []
    for current in reachable_nets(net).values():
        found.extend(current.getBTerms())
        found.extend(iterm for iterm in current.getITerms() if iterm.isInputSignal() and not passes_through(iterm))
    return found


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] + list(net.getBTerms())


def functional_successor(flop):
    loads = [term for term in sinks(flop.findITerm("QN").getNet())
             if not (isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "SI")]
    if len(loads) != 1 or isinstance(loads[0], odb.dbBTerm):
        return None
    if is_flop(loads[0].getInst()) and loads[0].getMTerm().getName() == "D":
        return loads[0].getInst()
    return None


def next_stage(flop):
    stages = [term.getInst() for term in sinks(flop.findITerm("QN").getNet())
              if isinstance(term, odb.dbITerm) and term.getMTerm().getName() == "D"
              and is_flop(term.getInst()) and domain(term.getInst()) == domain(flop)]
    return stages[0] if len(stages) == 1 else None


def is_first_stage(flop):
    return any(pattern.search(register_name(flop)) for pattern in first_stage_patterns)


# ordering along a hilbert curve from the south-west corner
def hilbert(x, y, size):
    index = 0
    step = size // 2
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = size - 1 - x
                y = size - 1 - y
            x, y = y, x
        step //= 2
    return index


def curve_index(block, inst):
    return curve_point(block, *centre(inst))


def curve_point(block, x, y):
    core = block.getCoreArea()
    span = max(core.dx(), core.dy())
    size = 1024
    gx = min(size - 1, max(0, (x - core.xMin()) * size // span))
    gy = min(size - 1, max(0, (y - core.yMin()) * size // span))
    return hilbert(gx, gy, size)


def partition(units, chain_count):
    total = sum(len(unit) for unit in units)
    lengths = [total // chain_count + (1 if i < total % chain_count else 0) for i in range(chain_count)]
    queue = list(units)
    chains = []
    for length in lengths:
        chain = []
        while len(chain) < length:
            unit = queue[0]
            room = length - len(chain)
            if len(unit) <= room:
                chain.extend(queue.pop(0))
                continue

            # a synchroniser stays whole, so nearby single flops fill the chain
            singles = [i for i, other in enumerate(queue) if len(other) == 1][:room]
            if len(singles) < room:
                fail("too few single flops to balance the chains around the synchronisers")
            for i in reversed(singles):
                chain.extend(queue.pop(i))
        chains.append(chain)
    return chains


def synchroniser_groups(flops):
    # synchronisers stay whole, first stage first
    groups = []
    grouped = set()
    for flop in flops:
        if not is_first_stage(flop) or flop.getId() in grouped:
            continue
        # later stages are found by connection, since synthesis may name them after the parent's wires
        second = functional_successor(flop)
        if second is None:
            fail(f"synchroniser first stage {register_name(flop)} does not feed a second stage alone")
        group = [flop, second]
        while True:
            successor = next_stage(group[-1])
            if successor is None or successor.getId() in {member.getId() for member in group}:
                break
            group.append(successor)
        groups.append(group)
        grouped.update(member.getId() for member in group)
    if not groups:
        fail(f"no synchroniser first stage matches {first_stage_patterns}")
    return groups


def domain_rank(flops):
    """The smaller domain comes first, so that each chain changes clock at most once, from hclk to clk."""
    domains = {}
    for flop in flops:
        domains.setdefault(domain(flop), 0)
        domains[domain(flop)] += 1
    return {name: i for i, name in enumerate(sorted(domains, key=lambda name: (domains[name], str(name))))}


# chains ordered again once the clock trees are built
# At placement the chains follow the curve flop by flop, and most neighbours on it hang from different clock gates,
# whose subtrees end tens of ps apart, so hold repair pads most links. Once the trees are built, each chain takes
# its flops leaf by leaf: the flops on one leaf net of a tree come one after another along the curve, and the leaves
# follow the curve by their centres. Only the links between leaves then cross a skew. The chains keep their ports,
# their balance, the domain order and the synchronisers' stages.
def port_cut(port):
    """The input pin where the chain's own path to a scan_out port begins.

    Placement may have buffered the last flop's output for its functional loads and the port together, so the
    path is followed back from the port only through buffers and inverters that drive nothing else."""
    net = port.getNet()
    cut = None
    while net is not None:
        source = driver(net)
        if source is None or not is_passing(source.getInst()) or len(signal_inputs(source.getInst())) != 1:
            break
        cut = signal_inputs(source.getInst())[0]
        upstream = cut.getNet()
        if upstream is None or len(loads_of(upstream)) != 1:
            break
        net = upstream
    return cut


# functional connections
# Each functional input pin and output port is traced back through buffers and inverters to the pin or port that
# drives it, with the parity of the inverters on the way. Ordering the chains again may change scan inputs, lockup
# latches and the scan_out paths only, so the map must not change.
def functional_sources(block):
    cache = {}

    def source_of(net):
        if net is None:
            return None
        if net.getId() in cache:
            return cache[net.getId()]
        result = None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        source = driver(net)
        if ports:
            result = (plain(ports[0].getName()), 0)
        elif source is not None:
            inst = source.getInst()
            inputs = signal_inputs(inst)
            if is_passing(inst) and len(inputs) == 1:
                upstream = source_of(inputs[0].getNet())
                if upstream is not None:
                    result = (upstream[0], upstream[1] ^ bool(inverting.match(inst.getMaster().getName())))
            else:
                result = (f"{plain(inst.getName())}/{source.getMTerm().getName()}", 0)
        cache[net.getId()] = result
        return result

    sources = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if is_passing(inst) or lockup.match(master):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or (is_flop(inst) and iterm.getMTerm().getName() == "SI"):
                continue
            if iterm.getNet() is not None and iterm.getNet().getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            sources[f"{plain(inst.getName())}/{iterm.getMTerm().getName()}"] = source_of(iterm.getNet())
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and not chain_port.match(plain(bterm.getName())):
            sources[plain(bterm.getName())] = source_of(bterm.getNet())
    return sources


def compare_function(before, after):
    changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    for key in changed[:20]:
        errors.append(f"functional input {key} was driven by {before.get(key)} and is now by {after.get(key)}")
    if len(changed) > 20:
        errors.append(f"{len(changed) - 20} more functional inputs changed their driver")
    return len(changed)


def restitch(block, db, ports):
    latch_master = db.findMaster(lockup_master)
    if latch_master is None:
        fail(f"{lockup_master} is not in the libraries read")
    old = trace(block, ports)
    if errors:
        fail(f"the chains to be ordered again do not trace: {errors[0]}")

    starts = []
    ends = []
    for index, (chain, (scan_in, scan_out)) in enumerate(zip(old, ports)):
        if any(position == 0 for latch, position in chain["latches"]):
            fail(f"chain {index} starts on a lockup latch")
        starts.append(chain["flops"][0].findITerm("SI").getNet())
        end = port_cut(scan_out)
        if end is None:
            fail(f"chain {index} does not reach {plain(scan_out.getName())} through a buffer")
        last = chain["flops"][-1]
        if end.getNet().getId() not in reachable_nets(last.findITerm("QN").getNet()):
            fail(f"the path to {plain(scan_out.getName())} does not start at the last flop of chain {index}")
        ends.append(end)

    # the old links
    released = []
    for chain in old:
        for latch, position in chain["latches"]:
            released.append(latch.findITerm("D").getNet())
            output = latch.findITerm("Q").getNet()
            for iterm in list(output.getITerms()):
                iterm.disconnect()
            odb.dbNet.destroy(output)
            odb.dbInst.destroy(latch)
        for flop in chain["flops"]:
            released.append(flop.findITerm("SI").getNet())
            flop.findITerm("SI").disconnect()
    for end in ends:
        released.append(end.getNet())
        end.disconnect()
    start_ids = {net.getId() for net in starts}
    seen = set()
    for net in released:
        if net is not None and net.getId() not in start_ids and net.getId() not in seen:
            seen.add(net.getId())
            release_constant(net)

    # leaves along the curve
    flops = [flop for chain in old for flop in chain["flops"]]
    groups = synchroniser_groups(flops)
    grouped = {member.getId() for group in groups for member in group}
    leaves = {}
    for flop in flops:
        if flop.getId() not in grouped:
            leaves.setdefault((domain(flop), flop.findITerm("CLK").getNet().getId()), []).append(flop)
    units = [(group, curve_index(block, group[0])) for group in groups]
    for members in leaves.values():
        members.sort(key=lambda flop: curve_index(block, flop))
        points = [centre(flop) for flop in members]
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        units.append((members, curve_point(block, x, y)))
    rank = domain_rank(flops)
    units.sort(key=lambda unit: (rank[domain(unit[0][0])], unit[1]))

    # a synchroniser stays whole, the flops of a leaf may be split between chains
    pieces = []
    for members, point in units:
        if members[0].getId() in grouped:
            pieces.append(members)
        else:
            pieces.extend([flop] for flop in members)
    chains = partition(pieces, len(ports))
    for index, chain in enumerate(chains):
        last = link(block, latch_master, chain, index, starts[index])
        ends[index].connect(last)
    print(f"scan_stitch: {len(flops)} flops ordered again on {len(leaves)} leaves and {len(groups)} synchronisers")


# ports and nets
def chain_ports(block):
    ports = {"in": {}, "out": {}}
    for bterm in block.getBTerms():
        match = chain_port.match(plain(bterm.getName()))
        if match:
            ports[match.group(1)][int(match.group(2))] = bterm
    if not ports["in"] or sorted(ports["in"]) != sorted(ports["out"]):
        fail("scan_in and scan_out ports do not pair up")
    return [(ports["in"][i], ports["out"][i]) for i in sorted(ports["in"])]


def unique_net(block, name):
    net = odb.dbNet.create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    return net


def output_net(block, iterm, name):
    if iterm.getNet() is None:
        iterm.connect(unique_net(block, name))
    return iterm.getNet()


def scan_input_net(block, bterm):
    net = bterm.getNet()
    if net is None:
        net = unique_net(block, plain(bterm.getName()))
        bterm.connect(net)

    # start after an input buffer if the flow added one
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and is_passing(loads[0].getInst()) and not inverting.match(
                loads[0].getInst().getMaster().getName()):
            net = output_net(block, loads[0].getInst().getFirstOutput(), f"{plain(bterm.getName())}_buffered")
        else:
            return net


def release_constant(net):
    while net is not None and not loads_of(net):
        source = driver(net)
        upstream = None
        if source is not None:
            inst = source.getInst()
            if not (tie.match(inst.getMaster().getName()) or is_passing(inst)):
                return
            inputs = signal_inputs(inst)
            upstream = inputs[0].getNet() if inputs else None
            odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
        net = upstream


def place_near(inst, x, y, block):
    core = block.getCoreArea()
    inst.setLocation(min(max(x, core.xMin()), core.xMax() - inst.getMaster().getWidth()),
                     min(max(y, core.yMin()), core.yMax() - inst.getMaster().getHeight()))
    inst.setPlacementStatus("PLACED")


def link(block, latch_master, chain, index, previous):
    """Joins one chain's flops from the net `previous` on and returns the net of its last output."""
    for position, flop in enumerate(chain):
        if position > 0:
            launch = chain[position - 1]
            if domain(launch) != domain(flop):
                latch = odb.dbInst.create(block, latch_master, f"scan_lockup_{index}_{position}")
                if latch is None:
                    fail(f"instance scan_lockup_{index}_{position} exists already")
                latch.findITerm("D").connect(previous)
                latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
                previous = unique_net(block, f"scan_lockup_{index}_{position}_q")
                latch.findITerm("Q").connect(previous)
                (ax, ay), (bx, by) = centre(launch), centre(flop)
                place_near(latch, (ax + bx) // 2, (ay + by) // 2, block)
        flop.findITerm("SI").connect(previous)
        previous = output_net(block, flop.findITerm("QN"), f"scan_chain_{index}_{position}_qn")
    return previous


def stitch(block, db, chains, ports):
    latch_master = db.findMaster(lockup_master)
    buffer_master = db.findMaster(port_buffer_master)
    if latch_master is None or buffer_master is None:
        fail(f"{lockup_master} or {port_buffer_master} is not in the libraries read")

    for index, (chain, (scan_in, scan_out)) in enumerate(zip(chains, ports)):
        previous = link(block, latch_master, chain, index, scan_input_net(block, scan_in))

        # scan_out was tied low until now
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            release_constant(old)
        buffer = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{index}")
        buffer.findITerm("A").connect(previous)

        # the port's net keeps the port's name, or the written netlist joins the port to the tie
        taken = block.findNet(scan_out.getName())
        if taken is not None:
            taken.rename(f"scan_out_{index}_tie")
        port = unique_net(block, scan_out.getName())
        buffer.findITerm("Y").connect(port)
        scan_out.connect(port)
        found, x, y = scan_out.getFirstPinLocation()
        if not found:
            x, y = centre(chain[-1])
        place_near(buffer, x, y, block)


# chains traced back from the database
def trace(block, ports):
    chains = []
    for index, (scan_in, scan_out) in enumerate(ports):
        flops = []
        latches = []
        inversions = 0
        net = scan_in.getNet()
        visited = set()
        while True:
            targets = []
            pending = [(net, 0)]
            while pending:
                current, inverted = pending.pop()
                if current is None:
                    continue
                if any(bterm.getId() == scan_out.getId() for bterm in current.getBTerms()):
                    targets.append((None, inverted))
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal():
                        continue
                    master = inst.getMaster().getName()
                    if is_flop(inst) and iterm.getMTerm().getName() == "SI":
                        targets.append((inst, inverted))
                    elif lockup.match(master) and iterm.getMTerm().getName() == "D":
                        pending.append((inst.findITerm("Q").getNet(), inverted))
                        latches.append((inst, len(flops)))
                    elif is_passing(inst) and len(signal_inputs(inst)) == 1:
                        pending.append((inst.getFirstOutput().getNet(), inverted + bool(inverting.match(master))))
            if len(targets) != 1:
                errors.append(f"chain {index}: {len(targets)} scan loads after position {len(flops)}")
                break
            target, inverted = targets[0]
            inversions += inverted
            if target is None:
                break
            if target.getId() in visited:
                errors.append(f"chain {index}: loop at {plain(target.getName())}")
                break
            visited.add(target.getId())
            flops.append(target)
            inversions += 1
            net = target.findITerm("QN").getNet()
        chains.append({"flops": flops, "latches": latches, "inversions": inversions,
                       "in": plain(scan_in.getName()), "out": plain(scan_out.getName())})
    return chains


def check(block, ports):
    chains = trace(block, ports)
    on_chain = {flop.getId() for chain in chains for flop in chain["flops"]}

    # every flop on a chain
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if is_spare(inst):
            continue
        if is_flop(inst) and inst.getId() not in on_chain:
            errors.append(f"flop {plain(inst.getName())} is on no chain")
        elif other_sequential.match(master) and not is_flop(inst) and not lockup.match(master):
            errors.append(f"{plain(inst.getName())} ({master}) has no scan input")
        elif master.startswith("ICG"):
            net = inst.findITerm("SE").getNet()
            if net is None or "scan_en" not in [plain(bterm.getName()) for bterm in upstream_ports(net)]:
                errors.append(f"clock gate {plain(inst.getName())} has SE off scan_en")

    # balance
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # crossings and synchronisers
    for index, chain in enumerate(chains):
        latched = {position: latch for latch, position in chain["latches"]}
        flops = chain["flops"]
        for position in range(1, len(flops)):
            launch, capture = flops[position - 1], flops[position]
            latch = latched.get(position)
            if domain(launch) != domain(capture) and latch is None:
                errors.append(f"chain {index}: {domain(launch)} to {domain(capture)} at position {position} "
                              f"without a lockup latch")
            if latch is not None and domain(latch) != domain(launch):
                errors.append(f"chain {index}: lockup latch {plain(latch.getName())} is clocked by "
                              f"{domain(latch)}, not by {domain(launch)}")
        for position, flop in enumerate(flops):
            if domain(flop) is None or domain(flop).startswith("~"):
                errors.append(f"flop {plain(flop.getName())} has clock {domain(flop)}")
            if is_first_stage(flop):
                successor = functional_successor(flop)
                following = flops[position + 1] if position + 1 < len(flops) else None
                if following is None or successor is None or following.getId() != successor.getId() \
                        or position + 1 in latched:
                    errors.append(f"chain {index}: synchroniser first stage {register_name(flop)} "
                                  f"is not followed by its second stage")
    return chains


def upstream_ports(net):
    ports = []
    while net is not None:
        ports.extend(net.getBTerms())
        source = driver(net)
        if source is None or not is_passing(source.getInst()) or inverting.match(
                source.getInst().getMaster().getName()):
            break
        net = signal_inputs(source.getInst())[0].getNet()
    return ports


def report(chains, path, spare_flops):
    with open(path, "w") as out:
        lengths = [len(chain["flops"]) for chain in chains]
        latch_count = sum(len(chain["latches"]) for chain in chains)
        first_stages = sum(is_first_stage(flop) for chain in chains for flop in chain["flops"])
        out.write(f"chains {len(chains)} flops {sum(lengths)} lengths {min(lengths)} to {max(lengths)} "
                  f"lockup_latches {latch_count} synchroniser_first_stages {first_stages}\n")
        spares = sum(1 for inst in spare_flops)
        out.write(f"exceptions {spares} spare flops ({spare_prefix}*), on no chain\n")
        for error in errors:
            out.write(f"error {error}\n")
        for index, chain in enumerate(chains):
            out.write(f"\nchain {index} length {len(chain['flops'])} inversions {chain['inversions']} "
                      f"lockup_latches {len(chain['latches'])} from {chain['in']} to {chain['out']}\n")
            for latch, position in chain["latches"]:
                out.write(f"lockup {plain(latch.getName())} before position {position} clocked by {domain(latch)}\n")
            for position, flop in enumerate(chain["flops"]):
                x, y = centre(flop)
                out.write(f"{position} {plain(flop.getName())} {domain(flop)} {x / 1000:.2f} {y / 1000:.2f}\n")


arguments = sys.argv[1:]
check_only = arguments[:1] == ["--check"]
reorder = arguments[:1] == ["--reorder"]
compare = arguments[:1] == ["--compare"]
if check_only or reorder or compare:
    arguments = arguments[1:]
input_path = arguments[0]
output_path = arguments[1] if len(arguments) > 1 else input_path
report_path = os.path.join(os.path.dirname(os.path.abspath(output_path)), "scan_chains.txt")
os.makedirs(os.path.dirname(report_path), exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, input_path)
block = db.getChip().getBlock()
ports = chain_ports(block)

if compare:
    other = odb.dbDatabase.create()
    odb.read_db(other, arguments[1])
    changed = compare_function(functional_sources(block), functional_sources(other.getChip().getBlock()))
    print(f"scan_stitch: {changed} functional inputs differ between {input_path} and {arguments[1]}")
    for error in errors:
        print(f"scan_stitch: error: {error}")
    sys.stdout.flush()
    os._exit(1 if changed else 0)
elif reorder:
    before = functional_sources(block)
    restitch(block, db, ports)
    changed = compare_function(before, functional_sources(block))
    print(f"scan_stitch: {len(before)} functional inputs traced, {changed} changed by the new order")
elif not check_only:
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    if not flops:
        fail("no scan flops, so scan_swap.py has not run")
    if any(flop.findITerm("SI").getNet() is not None for flop in flops):
        fail("scan inputs are connected already")
    unplaced = [flop for flop in flops if not flop.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} flops are not placed, for example {plain(unplaced[0].getName())}")

    groups = synchroniser_groups(flops)

    # domains one after another, each along the curve
    grouped = {member.getId() for group in groups for member in group}
    units = groups + [[flop] for flop in flops if flop.getId() not in grouped]
    rank = domain_rank(flops)
    units.sort(key=lambda unit: (rank[domain(unit[0])], curve_index(block, unit[0])))

    chains = partition(units, len(ports))
    before = functional_sources(block)
    stitch(block, db, chains, ports)
    changed = compare_function(before, functional_sources(block))
    print(f"scan_stitch: {len(before)} functional inputs traced, {changed} changed by the stitch")

traced = check(block, ports)
spare_flops = [inst for inst in block.getInsts()
               if is_spare(inst) and other_sequential.match(inst.getMaster().getName())]
report(traced, report_path, spare_flops)
lengths = [len(chain["flops"]) for chain in traced]
print(f"scan_stitch: {len(traced)} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{sum(len(chain['latches']) for chain in traced)} lockup latches, {len(spare_flops)} spare flops "
      f"({spare_prefix}*) on no chain, report {report_path}")
for error in errors:
    print(f"scan_stitch: error: {error}")
if errors:
    sys.stdout.flush()
    os._exit(1)
if not check_only:
    odb.write_db(db, output_path)
