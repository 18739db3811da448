#!/usr/bin/env python3
# ============================================================================
# blanking_mutants.py : mutants of the blanking logic in the patched copy
# ============================================================================

import argparse
import json
import os
import shutil
import sys

RTL = "rtl/rxfe_sync_ctrl.sv"

# Name, text of the patched RTL, and its mutation. "none" changes nothing,
# so the check must report it as surviving.
MUTANTS = [
    ("hit_ungated",
     "assign hit_enabled  = corr_hit & band_mask[band] & blank_done;",
     "assign hit_enabled  = corr_hit & band_mask[band];"),
    ("timeout_ungated",
     "assign compare_open = blank_done && (waited + 1'b1 >= timeout);",
     "assign compare_open = (waited + 1'b1 >= timeout);"),
    ("no_band_change",
     "assign band_change = timed_out && decided && band_mask[chosen] && (chosen != band);",
     "assign band_change = 1'b0;"),
    ("kept_band_blanked",
     "assign band_change = timed_out && decided && band_mask[chosen] && (chosen != band);",
     "assign band_change = timed_out;"),
    ("blank_72_ticks",
     "end else if (waited[6] && waited[4]) begin",
     "end else if (waited[6] && waited[3]) begin"),
    ("reset_unblanked",
     "if (!rst_n) begin\n      blank_done <= 1'b0;",
     "if (!rst_n) begin\n      blank_done <= 1'b1;"),
    ("none", "", ""),
]

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched copy, with design.json")
parser.add_argument("--out", required=True, help="folder for one copy per mutant")
parser.add_argument("--runs", default="blank", help="keep the bench runs whose test names hold this text")
parser.add_argument("--only", nargs="+", help="mutant names")
args = parser.parse_args()

source = args.source.rstrip("/")
chosen = args.only if args.only else [name for name, _, _ in MUTANTS]
unknown = set(chosen) - {name for name, _, _ in MUTANTS}
if unknown:
    sys.exit(f"unknown mutants: {', '.join(sorted(unknown))}")

with open(os.path.join(source, RTL)) as handle:
    original = handle.read()

for name, old, new in MUTANTS:
    if name not in chosen:
        continue

    # Each mutation must match the patched RTL exactly once
    if old and original.count(old) != 1:
        sys.exit(f"{name}: the text to mutate is found {original.count(old)} times in {RTL}")
    copy = os.path.join(args.out, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    with open(os.path.join(copy, RTL), "w") as handle:
        handle.write(original.replace(old, new) if old else original)

    # Paths and runs of the copy
    with open(os.path.join(source, "design.json")) as handle:
        text = handle.read()
    design = json.loads(text.replace(f"{source}/", f"{copy}/"))
    runs = [entry for entry in design["bench"]["plusargs"]
            if any(args.runs in word for word in entry.split() if word.startswith(("+test=", "+then=")))]
    if not runs:
        sys.exit(f"no bench run holds '{args.runs}'")
    design["bench"]["plusargs"] = runs
    with open(os.path.join(copy, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{name}: {len(runs)} runs in {copy}")
