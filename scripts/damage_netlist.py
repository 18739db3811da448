#!/usr/bin/env python3
# ============================================================================
# damage_netlist.py : netlist copy with one planted fault
# ============================================================================
"""Writes a copy of a gate-level netlist with one fault planted, for the
checks that must reject it:

    bypass-scan-flop CHAIN  the scan input of the flop after the middle one
                            of chain CHAIN takes the middle one's scan input,
                            so that the chain is one flop shorter
    remove-reset PORT       the flop that drives output PORT (through buffers
                            and inverters) has its reset pin tied high, so
                            that it keeps the X it starts with
    invert-cell INSTANCE    gate INSTANCE is replaced by the cell of the
                            inverted function (a21o by a21oi, and4 by nand4
                            and so on), on the same nets
"""

import argparse
import re
import sys

# The chain tracer lies beside this script; no compiled copy is left there
sys.dont_write_bytecode = True
from scan_chains import BUFFER_CELL, INVERTER_CELL, Netlist  # noqa: E402


def replace_pin(netlist, edits, instance, pin, text):
    start, end = netlist.spans[instance][pin]
    edits.append((start, end, text))


def bypass_scan_flop(netlist, chain):
    flops, _ = netlist.trace(chain)
    if len(flops) < 3:
        raise ValueError(f"chain {chain} has {len(flops)} flops, too few to bypass one")
    middle = len(flops) // 2
    bypassed, following = flops[middle], flops[middle + 1]
    start, end = netlist.spans[bypassed]["SCD"]
    source = netlist.text[start:end]
    edits = []
    replace_pin(netlist, edits, following, "SCD", source)
    print(f"chain {chain}: flop {middle + 1} of {len(flops)}, {bypassed}, bypassed: "
          f"{following} takes its scan input {source.strip()}; {len(flops) - 1} flops remain")
    return edits


def remove_reset(netlist, port):
    net = port
    while True:
        if net not in netlist.driver:
            raise ValueError(f"{net} has no driver on the path from {port}")
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if pin == "Q":
            break
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = netlist.pins[name]["A"]
            continue
        raise ValueError(f"{cell} {name} between {port} and its flop")
    if "RESET_B" not in netlist.pins[name]:
        raise ValueError(f"{name}, which drives {port}, has no reset pin")
    edits = []
    replace_pin(netlist, edits, name, "RESET_B", "1'b1")
    print(f"{port}: flop {name} ({netlist.cells[name]}) has its reset pin "
          f"{netlist.pins[name]['RESET_B']} replaced by 1'b1")
    return edits


# Gates, whose output is X, and the cells of their inverted functions, whose
# output is Y
INVERTED = {"a21o": "a21oi", "and2": "nand2", "and3": "nand3", "and4": "nand4", "or2": "nor2", "or3": "nor3",
            "or4": "nor4", "xor2": "xnor2"}


def invert_cell(netlist, instance):
    if instance not in netlist.cells:
        raise ValueError(f"no instance {instance}")
    cell = netlist.cells[instance]
    match = re.fullmatch(r"sg13g2_([a-z0-9]+)_(\d+)", cell)
    kinds = {**INVERTED, **{inverted: kind for kind, inverted in INVERTED.items()}}
    if not match or match.group(1) not in kinds:
        raise ValueError(f"{instance} is a {cell}, which has no inverted form here")
    inverted = f"sg13g2_{kinds[match.group(1)]}_{match.group(2)}"
    old_pin, new_pin = ("X", "Y") if match.group(1) in INVERTED else ("Y", "X")

    declaration = re.compile(r"^([ \t]*)" + re.escape(cell) + r"([ \t]+" + re.escape(instance) + r"[ \t]*\()", re.M)
    found = list(declaration.finditer(netlist.text))
    if len(found) != 1:
        raise ValueError(f"{len(found)} declarations of {instance}")
    start, _ = netlist.spans[instance][old_pin]
    pin = netlist.text.rindex("." + old_pin, 0, start)
    edits = [(found[0].start(), found[0].end(), found[0].group(1) + inverted + found[0].group(2)),
             (pin, pin + 1 + len(old_pin), "." + new_pin)]
    print(f"{instance}: {cell} replaced by {inverted}, output {old_pin} renamed {new_pin}")
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("fault", choices=["bypass-scan-flop", "remove-reset", "invert-cell"])
    parser.add_argument("where", help="chain index, output port such as demod_band[0], or instance")
    args = parser.parse_args()

    netlist = Netlist(args.source)
    try:
        if args.fault == "bypass-scan-flop":
            edits = bypass_scan_flop(netlist, int(args.where))
        elif args.fault == "remove-reset":
            edits = remove_reset(netlist, args.where)
        else:
            edits = invert_cell(netlist, args.where)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")

    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
