import argparse
import os
import random
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
scan_tests = os.path.join(here, "..", "scan")
instance_line = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\($")
pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def fail(message):
    print(f"xcheck: error: {message}", flush=True)
    sys.exit(1)


def run(command, log, environment=None, timeout=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{' '.join(command)} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{' '.join(command)} failed, see {log}")


# cell instances as yosys and openroad write them, one pin a line
def instances(lines):
    index = 0
    while index < len(lines):
        found = instance_line.match(lines[index])
        if not found:
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(");"):
            pin = pin_line.match(lines[index])
            if pin:
                pins[pin.group(1)] = (index, pin.group(2).strip())
            index += 1
        yield first, index, found.group(1).lstrip("\\"), pins
        index += 1


# the gate at the D pin takes the reset, and its reset input is tied to the inactive level
def drop_reset(netlist, output, flop, reset_net):
    with open(netlist) as source:
        lines = source.read().split("\n")
    cells = list(instances(lines))
    matches = [cell for cell in cells if cell[2] == flop]
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {flop} in {netlist}")
    first, _, _, pins = matches[0]
    if "D" not in pins:
        fail(f"{flop} has no D pin")
    data_net = pins["D"][1]
    module_start = max(index for index in range(first + 1) if lines[index].startswith("module "))
    module_end = min(index for index in range(first, len(lines)) if lines[index].startswith("endmodule"))
    drivers = [cell for cell in cells if module_start < cell[0] < module_end
               and cell[3].get("Y", (0, None))[1] == data_net]
    if len(drivers) != 1:
        fail(f"no single gate drives {data_net}, the D pin of {flop}")
    reset_pins = [pin for pin, (_, net) in drivers[0][3].items() if net == reset_net]
    if not reset_pins:
        fail(f"gate {drivers[0][2]} at the D pin of {flop} takes no {reset_net}")
    for pin in reset_pins:
        index = drivers[0][3][pin][0]
        lines[index] = lines[index].replace(f".{pin}({reset_net})", f".{pin}(1'b0)")
    with open(output, "w") as out:
        out.write("\n".join(lines))
    print(f"xcheck: {flop} loses its reset, pin {', '.join(reset_pins)} of {drivers[0][2]} tied low")


parser = argparse.ArgumentParser(
    description="four-state simulation of a netlist from unknown resets: no control output may be unknown after reset",
    epilog="--drop-reset makes a netlist in which one flop keeps its unknown start state through reset, "
           "on which the run must fail")
parser.add_argument("--netlist", required=True, help="gate netlist (.v), or a database (.odb) to write one from")
parser.add_argument("--work", required=True, help="folder for the models, the netlist copy and the simulation")
parser.add_argument("--drop-reset", metavar="FLOP", default=None,
                    help="remove the reset term at the D pin of this flop instance")
parser.add_argument("--reset-net", default="reset", help="net name of the active-high logic reset")
parser.add_argument("--start-known", metavar="FLOP", nargs="*", default=[],
                    help="flops with no reset that start at a known value, each a random 0 or 1 from --seed")
parser.add_argument("--seed", type=int, default=1, help="seed of the start values of --start-known")
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
if not os.path.exists(arguments.netlist):
    fail(f"no netlist {arguments.netlist}")

# netlist, written from the database where one is given
netlist = os.path.abspath(arguments.netlist)
if netlist.endswith(".odb"):
    written = os.path.join(arguments.work, "netlist.v")
    environment = dict(os.environ, ODB=netlist, NETLIST=written, BREAK_FLOP="")
    run(["openroad", "-no_init", "-exit", os.path.join(scan_tests, "netlist.tcl")],
        os.path.join(arguments.work, "netlist.log"), environment)
    netlist = written
if arguments.drop_reset:
    broken = os.path.join(arguments.work, "netlist_broken.v")
    drop_reset(netlist, broken, arguments.drop_reset, arguments.reset_net)
    netlist = broken

models = os.path.join(arguments.work, "cell_models.v")
run([sys.executable, os.path.join(scan_tests, "cell_models.py"), netlist, models],
    os.path.join(arguments.work, "cell_models.log"))

# Flops that have no reset by design, such as a handshake that ends by itself from any start, would stay unknown
# in a four-state simulation although every start is one of 0 and 1. Each named flop takes a random known value,
# written into its model's state once both resets are low; a name that is not a flop of the netlist fails the run.
start = os.path.join(arguments.work, "xcheck_start.v")
with open(models) as source:
    model_text = source.read()
state_names = {}
for name, body in re.findall(r"^module (\w+) \((.*?)^endmodule", model_text, re.M | re.S):
    state = re.search(r"^  reg (\w+);", body, re.M)
    if state:
        state_names[name] = state.group(1)
cell_of = {}
with open(netlist) as source:
    for line in source:
        found = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if found:
            cell_of[found.group(2).lstrip("\\")] = found.group(1)
generator = random.Random(arguments.seed)
assignments = []
for flop in arguments.start_known:
    cell = cell_of.get(flop)
    if cell is None:
        fail(f"--start-known: no instance {flop} in {netlist}")
    if cell not in state_names:
        fail(f"--start-known: {flop} is a {cell}, which has no state")
    value = generator.randint(0, 1)
    reference = f"\\{flop} " if not re.fullmatch(r"\w+", flop) else flop
    assignments.append(f"    xcheck_tb.dut.{reference}.{state_names[cell]} = 1'b{value};")
    print(f"xcheck: {flop} starts at {value}")
with open(start, "w") as out:
    out.write("module xcheck_start;\n  initial begin\n"
              "    wait (xcheck_tb.hresetn === 1'b0 && xcheck_tb.rst_n === 1'b0);\n"
              + "\n".join(assignments) + "\n  end\nendmodule\n")

# simulation
simulation = os.path.join(arguments.work, "xcheck.vvp")
run(["iverilog", "-g2012", "-o", simulation, "-s", "xcheck_tb", "-s", "xcheck_start", models,
     os.path.join(scan_tests, "fakeram7_256x32.v"), netlist, os.path.join(here, "xcheck_tb.sv"), start],
    os.path.join(arguments.work, "compile.log"))
log = os.path.join(arguments.work, "simulation.log")
run(["vvp", "-n", simulation], log)
with open(log) as result:
    text = result.read()
print(text.strip())
sys.exit(0 if "XCHECK PASS" in text else 1)
