#!/usr/bin/env python3
# ============================================================================
# occ_leaves.py : leaf register clock probes for the controller bench
# ============================================================================

import argparse
import re
import sys

# Register of each domain whose clock pin the bench watches, by its RTL name;
# synthesis appends a suffix that follows the flop's kind. Each is clocked
# by its domain's tree without a bank gate, so it sees every capture pulse.
LEAVES = (
    ("core", "u_sync_ctrl.retune"),
    ("adc", "u_delay.filled"),
    ("cfg", "u_regs.s_axi_bvalid"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    lines = []
    for index, (domain, register) in enumerate(LEAVES):
        escaped = re.escape(register)
        found = sorted(set(re.findall(r"\\" + escaped + r"\$_[A-Z0-9_]+ ", text)))
        if len(found) != 1:
            sys.exit(f"occ_leaves: {len(found)} instances of {register} in {args.netlist}")
        name = found[0].strip()
        lines.append(f"assign probe[{index + 3}] = dut.{name} .CLK;  // {domain}")
        print(f"occ_leaves: {domain} leaf {name}")

    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/occ_leaves.py from the netlist under test\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
