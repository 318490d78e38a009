"""Compare the registers of two synthesised netlists of the block, module by module.

usage: python3 flow/compare_registers.py BASE.v NEW.v

A metal-only change adds and removes no register, so the two netlists must hold the same flops under the same
names; the script lists those found in one netlist only and fails if there are any. It also counts each module's
cells, so that the change's growth is seen.
"""
import re
import sys


def read(path):
    modules = {}
    text = open(path).read()
    for module in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = module.group(1)
        cells = re.findall(r"^  (\w+) (\\\S+ |\S+) \(", module.group(0), re.M)
        flops = {instance.strip().lstrip("\\") for master, instance in cells if re.match(r"(DFF|SDF|DHL|DLL)", master)}
        modules[name] = (len(cells), flops)
    if not modules:
        raise SystemExit(f"compare_registers: no module in {path}")
    return modules


base, new = read(sys.argv[1]), read(sys.argv[2])
failed = False
for module in sorted(set(base) | set(new)):
    if module not in base or module not in new:
        print(f"compare_registers: module {module} is in one netlist only")
        failed = True
        continue
    (base_cells, base_flops), (new_cells, new_flops) = base[module], new[module]
    added, removed = sorted(new_flops - base_flops), sorted(base_flops - new_flops)
    print(f"compare_registers: {module}: {len(base_flops)} and {len(new_flops)} registers, {len(added)} added, "
          f"{len(removed)} removed; {base_cells} and {new_cells} cells")
    for name in added[:10]:
        print(f"  added {name}")
    for name in removed[:10]:
        print(f"  removed {name}")
    failed = failed or bool(added or removed)
print(f"compare_registers: {'FAIL' if failed else 'pass'}")
sys.exit(1 if failed else 0)
