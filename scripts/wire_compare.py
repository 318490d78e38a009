#!/usr/bin/env python3
"""Compare the placement and the wiring of two DEF files of one block, net by net.

Used on a routed block before and after an ECO: it lists the instances that were added, removed or moved and the
nets whose routing changed, and fails when anything changed outside the nets and instances named as the ECO's own
(--allow-net, --allow-inst, each a glob pattern). Every entry of COMPONENTS and NETS must parse, or the comparison
fails.
"""
import argparse
import fnmatch
import re
import sys


def sections(path, ignore_taper=False):
    """Return {instance: placement text} and {net: routing text} of a DEF file."""
    components, nets = {}, {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if re.match(r"^COMPONENTS \d+ ;$", stripped):
                    section = components
                elif re.match(r"^NETS \d+ ;$", stripped):
                    section = nets
                continue
            if stripped.startswith("END "):
                if entry:
                    raise ValueError(f"{path}: unterminated entry before {stripped}")
                section = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"^- (\S+) (.*);$", text)
                if not match:
                    raise ValueError(f"{path}: can't parse entry {text[:80]}")
                name, body = match.groups()
                name = name.replace("\\", "")
                if section is components:
                    # placement only: the master and the placed point and orientation
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                    section[name] = (body.split()[0], placed.groups() if placed else None)
                else:
                    # the routing alone, without the connections
                    routing = body.find("+ ROUTED")
                    section[name] = body[routing:] if routing >= 0 else ""
                    if ignore_taper:
                        section[name] = re.sub(r" TAPER\b", "", section[name])
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or no NETS section")
    return components, nets


def segments(routing):
    """Counts of a net's wire segments and patches by layer and of its vias by name, from its DEF routing text."""
    found = {}
    for part in re.split(r"\+ ROUTED |\bNEW ", routing):
        words = part.replace(";", " ").split()
        if not words:
            continue
        last = words[-1]
        label = f"via {last}" if last != ")" and not re.fullmatch(r"-?\d+|\*", last) and len(words) > 1 else words[0]
        key = (label, " ".join(words))
        found[key] = found.get(key, 0) + 1
    return found


def allowed(name, patterns, exact=()):
    return name in exact or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow-net", action="append", default=[])
    parser.add_argument("--allow-inst", action="append", default=[])
    parser.add_argument("--allow-net-file", help="a change's connection list (flow/reconnect.tcl), whose "
                        "\"changes NET\" lines name nets allowed to change, each exactly")
    parser.add_argument("--show", type=int, default=20, help="names listed for each kind of change")
    parser.add_argument("--ignore-taper", action="store_true",
                        help="compare the shapes alone, without the TAPER marks of non-default-rule nets")
    args = parser.parse_args()

    listed = set()
    if args.allow_net_file:
        with open(args.allow_net_file) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["changes"]:
                    listed.add(words[1].replace("\\", ""))
        if not listed:
            raise ValueError(f"{args.allow_net_file}: no line names a changed net")

    components_before, nets_before = sections(args.before, args.ignore_taper)
    components_after, nets_after = sections(args.after, args.ignore_taper)

    added = sorted(set(components_after) - set(components_before))
    removed = sorted(set(components_before) - set(components_after))
    moved = sorted(name for name in set(components_before) & set(components_after)
                   if components_before[name] != components_after[name])
    nets_added = sorted(set(nets_after) - set(nets_before))
    nets_removed = sorted(set(nets_before) - set(nets_after))
    rerouted = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name])

    failed = False
    for label, names, patterns, exact in (
        ("instances added", added, args.allow_inst, ()),
        ("instances removed", removed, args.allow_inst, ()),
        ("instances moved or resized", moved, args.allow_inst, ()),
        ("nets added", nets_added, args.allow_net, listed),
        ("nets removed", nets_removed, args.allow_net, listed),
        ("nets with changed wiring", rerouted, args.allow_net, listed),
    ):
        outside = [name for name in names if not allowed(name, patterns, exact)]
        print(f"wire_compare: {label}: {len(names)}, {len(outside)} of them outside the ECO")
        for name in names[:args.show]:
            print(f"  {'outside ' if name in outside else ''}{name}")
        failed = failed or bool(outside)
    # layers of the wires and vias that differ, over every net
    layers = {}
    for name in set(nets_before) | set(nets_after):
        before = segments(nets_before.get(name, ""))
        after = segments(nets_after.get(name, ""))
        for key in set(before) | set(after):
            difference = abs(before.get(key, 0) - after.get(key, 0))
            if difference:
                layers[key[0]] = layers.get(key[0], 0) + difference
    print("wire_compare: segments and vias that differ, by layer: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
    unchanged = len(set(nets_before) & set(nets_after)) - len(rerouted)
    print(f"wire_compare: {unchanged} of {len(nets_before)} nets keep their wiring")
    print(f"wire_compare: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
