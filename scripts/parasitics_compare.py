#!/usr/bin/env python3
# ============================================================================
# parasitics_compare.py : flow slack against sign-off's, endpoint by endpoint
# ============================================================================

import argparse
import math
import os
import re
import statistics
import sys

CHECKS = (("setup", "slow"), ("hold", "fast"))
COLUMNS = 6


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_endpoints(path):
    """The worst path of each endpoint and check, of every clock group."""
    if not os.path.isfile(path):
        sys.exit(f"parasitics_compare: no endpoints {path}")
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (COLUMNS, COLUMNS + 1):
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        endpoint, role, start, slack, arrival, capture = fields[:COLUMNS]
        try:
            values = [float(slack), float(arrival), float(capture)]
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
        key = (endpoint, role)
        if key in rows and rows[key]["slack"] <= values[0]:
            continue
        rows[key] = {"start": start, "slack": values[0], "arrival": values[1], "capture": values[2],
                     "pins": fields[COLUMNS].split() if len(fields) > COLUMNS else None}
    if not rows:
        sys.exit(f"parasitics_compare: no endpoints in {path}")
    return rows


def read_margins(path):
    text = open(path).read()
    margins = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^set\s+routed_{check}_margin\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            sys.exit(f"parasitics_compare: no routed_{check}_margin in {path}")
        margins[check] = float(match.group(1))
    return margins


def net_blocks(path):
    blocks = {}
    name = None
    inside = False
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            blocks[name] = [line]
        elif inside and name is not None:
            blocks[name].append(line)
    if not blocks:
        sys.exit(f"parasitics_compare: no nets in {path}")
    return {key: "".join(value) for key, value in blocks.items()}


def changed_pins(layout, signoff_layout):
    """Pins on every net whose wires or connections differ from the layout
    that sign-off extracted."""
    ours = net_blocks(layout)
    theirs = net_blocks(signoff_layout)
    pins = set()
    changed = 0
    for name, block in ours.items():
        if theirs.get(name) == block:
            continue
        changed += 1
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
            pins.add(pin if instance == "PIN" else f"{instance.replace(chr(92), '')}/{pin}")
    return changed, pins


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def nearest_rank(values, share):
    return values[max(1, math.ceil(share * len(values))) - 1]


def summary(differences):
    ordered = sorted(differences)
    return {"max": ordered[-1], "p99": nearest_rank(ordered, 0.99), "p95": nearest_rank(ordered, 0.95),
            "mean": statistics.mean(ordered), "median": nearest_rank(ordered, 0.50), "min": ordered[0]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the views' endpoint files")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--views", nargs="+", default=["nominal", "flow"])
    parser.add_argument("--checked", default="flow", help="view held to the routed margins")
    parser.add_argument("--settings", default="flow/settings/route.tcl")
    parser.add_argument("--endpoints", type=int, default=1000)
    parser.add_argument("--layout", help="DEF of the timed stage, where it is not the one sign-off extracted")
    parser.add_argument("--signoff-layout", help="DEF of the layout that sign-off extracted")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    margins = read_margins(args.settings)
    excluded_pins = set()
    changed = 0
    if args.layout:
        if not args.signoff_layout:
            sys.exit("parasitics_compare: --layout needs --signoff-layout")
        changed, excluded_pins = changed_pins(args.layout, args.signoff_layout)

    lines = []
    failures = []
    lines.append(f"mode       {args.mode}")
    lines.append(f"endpoints  the worst {args.endpoints} with sign-off's parasitics, setup at slow and hold at fast")
    if args.layout:
        lines.append(f"excluded   paths through any of the {changed} nets that differ from the layout sign-off extracted")
    lines.append("difference the view's slack less sign-off's, in ns; above zero the view is optimistic")
    lines.append("")

    for check, corner in CHECKS:
        signoff = read_endpoints(os.path.join(args.folder, f"signoff.{check}.tsv"))
        views = {view: read_endpoints(os.path.join(args.folder, f"{view}.{check}.tsv")) for view in args.views}

        ranked = sorted(signoff, key=lambda key: signoff[key]["slack"])
        chosen = []
        excluded = 0
        for key in ranked:
            if len(chosen) == args.endpoints:
                break
            if args.layout:
                pins = signoff[key]["pins"]
                if pins is None:
                    sys.exit(f"parasitics_compare: no path pins for {key[0]} among the traced paths; "
                             "trace more paths")
                if excluded_pins.intersection(pins):
                    excluded += 1
                    continue
            chosen.append(key)
        if len(chosen) < args.endpoints:
            sys.exit(f"parasitics_compare: only {len(chosen)} {check} endpoints to compare")
        for view, rows in views.items():
            missing = [key for key in chosen if key not in rows]
            if missing:
                sys.exit(f"parasitics_compare: {len(missing)} {check} endpoints not timed in {view}, "
                         f"the first: {missing[0][0]}")

        lines.append(f"{check} at {corner}, worst sign-off slack {signoff[chosen[0]]['slack']:.4f} ns, "
                     f"the {args.endpoints}th {signoff[chosen[-1]]['slack']:.4f} ns"
                     + (f", {excluded} endpoints excluded" if args.layout else ""))
        lines.append(f"{'view':10s} {'max':>8s} {'p99':>8s} {'p95':>8s} {'mean':>8s} {'median':>8s} {'min':>8s}")
        for view, rows in views.items():
            figures = summary([rows[key]["slack"] - signoff[key]["slack"] for key in chosen])
            lines.append(f"{view:10s} " + " ".join(f"{figures[name]:8.4f}"
                                                   for name in ("max", "p99", "p95", "mean", "median", "min")))
        lines.append("")

        rows = views[args.checked]
        largest = sorted(chosen, key=lambda key: rows[key]["slack"] - signoff[key]["slack"], reverse=True)
        lines.append(f"largest {args.checked} differences, with the data arrival and capture clock parts (ns)")
        lines.append(f"{'diff':>8s} {'flow':>8s} {'signoff':>8s} {'arrival':>8s} {'capture':>8s}  endpoint")
        for key in largest[:10]:
            ours = rows[key]
            theirs = signoff[key]
            lines.append(f"{ours['slack'] - theirs['slack']:8.4f} {ours['slack']:8.4f} {theirs['slack']:8.4f} "
                         f"{ours['arrival'] - theirs['arrival']:8.4f} {ours['capture'] - theirs['capture']:8.4f}  "
                         f"{key[0]} ({key[1]})")
        lines.append("")

        worst = rows[largest[0]]["slack"] - signoff[largest[0]]["slack"]
        if worst > margins[check]:
            failures.append(f"{check}: {args.checked} reads up to {worst:.3f} ns more slack than sign-off, "
                            f"over the margin of {margins[check]:.2f} ns, at {largest[0][0]}")
        else:
            lines.append(f"{check}: {args.checked} reads at most {worst:.3f} ns more slack than sign-off, "
                         f"within the margin of {margins[check]:.2f} ns")
            lines.append("")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        for failure in failures:
            report.write(f"FAIL  {args.mode}: {failure}\n")
        if not failures:
            report.write(f"PASS  {args.mode}: every difference within the routed margins\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL  {args.mode}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {args.mode}: every difference within the routed margins")


if __name__ == "__main__":
    main()
