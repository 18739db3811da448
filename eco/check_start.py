#!/usr/bin/env python3
# ============================================================================
# check_start.py : the ECO's start against its release record
# ============================================================================

import argparse
import hashlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="run record with the release's SHA-256 lines")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    recorded = {}
    with open(args.record) as record:
        for line in record:
            match = re.match(r"^\s*(DEF|Netlist)\s+SHA-256\s+([0-9a-f]{64})\s*$", line)
            if match:
                recorded[match.group(1)] = match.group(2)
    failed = 0
    for kind, path in (("DEF", args.def_file), ("Netlist", args.netlist)):
        if kind not in recorded:
            print(f"FAIL  {args.record} records no {kind} SHA-256")
            failed += 1
            continue
        found = digest(path)
        if found != recorded[kind]:
            print(f"FAIL  {kind} {path}: SHA-256 {found}, the record gives {recorded[kind]}")
            failed += 1
        else:
            print(f"PASS  {kind} {path}: SHA-256 {found} as recorded")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
