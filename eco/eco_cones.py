#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones by functional matching
# ============================================================================

import argparse
import json
import sys

from netlist_sim import BUFFER, Netlist, Simulation, liberty_functions

PREFIX = "eco12_"


def endpoints(netlist):
    """Inputs of registers, gates and macros, and output ports; the scan
    outputs are tied low in the RTL and driven by the chains in the start"""
    for inst in sorted(netlist.master):
        if netlist.is_boundary(inst):
            for pin, net in sorted(netlist.inputs[inst].items()):
                if pin not in ("SCD", "SCE", "CLK"):
                    yield inst, pin, net
    for port, (io, net) in sorted(netlist.ports.items()):
        if io == "OUTPUT" and not port.startswith("scan_out"):
            yield None, port, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--new", required=True, help="dump of the resynthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="patch to write, JSON")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    start = Netlist(args.start)
    new = Netlist(args.new)
    start_values = Simulation(start, functions)
    start_values.run()
    new_values = Simulation(new, functions)
    new_values.run()
    mask = start_values.mask

    # Start nets by value, an unbuffered driver first
    by_value = {}
    for net, value in start_values.value.items():
        inst = start.driver[net][0]
        unbuffered = inst is None or not BUFFER.match(start.master[inst])
        if value not in by_value or (unbuffered and not by_value[value][1]):
            by_value[value] = (net, unbuffered)

    cells = []
    built = {}

    def build(net):
        value = new_values.value[net]
        if value in by_value:
            return by_value[value][0]
        if net in built:
            return built[net]
        inst, pin = new.driver[net]
        if inst is None:
            raise SystemExit(f"port {pin} differs from the start's")
        if value ^ mask in by_value:
            name = f"{PREFIX}{len(cells) + 1}"
            output = name + "_net"
            built[net] = output
            cells.append({"name": name, "master": "sg13g2_inv_1",
                          "pins": {"A": by_value[value ^ mask][0], "Y": output}})
            return output
        master = new.master[inst]
        if BUFFER.match(master):
            built[net] = build(new.inputs[inst]["A"])
            return built[net]
        if new.is_boundary(inst):
            built[net] = f"{PREFIX}{inst}_{pin}"
            return built[net]
        name = f"{PREFIX}{len(cells) + 1}"
        output = name + "_net"
        built[net] = output
        cell = {"name": name, "master": master, "pins": {pin: output}}
        cells.append(cell)
        for input_pin, input_net in sorted(new.inputs[inst].items()):
            cell["pins"][input_pin] = build(input_net)
        return output

    changed = []
    added = set()
    for inst, pin, net in endpoints(new):
        if inst is not None and inst not in start.master:
            added.add(inst)
            build(net)
            continue
        start_net = start.inputs[inst][pin] if inst is not None else start.ports[pin][1]
        if new_values.value[net] != start_values.value[start_net]:
            changed.append((inst, pin, build(net)))

    print(f"registers added   {len(added)}")
    print(f"cells added       {len(cells)}")
    print(f"endpoints changed {len(changed)}")
    for inst, pin, net in changed:
        print(f"  {inst}/{pin}")
    with open(args.plan, "w") as out:
        json.dump({"added": sorted(added), "cells": cells, "changed": changed}, out, indent=1)


if __name__ == "__main__":
    main()
