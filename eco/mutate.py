#!/usr/bin/env python3
# ============================================================================
# mutate.py : one listed mutant of the patched RTL
# ============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True, help="mutant list: name, file, text and its replacement, tab-separated")
parser.add_argument("--name", help="mutant to write; without it the names are printed")
parser.add_argument("--root", help="patched copy that holds the file")
parser.add_argument("--out", help="folder of the mutated file, which keeps its name; the source path is printed")
args = parser.parse_args()

mutants = {}
with open(args.list) as listing:
    for number, line in enumerate(listing, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"{args.list}:{number}: expected a name, a file, a text and its replacement")
        name, source, old, new = fields
        mutants[name] = (source, old.replace("\\n", "\n"), new.replace("\\n", "\n"))

if not args.name:
    print("\n".join(mutants))
    sys.exit(0)

source, old, new = mutants[args.name]
path = os.path.join(args.root, source)
with open(path) as original:
    text = original.read()

# The text must stand exactly once, so that a change of the RTL cannot
# leave a mutant unapplied or applied in the wrong place
found = text.count(old)
if found != 1:
    sys.exit(f"mutant {args.name}: its text stands {found} times in {path}")
with open(os.path.join(args.out, os.path.basename(source)), "w") as target:
    target.write(text.replace(old, new))
print(path)
