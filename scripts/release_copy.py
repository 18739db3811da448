#!/usr/bin/env python3
# ============================================================================
# release_copy.py : netlist copies for the release proof of the ECO
# ============================================================================
"""Writes the netlist copies that the release proof of the band mask ECO
compares or checks:

    reference SOURCE TARGET   the release 1.1 netlist with one more input,
                              best_enable_free, that nothing reads

    release SOURCE TARGET     the ECO netlist with BAND_MASK at 0xFF: the
                              BAND_MASK and taken mask flops are removed and
                              their outputs tied to the reset state (Q low,
                              Q_N high), the word selects of BAND_MASK are
                              tied low, and best_key[35] is removed. Its
                              output is read as 1 in steps 1 to 3, as the
                              input best_enable_free in step 0, and as 0
                              outside the steps.

    probes SOURCE TARGET      the ECO netlist with output ports probe_* on
                              the nets that the invariant proof checks
"""

import argparse
import re
import sys
from collections import defaultdict

BANDS = 8
FREE_INPUT = "best_enable_free"

BAND_MASK = "u_regs.band_mask[{}]"
MASK_TAKEN = "u_detector.u_bands.mask_taken[{}]"
MAX_STEP = "u_detector.u_bands.max_step[{}]"
BEST_KEY = "u_detector.u_bands.best_key[{}]"
BEST_ENABLE = BEST_KEY.format(35)
SELECTS = {"write_select": "eco12_mask_write_select", "read_select": "eco12_mask_read_select"}
DECISION_FIRE = "eco12_decision_fire"

# The only flop pins that the enable bit of the best key may reach through
# gates. A scan data pin is read only while scan_en is high.
BEST_ENABLE_LOADS = re.compile(r"u_detector\.u_bands\.(best_key\[\d+\]|decision_band\[\d\]|decision_seq)\$\S*/D|\S+/SCD")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def escaped(name):
    """A net as it is written in an expression."""
    return f"\\{name} " if re.search(r"[^\w]", name) else name


class Netlist:
    """Instances of a flat netlist by name, with their spans, and the edits
    that make a copy."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        body = self.text.index(");") + 2
        self.instances = {}
        for match in INSTANCE.finditer(self.text, body):
            if match.group(1) in ("input", "output", "wire", "assign"):
                continue
            pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(match.group(3))}
            self.instances[plain(match.group(2))] = (match, match.group(1), pins)
        self.edits = []
        self.ports = []
        self.declarations = []
        self.assigns = []

    def find(self, prefix):
        """The one instance named prefix, or prefix and a '$' suffix."""
        found = [name for name in self.instances if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"{len(found)} instances named {prefix}")
        return self.instances[found[0]]

    def flop(self, prefix):
        match, cell, pins = self.find(prefix)
        if "RESET_B" not in pins or "CLK" not in pins:
            sys.exit(f"{prefix} is a {cell}, not a flop with a reset")
        return match, cell, pins

    def remove(self, match):
        self.edits.append((match.start(), match.end(), ""))

    def add_port(self, direction, name, width=1):
        self.ports.append(name)
        bus = f"[{width - 1}:0] " if width > 1 else ""
        self.declarations.append(f" {direction} {bus}{name};")

    def assign(self, target, expression):
        self.assigns.append(f" assign {target} = {expression};")

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(line + "\n" for line in self.assigns) + text[end:]
        header = text.index(");")
        ports = "".join(f",\n    {name}" for name in self.ports)
        text = text[:header] + ports + ");" + "".join("\n" + line for line in self.declarations) + text[header + 2:]
        with open(path, "w") as handle:
            handle.write(text)

    def loads(self):
        loads = defaultdict(list)
        for name, (_, _, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    loads[net].append((name, pin))
        return loads

    def fanout_flops(self, net):
        """The flop pins that net reaches through gates."""
        loads = self.loads()
        outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", self.text, re.M))
        reached = set()
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current.split("[")[0] in outputs:
                reached.add(f"port {current}")
            for name, pin in loads.get(current, []):
                _, cell, pins = self.instances[name]
                if ("CLK" in pins and "GCLK" not in pins) or not cell.startswith("sg13g2_"):
                    reached.add(f"{name}/{pin}")
                    continue
                for output in (pins[out] for out in pins if out in OUTPUT_PINS):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return sorted(reached)


def gate_output(pins):
    return pins["X"] if "X" in pins else pins["Y"]


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

def reference(netlist):
    netlist.add_port("input", FREE_INPUT)
    print(f"input {FREE_INPUT} added, read by nothing")


def release(netlist):
    # Mask flops at their reset state
    names = [BAND_MASK.format(index) for index in range(BANDS)] + [MASK_TAKEN.format(index) for index in range(BANDS)]
    for name in names:
        match, cell, pins = netlist.flop(name)
        netlist.remove(match)
        netlist.assign(escaped(pins["Q"]), "1'b0")
        netlist.assign(escaped(pins["Q_N"]), "1'b1")
    print(f"{len(names)} flops of BAND_MASK and the taken mask removed, Q tied low and Q_N high")

    # Word selects of BAND_MASK
    for name in SELECTS.values():
        match, cell, pins = netlist.find(name)
        output = gate_output(pins)
        netlist.remove(match)
        netlist.assign(escaped(output), "1'b0")
        print(f"{name}: {cell} removed, {output} tied low")

    # Enable bit of the best key
    match, cell, pins = netlist.flop(BEST_ENABLE)
    loads = netlist.fanout_flops(pins["Q"])
    stray = [load for load in loads if not BEST_ENABLE_LOADS.fullmatch(load)]
    if stray:
        sys.exit(f"{BEST_ENABLE} reaches other flops than the best key and the decision: {', '.join(stray)}")
    netlist.remove(match)
    steps = [escaped(netlist.flop(MAX_STEP.format(index))[2]["Q"]) for index in range(4)]
    netlist.add_port("input", FREE_INPUT)
    netlist.assign(escaped(pins["Q"]), f"({FREE_INPUT} & {steps[0]}) | {steps[1]} | {steps[2]} | {steps[3]}")
    print(f"{BEST_ENABLE}: {cell} removed, its {len(loads)} flop loads are the best key and the decision; "
          f"{pins['Q']} is 1 in steps 1 to 3 and {FREE_INPUT} in step 0")


def probes(netlist):
    def probe(name, nets):
        netlist.add_port("output", f"probe_{name}", len(nets))
        if len(nets) == 1:
            netlist.assign(f"probe_{name}", escaped(nets[0]))
        else:
            for index, net in enumerate(nets):
                netlist.assign(f"probe_{name}[{index}]", escaped(net))

    for name, cell in SELECTS.items():
        probe(name, [gate_output(netlist.find(cell)[2])])
    probe("band_mask", [netlist.flop(BAND_MASK.format(index))[2]["Q_N"] for index in range(BANDS)])
    probe("mask_taken", [netlist.flop(MASK_TAKEN.format(index))[2]["Q_N"] for index in range(BANDS)])
    probe("max_step", [netlist.flop(MAX_STEP.format(index))[2]["Q"] for index in range(4)])
    probe("best_enable", [netlist.flop(BEST_ENABLE)[2]["Q"]])
    probe("best_clock", [netlist.flop(BEST_KEY.format(index))[2]["CLK"] for index in range(36)])
    probe("decision_fire", [gate_output(netlist.find(DECISION_FIRE)[2])])
    print(f"{len(netlist.ports)} probe ports added")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("copy", choices=["reference", "release", "probes"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    netlist = Netlist(args.source)
    {"reference": reference, "release": release, "probes": probes}[args.copy](netlist)
    netlist.write(args.target)


if __name__ == "__main__":
    main()
