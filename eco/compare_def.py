#!/usr/bin/env python3
# ============================================================================
# compare_def.py : ECO layout against its start, net by net
# ============================================================================

import argparse
import re
import sys
from collections import Counter

ROUTING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", re.S)
LAYER_AFTER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(path):
    """Each DEF section's text, and the statements of NETS by net name."""
    text = {}
    nets = {}
    current = None
    lines = []
    statement = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^([A-Z]+)\s+\d+\s*;", line)
                if match:
                    current = match.group(1)
                    lines = []
                continue
            if line.startswith(f"END {current}"):
                text[current] = "".join(lines)
                current = None
                continue
            if current == "NETS":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    joined = " ".join(statement)
                    nets[joined.split()[1]] = joined
                    statement = []
            else:
                lines.append(line)
    return text, nets


def routing(statement):
    match = ROUTING.search(statement)
    return " ".join(match.group(0).split()) if match else ""


def paths(route):
    """The wiring's paths, each as written after ROUTED or NEW."""
    tokens = route.split()[2:]
    items = []
    current = []
    for token in tokens:
        if token in ("NEW", ";"):
            items.append(" ".join(current))
            current = []
        else:
            current.append(token)
    if current:
        items.append(" ".join(current))
    return Counter(item for item in items if item)


def layers(items, vias):
    """Routing and cut layers that wiring paths draw on."""
    found = set()
    for item in items:
        tokens = item.split()
        found.add(tokens[0])
        for token in tokens:
            if token in vias:
                found.update(vias[token])
    return found


def via_layers(lef_paths):
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                # The kit's LEF writes the keyword as Via
                match = re.match(r"^\s*VIA\s+(\S+)", line, re.I)
                if match:
                    name = match.group(1)
                    vias[name] = set()
                    continue
                match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
                if match and name:
                    vias[name].add(match.group(1))
                if re.match(rf"^\s*END\s+{re.escape(name or '')}\s*$", line):
                    name = None
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True, help="list of the nets that the patch changed")
    parser.add_argument("--routes", help="scratch DEF whose routes the changed nets must carry")
    parser.add_argument("--kept", help="changed nets whose wire was held in the scratch session, each with its branch nets")
    parser.add_argument("--kept-from", help="DEF with the old wire of the held nets")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
    parser.add_argument("--held", default="", help="layers that must not change, comma separated")
    parser.add_argument("--keep-out", action="append", default=[], metavar="NAME:X1,Y1,X2,Y2",
                        help="area in DBU that no changed wire may reach")
    args = parser.parse_args()

    start_text, start_nets = sections(args.start)
    final_text, final_nets = sections(args.final)
    with open(args.changed) as handle:
        changed = set(handle.read().split())
    vias = via_layers(args.lef)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+VIARULE.*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", final_text.get("VIAS", "")):
        vias[match.group(1)] = set(match.group(2, 3, 4))

    faults = 0
    for section in ("COMPONENTS", "SPECIALNETS", "PINS", "DIEAREA", "ROWS", "TRACKS", "VIAS"):
        if start_text.get(section) != final_text.get(section):
            print(f"FAIL  section {section} differs from the start")
            faults += 1

    rerouted = []
    drawn = set()
    added = Counter()
    removed = Counter()
    touched = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        old = routing(start_nets.get(name, ""))
        new = routing(final_nets.get(name, ""))
        if old == new:
            continue
        rerouted.append(name)
        old_paths, new_paths = paths(old), paths(new)
        for items, count in ((old_paths - new_paths, removed), (new_paths - old_paths, added)):
            for item, number in items.items():
                for layer in layers([item], vias):
                    count[layer] += number
                    touched.setdefault(layer, set()).add(name)
        drawn |= layers(old_paths - new_paths, vias) | layers(new_paths - old_paths, vias)
        if name not in changed:
            print(f"FAIL  net {name} is rerouted but was not changed by the patch")
            faults += 1

    # Kept nets carry their old paths beside the scratch session's new ones
    if args.routes:
        _, scratch = sections(args.routes)
        branches = {}
        old_wire = {}
        if args.kept:
            with open(args.kept) as handle:
                branches = {line.split()[0]: line.split()[1:] for line in handle if line.strip()}
            _, old_wire = sections(args.kept_from)
        for name in sorted(changed):
            expected = paths(routing(scratch.get(name, "")))
            if name in branches:
                expected += paths(routing(old_wire.get(name, "")))
                for branch in branches[name]:
                    expected += paths(routing(scratch.get(branch, "")))
            final = paths(routing(final_nets.get(name, "")))
            # Branch patches over old wire are left out by the splice
            left_out = expected - final if name in branches else Counter()
            if final - expected or (expected - final) != left_out or \
                    any(not re.fullmatch(r"\S+ \( \S+ \S+ \) RECT \( .* \)", item) for item in left_out):
                print(f"FAIL  net {name} does not carry the scratch route")
                faults += 1

    # Wiring paths added and taken off, by layer
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    print(f"{'Layer':<10} {'Added':>6} {'Removed':>8}  Nets")
    for layer in order:
        nets = sorted(touched.get(layer, ()))
        shown = ", ".join(nets[:6]) + (f" and {len(nets) - 6} more" if len(nets) > 6 else "")
        print(f"{layer:<10} {added[layer]:>6} {removed[layer]:>8}  {shown or '-'}")

    held = [layer for layer in args.held.split(",") if layer]
    for layer in held:
        if layer in drawn:
            print(f"FAIL  held layer {layer} changed")
            faults += 1

    # Reach of the changed wires, against each keep-out area
    xs, ys = [], []
    for name in rerouted:
        for x, y in POINT.findall(routing(final_nets.get(name, ""))):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
    for entry in args.keep_out:
        label, box = entry.split(":")
        x1, y1, x2, y2 = (int(value) for value in box.split(","))
        inside = sum(1 for name in rerouted for x, y in POINT.findall(routing(final_nets.get(name, "")))
                     if x != "*" and y != "*" and x1 <= int(x) <= x2 and y1 <= int(y) <= y2)
        gap = (min(xs) - x2) if xs else 0
        print(f"{'PASS' if inside == 0 else 'FAIL'}  {label}: {inside} changed wire points inside, "
              f"the nearest changed wire {gap / 1000:.1f} um east of it")
        faults += inside > 0

    if xs:
        print(f"Changed wires span x {min(xs) / 1000:.1f} to {max(xs) / 1000:.1f} um, "
              f"y {min(ys) / 1000:.1f} to {max(ys) / 1000:.1f} um")
    print(f"Nets rerouted: {len(rerouted)} of {len(final_nets)}, all of them changed by the patch" if faults == 0
          else f"Nets rerouted: {len(rerouted)} of {len(final_nets)}")
    print(f"Layers where wiring was added or taken off: {', '.join(sorted(drawn)) or 'none'}")
    print(f"{'PASS' if faults == 0 else 'FAIL'}  {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
