"""Write a bad copy of a placed or finished block for the spare-flop exemptions of the own checks.

usage: openroad -python tests/spares/unchain.py chain|clock PREFIX IN.odb OUT.odb

The copy differs from IN in one ordinary scan flop, the first by name (spare flops, named from PREFIX, aside) whose
output feeds the next flop's scan input directly:
- chain: the flop is taken off its chain. The next flop takes its scan input, and its own scan input is tied to a
  spare cluster's TIELO net, so the chain stays whole without it.
- clock: the flop's clock pin is moved to a spare cluster's TIELO net, so it takes no clock, as a spare flop does.
Each check that exempts the spare prefix must pass on IN and fail on the copy.
"""
import os
import re
import sys

import odb


def fail(message):
    print(f"unchain: error: {message}", flush=True)
    os._exit(1)


if len(sys.argv) != 5 or sys.argv[1] not in ("chain", "clock"):
    fail("usage: unchain.py chain|clock PREFIX IN.odb OUT.odb")
mode, prefix, source, target = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

tie = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getName().startswith(prefix) and net.getName().endswith("_lo"):
        tie = net
        break
if tie is None:
    fail(f"no spare TIELO net ({prefix}*_lo) in {source}")

chosen = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not re.match(r"SDFHx\d_ASAP7_75t_", inst.getMaster().getName()) or inst.getName().startswith(prefix):
        continue
    output = inst.findITerm("QN").getNet()
    if output is None:
        continue
    following = [iterm for iterm in output.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"
                 and re.match(r"SDFHx\d_ASAP7_75t_", iterm.getInst().getMaster().getName())]
    if len(following) == 1 and inst.findITerm("SI").getNet() is not None:
        chosen = (inst, following[0])
        break
if chosen is None:
    fail(f"no ordinary scan flop feeds the next flop's scan input directly in {source}")
flop, following = chosen
# the spare tie nets are dont_touch, which odb enforces on connect
tie.setDoNotTouch(False)

if mode == "chain":
    scan_input = flop.findITerm("SI")
    source_net = scan_input.getNet()
    following.disconnect()
    following.connect(source_net)
    scan_input.disconnect()
    scan_input.connect(tie)
    print(f"unchain: {flop.getName()} taken off its chain, {following.getInst().getName()} takes its scan input, "
          f"its own tied to {tie.getName()}")
else:
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(tie)
    print(f"unchain: the clock pin of {flop.getName()} moved to {tie.getName()}")

odb.write_db(db, target)
