#!/usr/bin/env python3
# ============================================================================
# remove_scan_outputs.py : netlist copy without the scan output ports
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]

    # Port list of the top module
    ports = re.match(r"(\s*module\s+\w+\s*\()(.*?)(\);)", header, re.S)
    names = [name.strip() for name in ports.group(2).split(",")]
    if "scan_out" not in names:
        sys.exit(f"{source}: no scan_out port")
    names.remove("scan_out")
    header = ports.group(1) + ",\n    ".join(names) + ports.group(3)

    # The port becomes an inner wire, so the chain tails stay connected
    body, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no declaration of scan_out")

    with open(target, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
