#!/usr/bin/env python3
# ============================================================================
# damage_sdf.py : SDF copy with one flop's timing check raised
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--register", required=True, help="RTL name of the flop, without the suffix of its kind")
    parser.add_argument("--check", choices=("setup", "hold", "recovery", "removal"), required=True)
    parser.add_argument("--pin", required=True, help="checked pin against CLK, such as SCE, D or RESET_B")
    parser.add_argument("--limit", type=float, required=True, help="new limit in ns")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Instance names in the SDF escape every character but letters, digits and _
    name = re.sub(r"([^A-Za-z0-9_])", r"\\\1", args.register + "$")
    cell = re.compile(r"\(INSTANCE " + re.escape(name) + r"\w+\)\n.*?\n \)\n", re.S)
    found = list(cell.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.source}: {len(found)} instances of {args.register}")

    # Both edges of the pin where the SDF lists two
    block = found[0].group(0)
    limit = f"({args.limit:.4f}::{args.limit:.4f})"
    check = re.compile(r"(\(" + args.check.upper() + r" \((?:posedge|negedge) " + re.escape(args.pin)
                       + r"\) \(posedge CLK\) )\([-\d.:]+\)")
    changed, count = check.subn(lambda match: match.group(1) + limit, block)
    if count == 0:
        sys.exit(f"{args.source}: no {args.pin} {args.check} check at {args.register}")

    with open(args.target, "w") as handle:
        handle.write(text[:found[0].start()] + changed + text[found[0].end():])
    instance = found[0].group(0).splitlines()[0][len("(INSTANCE "):-1].replace("\\", "")
    checks = "1 check" if count == 1 else f"{count} checks"
    print(f"damage_sdf: {args.pin} {args.check} of {instance} raised to {args.limit:.3f} ns in {checks}")


if __name__ == "__main__":
    main()
