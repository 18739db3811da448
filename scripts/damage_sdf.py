#!/usr/bin/env python3
# ============================================================================
# damage_sdf.py : SDF copy with one flop's scan enable setup raised
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--register", required=True, help="RTL name of the flop, without the suffix of its kind")
    parser.add_argument("--setup", type=float, required=True, help="new setup of SCE in ns")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Instance names in the SDF escape every character but letters, digits and _
    name = re.sub(r"([^A-Za-z0-9_])", r"\\\1", args.register + "$")
    cell = re.compile(r"\(INSTANCE " + re.escape(name) + r"\w+\)\n.*?\n \)\n", re.S)
    found = list(cell.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.source}: {len(found)} instances of {args.register}")

    block = found[0].group(0)
    limit = f"({args.setup:.4f}::{args.setup:.4f})"
    changed, count = re.subn(r"(\(SETUP \((?:posedge|negedge) SCE\) \(posedge CLK\) )\([-\d.:]+\)",
                             lambda match: match.group(1) + limit, block)
    if count != 2:
        sys.exit(f"{args.source}: {count} SCE setup checks at {args.register}, not 2")

    with open(args.target, "w") as handle:
        handle.write(text[:found[0].start()] + changed + text[found[0].end():])
    instance = found[0].group(0).splitlines()[0][len("(INSTANCE "):-1].replace("\\", "")
    print(f"damage_sdf: SCE setup of {instance} raised to {args.setup:.3f} ns")


if __name__ == "__main__":
    main()
