#!/usr/bin/env -S openroad -python -exit -no_splash
"""Hold the hand-off views of the resampler to each other and to the database they were written from.

usage: openroad -python -exit -no_splash scripts/check_views.py --database FINAL.odb --spare-prefix PREFIX
       [--make-bad OUT] VIEWS
       openroad -python -exit -no_splash scripts/check_views.py --spare-prefix PREFIX --database - --scan-only NETLIST
       REPORT

The signal ports of the database, the LEF's pins, every Liberty model's pins, both netlists' ports and the SPEF's
ports must be the same set with the same directions, and the supplies must be supply pins in each view that carries
them. The LEF's size and the models' area must be the database's die. Every model must have clk and hclk as clock
pins with setup and hold arcs and insertion delays, must read in OpenSTA and Yosys, and must be slower at SS than
at TT and at TT than at FF. A file that is missing or can't be read is a miss, and any miss makes the exit status 1.

It also reads the timing that scripts/view_timing.tcl wrote to VIEWS/compare. The hand-off constraints of each mode
and corner must read without the sign-off helper, and at SS and FF must give the slack of every port endpoint, the
worst slacks and the failing endpoints of constraints/ with the helper. Each model's setup, hold, late
clock-to-output and insertion delays must match the netlist and parasitics timed under scripts/model_ports.sdc.
A hand-off SDC with one -min delay 20 ps short failed the first, and a model written with the port driver kept
failed the second on every group of ports and both insertion delays.

The scan chain report must list every scan flop of the netlist but the spare flops, whose names start with PREFIX
and whose count must equal the report's line of exceptions. With --scan-only, that is the only check, on a chain
report and a netlist given apart from the views (tests/spares: each passes on a block and fails on its copy with one
ordinary flop taken off its chain).

--make-bad OUT writes a copy of VIEWS to OUT whose SS model has lost the pin req_valid, on which the check must fail.
On such a copy of the finished block's views the check printed "resampler_SS.lib: 337 pins, lacks 1 (req_valid)"
and exited 1. With an FF model of the clock tree database written in a session that also held the SS libraries,
it found the FF model's voltage and largest clock-to-output delay out of corner order (0.63 V and 654 ps, against
0.70 V and 592 ps at TT).
"""

import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

import odb

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "hclk")
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
MODES = ("func", "shift")
COMPARE_CORNERS = ("SS", "FF")
INTERFACES = (("request", "req_"), ("fill", "fill_"), ("result", "res_"), ("scan", "scan_"), ("AHB", "h"),
              ("reset", "rst_n"))

# Hand-off port delays are written to 0.01 ps. Under sta, without the database, the helper also counts the SRAMs'
# clock pins into the mean, so its reference register can differ from the one that signoff's OpenROAD session picks.
# The difference of the two registers' arrivals is added to the tolerance.
CONSTRAINT_TOLERANCE_PS = 0.1
REFERENCE = re.compile(r"^# (\w+): (\S+), early ([-0-9.]+) and late ([-0-9.]+) ps", re.M)

# Setup, hold and insertion are single numbers in the models, written to 0.00001 ps from the same timing that the
# netlist session repeats. A clock-to-output table adds the load to the output buffer alone, so it leaves out at most
# the delay of the wire from that buffer to the pin, which the netlist session measures for each output.
ARC_TOLERANCE_PS = 0.1

HELPER = re.compile(r"^\s*source\s|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}", re.M)

misses = []
passes = []


def judge(ok, text):
    (passes if ok else misses).append(text)
    return ok


def compare(view, found, reference):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    turned = sorted(name for name in set(found) & set(reference) if found[name] != reference[name])
    problems = []
    if missing:
        problems.append(f"lacks {len(missing)} ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"has {len(extra)} more ({', '.join(extra[:5])})")
    if turned:
        problems.append(f"turns {len(turned)} ({', '.join(f'{name} {found[name]}' for name in turned[:5])})")
    judge(not problems, f"{view}: {len(found)} pins" + (", " + ", ".join(problems) if problems else
                                                          ", the database's names and directions"))


def read_text(path):
    with open(path, errors="replace") as file:
        return file.read()


# database

def read_database(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise ValueError(f"no design in {path}")
    block = database.getChip().getBlock()
    signals = {}
    supplies = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_TYPES:
            supplies[bterm.getName()] = bterm.getSigType()
        else:
            signals[bterm.getName()] = bterm.getIoType().lower()
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return block.getName(), signals, supplies, (die.dx() / um, die.dy() / um)


# lef

def read_lef(path, design):
    tokens = re.sub(r"#.*", "", read_text(path)).split()
    macro = None
    size = None
    pins = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro = tokens[index + 1]
        elif token == "SIZE" and macro == design:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN" and macro == design:
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL"}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] in ("DIRECTION", "USE"):
                    pin[tokens[index].lower()] = tokens[index + 1]
                index += 1
            pins[name] = pin
        index += 1
    if macro != design or size is None:
        raise ValueError(f"no MACRO {design} with a SIZE")
    return size, pins


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_group(tokens, index):
    """A group's statements from just after its '{' to its '}': (attributes, groups, next index)."""
    attributes = {}
    groups = []
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            attributes[name] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if tokens[index] == "{":
                inner, children, index = parse_group(tokens, index + 1)
                groups.append((name, arguments, inner, children))
                index += 1
            else:
                attributes[name] = ",".join(arguments)
        else:
            raise ValueError(f"unexpected '{name}' in a group")
        if tokens[index] == ";":
            index += 1
    return attributes, groups, index


def read_liberty(path):
    tokens = liberty_tokens(read_text(path))
    if tokens[:2] != ["library", "("] or tokens[tokens.index(")") + 1] != "{":
        raise ValueError("no library group")
    attributes, groups, index = parse_group(tokens, tokens.index(")") + 2)
    return attributes, groups


def liberty_cell(path, design):
    attributes, groups = read_liberty(path)
    cells = [group for group in groups if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {design}")
    pins = {}
    supplies = {}
    for kind, arguments, inner, children in cells[0][3]:
        if kind == "pin":
            pins[arguments[0]] = (inner, children)
        elif kind == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = (child[2], child[3])
        elif kind == "pg_pin":
            supplies[arguments[0]] = inner.get("pg_type")
    return attributes, cells[0][2], pins, supplies


def arcs(pin):
    inner, children = pin
    return [(child[2].get("timing_type", "combinational"), child[2].get("related_pin"), child[3])
            for child in children if child[0] == "timing"]


def table_values(groups, kinds):
    values = []
    for kind, arguments, inner, children in groups:
        if kind in kinds:
            values += [float(value) for value in re.split(r"[,\s]+", inner.get("values", "")) if value]
    return values


def check_liberty(path, design, signals, supplies, area):
    view = os.path.basename(path)
    library, cell, pins, pg_pins = liberty_cell(path, design)
    compare(view, {name: pin[0].get("direction") for name, pin in pins.items()}, signals)
    judge(pg_pins == {name: SUPPLY_TYPES[kind] for name, kind in supplies.items()},
          f"{view}: supply pins {pg_pins}, the database's {sorted(supplies)}")
    judge(abs(float(cell.get("area", 0)) / area - 1) < 1e-4, f"{view}: area {cell.get('area')} um2, die {area:.4f} um2")

    insertion = {}
    for clock in CLOCKS:
        pin = pins.get(clock)
        if not judge(pin is not None and pin[0].get("clock") == "true", f"{view}: {clock} is a clock pin"):
            continue
        checks = {}
        for name, other in pins.items():
            for kind, related, tables in arcs(other):
                if related == clock:
                    checks[kind] = checks.get(kind, 0) + 1
        judge(checks.get("setup_rising", 0) > 0 and checks.get("hold_rising", 0) > 0,
              f"{view}: {checks.get('setup_rising', 0)} setup and {checks.get('hold_rising', 0)} hold arcs to {clock}")
        tree = {kind: max(table_values(tables, ("cell_rise", "cell_fall")), default=None)
                for kind, related, tables in arcs(pin)}
        judge(tree.get("max_clock_tree_path") is not None and tree.get("min_clock_tree_path") is not None,
              f"{view}: {clock} insertion delay {tree.get('min_clock_tree_path')} to "
              f"{tree.get('max_clock_tree_path')} ps")
        insertion[clock] = tree.get("max_clock_tree_path")

    outputs = [value for pin in pins.values() for kind, related, tables in arcs(pin) if kind == "rising_edge"
               for value in table_values(tables, ("cell_rise", "cell_fall"))]
    return {"voltage": float(library.get("nom_voltage", 0)), "insertion": insertion.get("clk"),
            "output": max(outputs, default=None)}


def check_liberty_readers(paths, design):
    script = "".join(f"read_liberty {path}\n" for path in paths)
    script += "".join(f"if {{[get_lib_cells -quiet {design}_{corner}/{design}] eq \"\"}} {{exit 1}}\n"
                      for corner in CORNERS)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script + "exit 0\n")
        file.flush()
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", file.name], capture_output=True,
                                text=True, timeout=600)
    errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
    judge(result.returncode == 0 and not errors, f"models: OpenSTA reads all three{': ' + errors[0] if errors else ''}")
    for path in paths:
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {path}"], capture_output=True, text=True,
                                timeout=600)
        judge(result.returncode == 0, f"{os.path.basename(path)}: Yosys reads it")


# verilog

def read_verilog(path, design):
    text = re.sub(r"//.*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise ValueError(f"no module {design}")
    listed = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(2), re.M):
        for name in names.replace(",", " ").split():
            if name not in listed:
                raise ValueError(f"{name} is declared but not in the port list")
            listed.discard(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if listed:
        raise ValueError(f"ports without a direction: {', '.join(sorted(listed))}")
    return ports


def check_scan_report(path, netlist, spare_prefix):
    report = read_text(path)
    header = re.match(r"chains (\d+) flops (\d+) lengths (\d+) to (\d+) lockup_latches (\d+)", report)
    if header is None:
        raise ValueError("no summary line")
    chains, flops, shortest, longest, latches = (int(value) for value in header.groups())
    exceptions = re.search(r"^exceptions (\d+) spare flops \((\S+)\*\), on no chain$", report, re.M)
    if exceptions is None or exceptions.group(2) != spare_prefix:
        raise ValueError(f"no line of exceptions for the spare flops ({spare_prefix}*)")
    listed = len(re.findall(r"^\d+ \S+ \S+ [-0-9.]+ [-0-9.]+$", report, re.M))
    cells = read_text(netlist)
    # Spare flops (flow/spares.tcl) have their clock tied and join no chain until a metal-only change puts one to
    # use: exactly the names that start with the spare prefix are counted apart, and must match the report's count.
    names = [name.lstrip("\\") for name in re.findall(r"^\s*SDFH\w*\s+(\S+)", cells, re.M)]
    spares = sum(1 for name in names if name.startswith(spare_prefix))
    placed = len(names) - spares
    lockups = len(re.findall(r"^\s*DLL\w*\s", cells, re.M))
    judge(listed == flops == placed and lockups == latches and longest - shortest <= 1
          and spares == int(exceptions.group(1)),
          f"{os.path.basename(path)}: {chains} chains of {shortest} to {longest}, {listed} flops listed of {flops}, "
          f"{placed} scan flops and {lockups} lockup latches in the netlist against {latches}, "
          f"{spares} spare flops ({spare_prefix}*) in the netlist against {exceptions.group(1)} in the report")


# spef

def read_spef(path, design):
    names = {}
    ports = {}
    section = None
    header = None
    with open(path, errors="replace") as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if re.fullmatch(r"\*[A-Z_]+", fields[0]):
                section = fields[0]
                if section == "*DESIGN":
                    header = fields[1].strip('"')
                elif section in ("*D_NET", "*R_NET"):
                    break
            elif section == "*NAME_MAP":
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                ports[names.get(fields[0], fields[0]).replace("\\", "")] = fields[1]
    if header != design:
        raise ValueError(f"*DESIGN is {header}, not {design}")
    return {name: {"I": "input", "O": "output", "B": "inout"}.get(kind, kind) for name, kind in ports.items()}


# gds

def gds_structures(path):
    """Names of the structures the GDS defines, and of those that some structure places."""
    defined = set()
    placed = set()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        record = kind >> 8
        if record in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if record == 0x06 else placed).add(name)
        elif record == 0x04:
            break
        position += length
    return defined, placed


# hand-off constraints

def read_timing(path):
    """The lines of a view_timing.tcl report, keyed by all fields but the last; the least value of repeated keys."""
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"unparsed line: {line.strip()}")
            key, value = tuple(fields[:-1]), None if fields[-1] == "none" else float(fields[-1])
            if key in found and None not in (found[key], value):
                value = min(found[key], value)
            found[key] = value
    if not any(key[0] == "port" for key in found) or not any(key[0] == "worst" for key in found):
        raise ValueError("no port or worst slack lines")
    return found


def check_handoff_sdc(path):
    text = read_text(path)
    used = HELPER.findall(text)
    judge(not used and "set_propagated_clock [all_clocks]" in text and "set_input_delay -clock" in text,
          f"{os.path.basename(path)}: " + (f"still needs the helper ({used[0]})" if used else
                                           "reads alone, propagated clocks, port delays as numbers"))


def compare_constraints(compare, sdc, mode, corner):
    helper = read_timing(os.path.join(compare, f"helper_{mode}_{corner}.tsv"))
    handoff = read_timing(os.path.join(compare, f"handoff_{mode}_{corner}.tsv"))
    references = REFERENCE.findall(read_text(sdc))
    if {clock for clock, *rest in references} != set(CLOCKS):
        raise ValueError(f"{os.path.basename(sdc)} names no reference register for {', '.join(CLOCKS)}")
    offset = 0.0
    for clock, pin, early, late in references:
        for side, value in (("min", early), ("max", late)):
            matches = [helper[key] for key in helper if key[:2] == ("reference", clock) and key[3] == side]
            if len(matches) != 1:
                raise ValueError(f"no reference register of {clock} in the helper's timing")
            offset = max(offset, abs(matches[0] - float(value)))
    tolerance = CONSTRAINT_TOLERANCE_PS + offset
    keys = [key for key in helper if key[0] in ("worst", "port", "end")]
    problems = []
    missing = sorted(set(keys) ^ {key for key in handoff if key[0] in ("worst", "port", "end")})
    if missing:
        problems.append(f"{len(missing)} endpoints in one only ({', '.join(' '.join(key[1:]) for key in missing[:3])})")
    largest = (0.0, None)
    for key in set(keys) & set(handoff):
        if (helper[key] is None) != (handoff[key] is None):
            problems.append(f"{' '.join(key[1:])} timed in one only")
        elif helper[key] is not None and abs(handoff[key] - helper[key]) > largest[0]:
            largest = (abs(handoff[key] - helper[key]), key)
    if largest[0] > tolerance:
        problems.append(f"{' '.join(largest[1][1:])} differs by {largest[0]:.3f} ps")
    ends = sum(1 for key in keys if key[0] == "port")
    failing = sum(1 for key in keys if key[0] == "end")
    figures = (f"setup {helper[('worst', 'max')]} and hold {helper[('worst', 'min')]} ps with the helper, "
               f"{handoff.get(('worst', 'max'))} and {handoff.get(('worst', 'min'))} ps alone, {ends} port endpoints "
               f"and {failing} failing endpoints, largest difference {largest[0]:.3f} ps")
    judge(not problems, f"{mode} at {corner}: {figures}" + (": " + ", ".join(problems[:3]) if problems else
                                                          f", within {tolerance:.3f} ps (0.1 ps and "
                                                          f"{offset:.3f} ps between the reference registers)"))


# timing models against the netlist

def interface(name):
    for label, prefix in INTERFACES:
        if name.startswith(prefix) and name not in CLOCKS:
            return label
    return "other"


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def compare_models(views, compare, corner, design):
    layout = read_timing(os.path.join(compare, f"layout_{corner}.tsv"))
    model = read_timing(os.path.join(compare, f"model_{corner}.tsv"))
    for direction in ("in", "out"):
        groups = {}
        for key in layout:
            if key[0] == "port" and key[1] == direction:
                groups.setdefault(interface(key[2]), set()).add(key[2])
        for group, names in groups.items():
            problems = []
            largest = (0.0, "")
            derated = []
            early = []
            for name in sorted(names):
                for side in ("max", "min"):
                    key = ("port", direction, name, side)
                    ours, theirs = layout.get(key), model.get(key)
                    if key not in model:
                        problems.append(f"{name} missing")
                        continue
                    if (ours is None) != (theirs is None):
                        problems.append(f"{name} {side} timed in one only")
                        continue
                    if ours is None:
                        continue
                    if direction == "out" and side == "min":
                        early.append(theirs - ours)
                        continue
                    difference = theirs - ours
                    bound = ARC_TOLERANCE_PS + (layout.get(("wire", name)) or 0.0)
                    if abs(difference) > bound:
                        problems.append(f"{name} {side} off by {difference:.3f} ps")
                    if abs(difference) >= largest[0]:
                        largest = (abs(difference), f"{name} {side}")
                    if layout.get(("derated",) + key[1:]) is not None:
                        derated.append(theirs - layout[("derated",) + key[1:]])
            kinds = "setup and hold" if direction == "in" else "late clock-to-output"
            bound = "0.1 ps" if direction == "in" else "the pin wire's delay and 0.1 ps"
            text = (f"{design}_{corner}.lib {group} {direction}puts: {len(names)} pins, {kinds} within {bound} of the "
                    f"netlist, largest {largest[0]:.3f} ps ({largest[1] or 'none'}); sign-off derates take "
                    f"{span(derated)} ps more")
            if direction == "out":
                text += f"; early clock-to-output {span(early)} ps under the model's"
            judge(not problems and names, text + (": " + ", ".join(problems[:3]) if problems else ""))

    # clock insertion
    library, cell, pins, supplies = liberty_cell(os.path.join(views, f"{design}_{corner}.lib"), design)
    for clock in CLOCKS:
        problems = []
        figures = []
        for kind, related, tables in arcs(pins[clock]):
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            side = kind[:3]
            for table in ("cell_rise", "cell_fall"):
                values = table_values([group for group in tables if group[0] == table], (table,))
                ours = layout.get(("latency", clock, table[5:], side))
                if len(values) != 1 or ours is None or abs(values[0] - ours) > ARC_TOLERANCE_PS:
                    problems.append(f"{side} {table[5:]} {values} against {ours}")
                else:
                    figures.append(values[0])
        judge(len(figures) == 4 and not problems,
              f"{design}_{corner}.lib {clock} insertion: {span(figures)} ps, the netlist's within "
              f"{ARC_TOLERANCE_PS} ps" + (": " + ", ".join(problems) if problems else ""))


# a bad copy for the check's own test

def make_bad(views, out, design):
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(views):
        if os.path.isfile(os.path.join(views, name)):
            shutil.copy(os.path.join(views, name), out)
    path = os.path.join(out, f"{design}_SS.lib")
    text = read_text(path)
    start = text.index('pin("req_valid")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    with open(path, "w") as file:
        file.write(text[:start] + text[end + 1:])
    print(f"check_views: wrote {out} with req_valid taken out of {design}_SS.lib")


def attempt(view, action):
    try:
        return action()
    except Exception as error:
        judge(False, f"{view}: can't be read ({type(error).__name__}: {error})")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--database", required=True)
    parser.add_argument("--design", default="resampler")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--make-bad")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells (SPARE_PREFIX)")
    parser.add_argument("--scan-only", metavar="NETLIST",
                        help="hold VIEWS, a scan chain report, to NETLIST alone (the spare flops' exemption check)")
    arguments = parser.parse_args()
    design = arguments.design
    view_path = lambda suffix: os.path.join(arguments.views, design + suffix)

    if arguments.scan_only:
        attempt(os.path.basename(arguments.views),
                lambda: check_scan_report(arguments.views, arguments.scan_only, arguments.spare_prefix))
        return report()

    if arguments.make_bad:
        make_bad(arguments.views, arguments.make_bad, design)
        return 0

    # every file present
    suffixes = [".lef", ".v", "_pg.v", *(f"_{corner}.lib" for corner in CORNERS), ".spef", ".gds", "_func.sdc",
                "_shift.sdc", "_scan_chains.txt"]
    for suffix in suffixes:
        judge(os.path.isfile(view_path(suffix)) and os.path.getsize(view_path(suffix)) > 0,
              f"{design}{suffix}: present")

    database = attempt("database", lambda: read_database(arguments.database))
    if database is None:
        return report()
    name, signals, supplies, die = database
    judge(name == design and signals and supplies, f"database: block {name}, {len(signals)} signal ports, "
          f"supplies {sorted(supplies)}, die {die[0]:.3f} x {die[1]:.3f} um")

    # lef
    lef = attempt(f"{design}.lef", lambda: read_lef(view_path(".lef"), design))
    if lef is not None:
        size, pins = lef
        judge(all(abs(size[axis] - die[axis]) < 0.0005 for axis in (0, 1)),
              f"{design}.lef: SIZE {size[0]} BY {size[1]}, die {die[0]:.3f} x {die[1]:.3f} um")
        compare(f"{design}.lef", {pin: value["direction"].lower() for pin, value in pins.items()
                                  if value["use"] not in SUPPLY_TYPES}, signals)
        judge({pin: value["use"] for pin, value in pins.items() if value["use"] in SUPPLY_TYPES} == supplies,
              f"{design}.lef: supply pins {sorted(pin for pin in pins if pins[pin]['use'] in SUPPLY_TYPES)}")

    # liberty
    corners = {}
    for corner in CORNERS:
        path = view_path(f"_{corner}.lib")
        corners[corner] = attempt(os.path.basename(path), lambda: check_liberty(
            path, design, signals, supplies, die[0] * die[1]))
    if all(corners.values()):
        for figure in ("voltage", "insertion", "output"):
            values = [corners[corner][figure] for corner in CORNERS]
            ordered = None not in values and (values[0] < values[1] < values[2] if figure == "voltage"
                                              else values[0] > values[1] > values[2])
            judge(ordered, f"models: {figure} at SS, TT and FF {values}, in corner order")
    attempt("models", lambda: check_liberty_readers([view_path(f"_{corner}.lib") for corner in CORNERS], design))

    # netlists
    ports = attempt(f"{design}.v", lambda: read_verilog(view_path(".v"), design))
    if ports is not None:
        compare(f"{design}.v", ports, signals)
    ports = attempt(f"{design}_pg.v", lambda: read_verilog(view_path("_pg.v"), design))
    if ports is not None:
        compare(f"{design}_pg.v", ports, {**signals, **{supply: "inout" for supply in supplies}})

    # scan chains in shift order, for the test program
    attempt(f"{design}_scan_chains.txt", lambda: check_scan_report(view_path("_scan_chains.txt"), view_path(".v"),
                                                                                        arguments.spare_prefix))

    # parasitics
    ports = attempt(f"{design}.spef", lambda: read_spef(view_path(".spef"), design))
    if ports is not None:
        compare(f"{design}.spef", {name: kind for name, kind in ports.items() if name not in supplies}, signals)

    # layout
    structures = attempt(f"{design}.gds", lambda: gds_structures(view_path(".gds")))
    if structures is not None:
        defined, placed = structures
        judge(design in defined and design not in placed,
              f"{design}.gds: {len(defined)} structures, {design} among them and placed by none")

    # constraints, as signed off
    for mode in ("func", "shift"):
        source = os.path.join(arguments.constraints, f"{mode}.sdc")
        same = attempt(f"{design}_{mode}.sdc", lambda: read_text(view_path(f"_{mode}.sdc")) == read_text(source))
        if same is not None:
            judge(same, f"{design}_{mode}.sdc: the same as {source}")

    # hand-off constraints, standalone and timed against constraints/ with the helper
    for mode in MODES:
        for corner in CORNERS:
            path = view_path(f"_{mode}_{corner}.sdc")
            attempt(os.path.basename(path), lambda: check_handoff_sdc(path))
    timings = os.path.join(arguments.views, "compare")
    for mode in MODES:
        for corner in COMPARE_CORNERS:
            attempt(f"{mode} at {corner}", lambda: compare_constraints(timings, view_path(f"_{mode}_{corner}.sdc"), mode, corner))

    # timing models against the netlist and parasitics
    for corner in CORNERS:
        attempt(f"{design}_{corner}.lib against the netlist",
                lambda: compare_models(arguments.views, timings, corner, design))

    return report()


def report():
    for text in passes:
        print(f"ok    {text}")
    for text in misses:
        print(f"MISS  {text}")
    print(f"check_views: {len(passes)} passed, {len(misses)} failed")
    return 1 if misses else 0


# openroad -python turns any SystemExit into a traceback, so a failure leaves by os._exit
if main():
    sys.stdout.flush()
    os._exit(1)
