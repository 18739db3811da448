#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains of a netlist against the stitch log
# ============================================================================
"""Traces every scan chain of a stitched netlist from its scan_out pin back
to its scan_in pin, through buffers and inverters, and writes one line a
chain for the scan shift bench:

    chain INDEX DOMAIN EXPECTED TRACED INVERSIONS

EXPECTED is the length that the stitch log gives, TRACED the number of scan
flops on the path in the netlist. A length that differs is only reported
here: the bench measures the length by shifting and judges it against both.
A chain whose path cannot be followed, or whose first or last flop is not
the one the stitch log names, stops the script.
"""

import argparse
import re
import sys

# Output pins of the cells the netlist uses
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}

# Cells a scan path may pass between two flops
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyhold)\w*$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\w+$")

CHAIN_LINE = re.compile(r"^Chain (\d+): (\w+)\s+(\d+) flops, from (\S+) to (\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def plain(name):
    """A name without the escapes of Verilog or of the log."""
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    """The instances of a flat netlist, each net's driver and the spans of
    the connections, so that a copy can be changed in place."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}     # instance -> cell
        self.pins = {}      # instance -> {pin: net}
        self.spans = {}     # instance -> {pin: (start, end) of the net text}
        self.driver = {}    # net -> (instance, pin)
        self.assigned = {}  # net -> the net assigned to it
        body = self.text.index(");") + 2
        for match in INSTANCE.finditer(self.text, body):
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if cell in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            self.spans[name] = {}
            offset = match.start(3)
            for pin in PIN.finditer(connections):
                net = plain(pin.group(2))
                self.pins[name][pin.group(1)] = net
                self.spans[name][pin.group(1)] = (offset + pin.start(2), offset + pin.end(2))
                if pin.group(1) in OUTPUT_PINS and net and not net.startswith("{"):
                    self.driver[net] = (name, pin.group(1))
        for match in ASSIGN.finditer(self.text, body):
            self.assigned[plain(match.group(1))] = plain(match.group(2))

    def is_scan_flop(self, name):
        return "SCD" in self.pins.get(name, {})

    def trace(self, index):
        """The flops of chain INDEX from scan_in to scan_out, and the
        number of inverters on its path."""
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in["):
                raise ValueError(f"chain {index} starts at {net}")
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.driver:
                raise ValueError(f"chain {index}: net {net} has no driver")
            name, pin = self.driver[net]
            if name in seen:
                raise ValueError(f"chain {index}: loop at {name}")
            seen.add(name)
            cell = self.cells[name]
            if pin == "Q" and self.is_scan_flop(name):
                flops.append(name)
                net = self.pins[name]["SCD"]
            elif BUFFER_CELL.match(cell):
                net = self.pins[name]["A"]
            elif INVERTER_CELL.match(cell):
                inversions += 1
                net = self.pins[name]["A"]
            else:
                raise ValueError(f"chain {index}: {cell} {name} on the scan path")
        flops.reverse()
        return flops, inversions


def read_log(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                chains[int(match.group(1))] = {
                    "domain": match.group(2),
                    "length": int(match.group(3)),
                    "first": plain(match.group(4)),
                    "last": plain(match.group(5)),
                }
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="the stitch stage's log")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    expected = read_log(args.log)
    if sorted(expected) != list(range(args.chains)):
        sys.exit(f"{args.log}: Chain lines for {sorted(expected)}, not 0 to {args.chains - 1}")

    netlist = Netlist(args.netlist)
    lines = []
    faults = 0
    for index in range(args.chains):
        log = expected[index]
        try:
            flops, inversions = netlist.trace(index)
        except ValueError as error:
            sys.exit(f"{args.netlist}: {error}")
        print(f"chain {index}: {log['domain']:5s} stitch log {log['length']:5d}, netlist {len(flops):5d} flops, "
              f"{inversions} inverters, from {flops[0]} to {flops[-1]}")
        if flops[0] != log["first"] or flops[-1] != log["last"]:
            print(f"chain {index}: the stitch log gives {log['first']} to {log['last']}")
            faults += 1
        lines.append(f"chain {index} {log['domain']} {log['length']} {len(flops)} {inversions}\n")

    if faults:
        sys.exit(f"{args.netlist}: {faults} chains begin or end at another flop than the stitch log gives")
    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
