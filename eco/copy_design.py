#!/usr/bin/env python3
# ============================================================================
# copy_design.py : design file of the patched source copy
# ============================================================================

import json
import os
import sys

# Sign-off reads every path from the project root, so the copy's own files
# are named with the copy's folder in front
folder = sys.argv[1].rstrip("/")
path = os.path.join(folder, "design.json")
with open(path) as source:
    design = json.load(source)

def moved(names):
    return [f"{folder}/{name}" for name in names]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
design["model"] = f"{folder}/{design['model']}"

# Runs that read the copy's own cases name their folder in +cases=
plusargs = design["bench"]["plusargs"]
design["bench"]["plusargs"] = [entry.replace("+cases=tests/cases/", f"+cases={folder}/tests/cases/") for entry in plusargs]

with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
