#!/usr/bin/env python3
# ============================================================================
# power_table.py : sign-off power by unit and by class
# ============================================================================
"""Sums sign-off's per-instance power table by unit and by class.

Classes:
  flop clock pins  internal power of flops and latches, which is almost all
                   taken on the clock edge whether the data change or not
  flop outputs     switching power of the nets that flops drive
  clock tree       every cell of the clock network: controllers, gates, trunk,
                   root and leaf buffers, with the nets they drive
  data nets        internal and switching power of every other cell
  SRAMs            the macros
  leakage          every cell's leakage
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_CELLS = re.compile(
    r"^(clkbuf_|clkload|clock_|u_occ_[a-z]+\.|u_cfg_mux\.|u_fft_gate\.|.*u_bank_gate\.)")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dlh|dll|dfrbp)")
MACRO = re.compile(r"^RM_IHPSG13")
CLASSES = ["flop clock pins", "flop outputs", "clock tree", "data nets", "SRAMs", "leakage"]


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return "(top)"
    units = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(units[:depth]) or "(top)"


OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")


def load_units(path, depth):
    """Gives each cell that synthesis left without a unit name the unit of
    the first named cell downstream of it, since flat synthesis names only
    registers and instances"""
    text = open(path).read()
    outputs = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        name = name.replace("\\", "").strip()
        driven = []
        for pin, net in CONNECTION.findall(body):
            if pin in OUTPUT_PINS:
                driven.append(net)
            else:
                loads[net].append(name)
        outputs[name] = driven
    if not outputs:
        sys.exit(f"power_table: no instance read from {path}")
    found = {}
    for start in outputs:
        if unit_of(start, depth) != "(top)":
            continue
        queue = [start]
        seen = {start}
        unit = "(top)"
        while queue and unit == "(top)":
            following = []
            for name in queue:
                for net in outputs.get(name, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if unit_of(load, depth) != "(top)":
                            unit = unit_of(load, depth)
                            break
                        following.append(load)
                    if unit != "(top)":
                        break
                if unit != "(top)":
                    break
            queue = following
        found[start] = unit
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tsv", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--depth", type=int, default=1, help="unit levels to keep")
    parser.add_argument("--top", type=int, default=0, help="largest register banks to list")
    parser.add_argument("--netlist", help="final netlist, to give unnamed cells a unit")
    args = parser.parse_args()
    downstream = load_units(args.netlist, args.depth) if args.netlist else {}

    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(float)
    banks = defaultdict(lambda: [0, 0.0])
    total = 0.0
    rows = 0
    flops = 0
    with open(args.tsv) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_table: {args.tsv} lacks columns {sorted(needed)}")
        for row in reader:
            try:
                internal = float(row["internal_w"])
                switching = float(row["switching_w"])
                leakage = float(row["leakage_w"])
                whole = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_table: unparsed line {reader.line_num}: {row}")
            rows += 1
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            total += whole
            if CLOCK_CELLS.match(name):
                unit = "(clock network)"
                parts = {"clock tree": internal + switching}
            elif MACRO.match(cell):
                unit = unit_of(name, args.depth)
                parts = {"SRAMs": internal + switching}
            elif SEQUENTIAL.search(cell):
                unit = unit_of(name, args.depth)
                parts = {"flop clock pins": internal, "flop outputs": switching}
                flops += 1
                bank = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
                banks[bank][0] += 1
                banks[bank][1] += whole
            else:
                unit = unit_of(name, args.depth)
                if unit == "(top)":
                    unit = downstream.get(name, unit)
                parts = {"data nets": internal + switching}
            parts["leakage"] = leakage
            for kind, value in parts.items():
                by_unit[unit][kind] += value
                by_class[kind] += value

    if rows == 0:
        sys.exit(f"power_table: {args.tsv} holds no instance")
    accounted = sum(by_class.values())
    if abs(accounted - total) > 1e-6 * max(total, 1e-9):
        sys.exit(f"power_table: classes sum to {accounted} W, total is {total} W")

    def mw(value):
        return f"{value * 1e3:.2f}"

    width = max(len(unit) for unit in by_unit) + 2
    header = f"{'Unit':<{width}}" + "".join(f"{kind:>17}" for kind in CLASSES) + f"{'total':>10}"
    print(f"Instances {rows}, flops and latches {flops}, total {mw(total)} mW")
    print()
    print(header)
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        line = f"{unit:<{width}}" + "".join(f"{mw(parts[kind]):>17}" for kind in CLASSES)
        print(line + f"{mw(sum(parts.values())):>10}")
    print(f"{'(all)':<{width}}" + "".join(f"{mw(by_class[kind]):>17}" for kind in CLASSES)
          + f"{mw(total):>10}")
    if args.top:
        print()
        print(f"{'Register bank':<50}{'flops':>7}{'mW':>8}")
        for bank, (count, value) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.top]:
            print(f"{bank:<50}{count:>7}{mw(value):>8}")


if __name__ == "__main__":
    main()
