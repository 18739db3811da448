#!/usr/bin/env python3
# ============================================================================
# rail_drop.py : worst rail drop in the SRAM read-register rows
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys

ROW_HEIGHT = 3.78
NOMINAL = 1.20


def macro_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef")):
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_boxes(def_path, sizes):
    units = None
    boxes = {}
    in_components = False
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and "RM_IHPSG13_1P_" in line:
            fields = line.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place is None or master not in sizes:
                sys.exit(f"rail_drop: no placement or size for {name} ({master})")
            if place.group(3) != "N":
                sys.exit(f"rail_drop: {name} is not R0")
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            width, height = sizes[master]
            boxes[name] = (x, y, x + width, y + height)
    if units is None or not boxes:
        sys.exit(f"rail_drop: no units or no SRAM in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--rows", type=int, default=2)
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    boxes = macro_boxes(args.def_path, macro_sizes(kit))
    band = args.rows * ROW_HEIGHT

    print(f"{'SRAM':48s} {'cells':>5s} {'VDD drop':>9s} {'VSS rise':>9s}")
    worst = {"VDD": (0.0, ""), "VSS": (0.0, "")}
    for name, (x0, y0, x1, _) in sorted(boxes.items()):
        found = {"VDD": [], "VSS": []}
        for net in ("VDD", "VSS"):
            path = os.path.join(args.ir, f"{net}.voltage.csv")
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    x, y = float(row["X location"]), float(row["Y location"])
                    if x0 <= x <= x1 and y0 - band <= y < y0 and not row["Instance"].startswith("FILLER"):
                        volts = float(row["Voltage"])
                        shift = NOMINAL - volts if net == "VDD" else volts
                        found[net].append((shift, row["Instance"]))
        if not found["VDD"] or not found["VSS"]:
            sys.exit(f"rail_drop: no cell in the read-register rows of {name}")
        vdd, vss = max(found["VDD"]), max(found["VSS"])
        print(f"{name:48s} {len(found['VDD']):5d} {vdd[0] * 1e3:7.2f}mV {vss[0] * 1e3:7.2f}mV")
        for net, value in (("VDD", vdd), ("VSS", vss)):
            if value[0] > worst[net][0]:
                worst[net] = value
    for net in ("VDD", "VSS"):
        shift, instance = worst[net]
        print(f"worst {net}: {shift * 1e3:.2f} mV ({100 * shift / NOMINAL:.3f}%) at {instance}")


if __name__ == "__main__":
    main()
