"""Runs the formal harness of the snapshot handshake with SymbiYosys.

prove: the unbounded proof of the assertions (the harness's and the RTL's own) by property-directed reachability;
bmc: the bounded check to --depth steps; cover: the harness's cover statements must each be reached; mutant NAME: the
proof on a copy of the RTL with one known defect put back and the RTL's own assertions taken out, in which the
harness's own-copy assertions must fail. Every run writes its own sby file and folder under --work; anything but
the expected result fails.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "..", ".."))
rtl_files = ["resampler_pkg.sv", "sync_2ff.sv", "reset_sync.sv", "main_counters.sv", "ahb_slave.sv"]

# each mutant puts back a defect that the handshake must not have: (file, text, replacement)
mutants = {
    # a fabric reset lowers the request before its acknowledge, as before the mend of the snapshot handshake
    "reset_drops_request": ("ahb_slave.sv",
                            "snapshot_request <= raise_request || (snapshot_request && !ack_seen);",
                            "snapshot_request <= hresetn && (raise_request || (snapshot_request && !ack_seen));"),
    # a read raises its request while the previous acknowledge is still high
    "raise_before_ack_falls": ("ahb_slave.sv",
                               "&& !own_request && !snapshot_request && !ack_seen;",
                               "&& !own_request && !snapshot_request;"),
}


def fail(message):
    print(f"formal: error: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("mode", choices=["bmc", "cover", "prove", "mutant"])
parser.add_argument("mutant", nargs="?", help="name of the mutant, for mode mutant: " + ", ".join(mutants))
parser.add_argument("--work", required=True, help="folder for the run")
parser.add_argument("--depth", type=int, default=40, help="steps of the bounded check (two steps make a clock cycle)")
parser.add_argument("--timeout", type=int, default=3600, help="seconds before the run counts as failed")
arguments = parser.parse_args()

name = arguments.mode if arguments.mode != "mutant" else f"mutant_{arguments.mutant}"
work = os.path.abspath(os.path.join(arguments.work, name))
shutil.rmtree(work, ignore_errors=True)
source = os.path.join(work, "rtl")
os.makedirs(source)
for file in rtl_files:
    shutil.copy(os.path.join(root, "rtl", file), source)
shutil.copy(os.path.join(here, "snapshot_formal.sv"), source)

if arguments.mode == "mutant":
    if arguments.mutant not in mutants:
        fail(f"no mutant {arguments.mutant}; the mutants are {', '.join(mutants)}")
    file, text, replacement = mutants[arguments.mutant]
    path = os.path.join(source, file)
    with open(path) as handle:
        content = handle.read()
    if content.count(text) != 1:
        fail(f"mutant {arguments.mutant}: '{text}' occurs {content.count(text)} times in rtl/{file}, not once")
    with open(path, "w") as handle:
        handle.write(content.replace(text, replacement))
    print(f"formal: mutant {arguments.mutant}: rtl/{file} with '{replacement}'")

mode = {"bmc": "bmc", "mutant": "prove", "cover": "cover", "prove": "prove"}[arguments.mode]
engine = "abc pdr" if mode == "prove" else "smtbmc yices"
files = [os.path.join(source, file) for file in rtl_files + ["snapshot_formal.sv"]]
sby = os.path.join(work, "snapshot.sby")
with open(sby, "w") as out:
    out.write(f"[options]\nmode {mode}\n")
    if mode != "prove":
        out.write(f"depth {arguments.depth}\n")
    out.write("multiclock on\n\n[engines]\n" + engine + "\n\n[script]\n")
    out.write("read_slang " + " ".join(os.path.basename(file) for file in files) + " --top snapshot_formal\n")
    out.write("prep -top snapshot_formal\n")
    if arguments.mode == "mutant":
        # the RTL's own assertions come out, so that the harness's own-copy assertions alone must catch the defect
        out.write("chformal -remove c:u_ahb.* c:u_counters.*\n")
    # every flop without an initial value starts at zero
    out.write("setundef -zero -init\n\n[files]\n" + "\n".join(files) + "\n")

log = os.path.join(work, "sby.log")
with open(log, "w") as handle:
    try:
        result = subprocess.run(["sby", "-f", "--prefix", os.path.join(work, "run"), sby], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after {arguments.timeout} s, see {log}")
with open(log) as handle:
    text = handle.read()
summary = [line for line in text.splitlines() if "summary:" in line or "DONE" in line]
print("\n".join(summary))
done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
if not done:
    fail(f"{name}: sby gave no result, see {log}")
status = done.group(1)
if arguments.mode == "mutant":
    if status != "FAIL" or not re.search(r"failed assertion snapshot_formal\.(own_copy|copy_late_enough)", text):
        fail(f"{name}: the proof gave {status}, but this mutant must fail its own-copy assertions")
    print(f"FORMAL PASS {name}: the proof fails on the mutant, as it must")
elif status != "PASS":
    fail(f"{name}: sby gave {status}, see {log}")
elif mode == "cover" and "reached cover statement" not in text:
    fail(f"{name}: no cover statement reached")
else:
    print(f"FORMAL PASS {name}")
