# ============================================================================
# netlist_sim.py : dumped netlist and parallel random simulation
# ============================================================================

import random
import re
from collections import defaultdict

BOUNDARY = re.compile(r"^(RM_IHPSG13_.*|sg13g2_(s?dfrbpq?|sdfbbp|dl[hl]r?q?|slgcp|lgcp)_\d+)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)\w*$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """Cells, pins and ports as eco/netlist_dump.tcl writes them."""

    def __init__(self, path):
        self.master = {}
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for line in dump:
                fields = line.split()
                if fields[0] == "I" and len(fields) == 3:
                    self.master[fields[1]] = fields[2]
                elif fields[0] == "P" and len(fields) == 5:
                    inst, pin, io, net = fields[1:5]
                    if io == "OUTPUT":
                        self.outputs[inst][pin] = net
                        self.driver[net] = (inst, pin)
                    else:
                        self.inputs[inst][pin] = net
                        self.loads[net].append((inst, pin))
                elif fields[0] == "T" and len(fields) == 4:
                    port, io, net = fields[1:4]
                    self.ports[port] = (io, net)
                    if io == "INPUT":
                        self.driver[net] = (None, port)
                    else:
                        self.loads[net].append((None, port))
                else:
                    raise SystemExit(f"{path}: unparsed line: {line.strip()}")

    def is_boundary(self, inst):
        return bool(BOUNDARY.match(self.master[inst]))

    def register(self, pattern):
        """The one cell whose name matches a regular expression."""
        found = [inst for inst in self.master if re.fullmatch(pattern, inst)]
        if len(found) != 1:
            raise SystemExit(f"{len(found)} cells match {pattern}")
        return found[0]

    def output(self, pattern, pin="Q"):
        return self.outputs[self.register(pattern)][pin]


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def liberty_functions(path):
    """Output pin functions of every cell, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s+\(", ") & (", text)
    text = re.sub(r"(\w)\s+(~|\(|\w)", r"\1 & \2", text)
    return compile(text.strip(), "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulation:
    """Every net's value over WIDTH random patterns, one bit a pattern."""

    WIDTH = 512

    def __init__(self, netlist, functions, seed=1, forced=None):
        self.netlist = netlist
        self.forced = forced or {}
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.seed = seed
        self.random = random.Random(seed)
        self.value = {}

    def named_random(self, name):
        """Random patterns of a register or port output, the same in every
        netlist that has it"""
        value = random.Random(f"{self.seed}:{name}").getrandbits(self.WIDTH)
        if name in self.forced:
            held, wanted = self.forced[name]
            value = (value & ~held) | (wanted & held)
        return value

    def source(self, net, value=None):
        self.value[net] = self.random.getrandbits(self.WIDTH) if value is None else value & self.mask

    def run(self):
        netlist = self.netlist
        for net, (inst, pin) in netlist.driver.items():
            if inst is None or netlist.is_boundary(inst):
                if net not in self.value and pin != "Q_N":
                    self.value[net] = self.named_random(f"{inst}/{pin}")
        for inst, outputs in netlist.outputs.items():
            if "Q_N" in outputs and netlist.is_boundary(inst):
                self.value[outputs["Q_N"]] = self.value[outputs["Q"]] ^ self.mask
        for inst in netlist.master:
            master = netlist.master[inst]
            if master == "sg13g2_tiehi":
                self.value[netlist.outputs[inst]["L_HI"]] = self.mask
            elif master == "sg13g2_tielo":
                self.value[netlist.outputs[inst]["L_LO"]] = 0
        for net in netlist.driver:
            self.evaluate(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs[inst]
            missing = [input_net for input_net in inputs.values() if input_net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.master[inst]
            function = self.functions[master][pin]
            names = {input_pin: self.value[input_net] for input_pin, input_net in inputs.items()}
            self.value[current] = eval(function, {}, names) & self.mask
            stack.pop()

    def bits(self, net):
        value = self.value[net]
        return [(value >> index) & 1 for index in range(self.WIDTH)]

    def word(self, nets):
        """Pattern values of a word given least significant net first."""
        columns = [self.bits(net) for net in nets]
        return [sum(column[index] << bit for bit, column in enumerate(columns)) for index in range(self.WIDTH)]


def pack(values):
    return sum((value & 1) << index for index, value in enumerate(values))
