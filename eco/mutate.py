#!/usr/bin/env python3
# ============================================================================
# mutate.py : one listed mutant of the blanking logic
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True, help="mutant list: name, text and its replacement, tab-separated")
parser.add_argument("--name", help="mutant to write; without it the names are printed")
parser.add_argument("--source", help="patched RTL file")
parser.add_argument("--out", help="mutated copy")
args = parser.parse_args()

mutants = {}
with open(args.list) as listing:
    for number, line in enumerate(listing, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"{args.list}:{number}: expected a name, a text and its replacement")
        name, old, new = fields
        mutants[name] = (old.replace("\\n", "\n"), new.replace("\\n", "\n"))

if not args.name:
    print("\n".join(mutants))
    sys.exit(0)

old, new = mutants[args.name]
with open(args.source) as source:
    text = source.read()

# The text must stand exactly once, so that a change of the RTL cannot
# leave a mutant unapplied or applied in the wrong place
found = text.count(old)
if found != 1:
    sys.exit(f"mutant {args.name}: its text stands {found} times in {args.source}")
with open(args.out, "w") as target:
    target.write(text.replace(old, new))
