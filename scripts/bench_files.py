#!/usr/bin/env python3
# ============================================================================
# bench_files.py : file list and runs of the RTL testbench
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the sources to simulate")
parser.add_argument("--runs", action="store_true", help="print the plusargs of each run instead")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)
bench = design["bench"]

if args.runs:
    for entry in bench["plusargs"]:
        print(entry)
else:
    for name in design["files"]:
        print(name)
    for folder in design["inc"] + bench["inc"]:
        print(f"+incdir+{folder}")
    for name in bench["files"]:
        print(name)
