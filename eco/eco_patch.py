#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : band mask patch on the routed release 1.1 netlist
# ============================================================================

import argparse
import sys
from collections import defaultdict

from netlist_sim import Netlist, Simulation, liberty_functions, pack

PREFIX = "eco12_"


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    """New cells, moved pins and swept cells on a start netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = []
        self.moves = []
        self.removed = []

    def cell(self, purpose, master, output_pin, **inputs):
        name = PREFIX + purpose
        net = PREFIX + purpose + "_net"
        pins = dict(inputs)
        pins[output_pin] = net
        self.cells.append({"name": name, "master": master, "pins": pins})
        netlist = self.netlist
        netlist.master[name] = master
        netlist.outputs[name][output_pin] = net
        netlist.driver[net] = (name, output_pin)
        for pin, input_net in inputs.items():
            netlist.inputs[name][pin] = input_net
            netlist.loads[input_net].append((name, pin))
        return net

    def register(self, name, master, outputs, **inputs):
        """A new flop; outputs maps its pins to net purposes."""
        pins = dict(inputs)
        netlist = self.netlist
        netlist.master[name] = master
        if hasattr(netlist, "flops"):
            netlist.flops[name.split("$")[0]].append(name)
        for pin, purpose in outputs.items():
            net = PREFIX + purpose
            pins[pin] = net
            netlist.outputs[name][pin] = net
            netlist.driver[net] = (name, pin)
        for pin, input_net in inputs.items():
            netlist.inputs[name][pin] = input_net
            netlist.loads[input_net].append((name, pin))
        self.cells.append({"name": name, "master": master, "pins": pins, "register": True})
        return [pins[pin] for pin in outputs]

    def move(self, inst, pin, net):
        netlist = self.netlist
        old = netlist.inputs[inst][pin]
        netlist.loads[old].remove((inst, pin))
        netlist.inputs[inst][pin] = net
        netlist.loads[net].append((inst, pin))
        self.moves.append({"cell": inst, "pin": pin, "old": old, "net": net})

    def connect_later(self, inst, pin, net):
        """A pin of a new cell whose net is made after the cell."""
        netlist = self.netlist
        netlist.inputs[inst][pin] = net
        netlist.loads[net].append((inst, pin))
        for cell in self.cells:
            if cell["name"] == inst:
                cell["pins"][pin] = net

    def sweep(self):
        """Start cells whose outputs no longer reach a load."""
        netlist = self.netlist
        queue = [inst for inst in list(netlist.master) if not inst.startswith(PREFIX)]
        while queue:
            inst = queue.pop()
            if inst not in netlist.master or netlist.is_boundary(inst):
                continue
            outputs = netlist.outputs.get(inst, {})
            if not outputs or any(netlist.loads[net] for net in outputs.values()):
                continue
            if netlist.master[inst] in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            self.removed.append(inst)
            for net in outputs.values():
                del netlist.driver[net]
            for input_net in netlist.inputs[inst].values():
                netlist.loads[input_net].remove((inst, pin_of(netlist, inst, input_net)))
                source = netlist.driver.get(input_net)
                if source and source[0] is not None:
                    queue.append(source[0])
            del netlist.master[inst]
            del netlist.inputs[inst]
            del netlist.outputs[inst]


def pin_of(netlist, inst, net):
    for pin, input_net in netlist.inputs[inst].items():
        if input_net == net:
            return pin
    raise KeyError(net)


# ----------------------------------------------------------------------------
# Start netlist queries
# ----------------------------------------------------------------------------

def flop(netlist, name, inverted=False):
    """The flop whose name, without its kind suffix, is name. Synthesis
    keeps a flop that resets to 1 inverted, which only new flops may be."""
    if not hasattr(netlist, "flops"):
        netlist.flops = defaultdict(list)
        for inst in netlist.master:
            if netlist.is_boundary(inst):
                netlist.flops[inst.split("$")[0]].append(inst)
    found = [inst for inst in netlist.flops.get(name, []) if inst in netlist.master]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} flops named {name}")
    if not inverted and "PN1" in found[0].split("$")[1]:
        raise SystemExit(f"{found[0]} holds its value inverted")
    return found[0]


def q(netlist, name):
    return netlist.outputs[flop(netlist, name)]["Q"]


def d(netlist, name, inverted=False):
    return netlist.inputs[flop(netlist, name, inverted)]["D"]


def bit(name, index):
    return f"{name}\\[{index}\\]"


def net_of(simulation, netlist, signature):
    """A net equal to a signature, driven by a cell that is not a buffer"""
    for net, value in sorted(simulation.value.items()):
        inst = netlist.driver[net][0]
        if value == signature and inst is not None and not netlist.master[inst].startswith("sg13g2_buf"):
            return net
    return None


# ----------------------------------------------------------------------------
# Reference functions of release 1.1 and of the patched RTL
# ----------------------------------------------------------------------------

BANDS = 8
SUM_BITS = 32


def words(simulation, netlist):
    """Register values by pattern, read from their output nets."""
    band = "u_detector.u_bands."
    values = {
        "best": simulation.word([q(netlist, bit(band + "best_key", k)) for k in range(SUM_BITS + 3)]),
        "head": simulation.word([q(netlist, bit(band + "head", k)) for k in range(2)]),
        "step": simulation.word([q(netlist, bit(band + "max_step", k)) for k in range(4)]),
        "sums": [simulation.word([q(netlist, bit(band + f"g_sum\\[{c}\\].word", k)) for k in range(SUM_BITS)])
                 for c in range(BANDS)],
    }
    return values


def keys(values, pattern, enabled=None, best_enabled=0):
    """low, high and best keys of a step, with the enable bit on top if asked."""
    pair = (values["head"][pattern] - 1) & 3
    active = values["step"][pattern] != 0
    low_sum = values["sums"][2 * pair][pattern] if active else 0
    high_sum = values["sums"][2 * pair + 1][pattern] if active else 0
    low = (low_sum << 3) | (~(pair << 1) & 7)
    high = (high_sum << 3) | (~((pair << 1) | 1) & 7)
    best = values["best"][pattern]
    if enabled is not None:
        top = SUM_BITS + 3
        low |= (int(active) & enabled[2 * pair]) << top
        high |= (int(active) & enabled[2 * pair + 1]) << top
        best |= best_enabled << top
    return low, high, best


def arg_max(values, pattern, enabled=None, best_enabled=0):
    low, high, best = keys(values, pattern, enabled, best_enabled)
    first = values["step"][pattern] & 1
    take_best = (not first) and best > low
    middle = best if take_best else low
    take_high = high > middle
    return int(take_best), int(take_high), (high if take_high else middle)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def key_nets(simulation, netlist, values):
    """Nets of the low and high keys' sum bits, by function; the band bits
    are filled in by the caller."""
    width = simulation.WIDTH
    by_value = {}
    for net, value in simulation.value.items():
        inst = netlist.driver[net][0]
        if inst is not None and netlist.master[inst].startswith("sg13g2_buf"):
            continue
        by_value.setdefault(value, net)
    low_bits = [None] * 3
    high_bits = [None] * 3
    samples = [keys(values, pattern) for pattern in range(width)]
    for k in range(3, SUM_BITS + 3):
        for bits, which in ((low_bits, 0), (high_bits, 1)):
            value = pack([(sample[which] >> k) & 1 for sample in samples])
            if value not in by_value:
                raise SystemExit(f"no net carries bit {k} of the {('low', 'high')[which]} key")
            bits.append(by_value[value])
    return low_bits, high_bits


def buffers(patch, purpose, source, loads):
    """A buffer for every eight loads of a select, so that the select
    reaches its multiplexers through one stage; returns the net of each
    load in turn"""
    copies = []
    for group in range((loads + 7) // 8):
        copies.append(patch.cell(f"{purpose}_buffer_{group}", "sg13g2_buf_4", "X", A=source))
    return [copies[index // 8] for index in range(loads)]


def greater_than(patch, purpose, above, below):
    """above > below, least significant bit first, as a prefix tree of
    greater and equal terms."""
    terms = []
    for k, (a, b) in enumerate(zip(above, below)):
        greater = patch.cell(f"{purpose}_greater_{k}", "sg13g2_nor2b_1", "Y", A=b, B_N=a)
        equal = patch.cell(f"{purpose}_equal_{k}", "sg13g2_xnor2_1", "Y", A=a, B=b)
        terms.append((greater, equal))
    level = 0
    while len(terms) > 1:
        merged = []
        for index in range(0, len(terms) - 1, 2):
            (low_greater, low_equal), (high_greater, high_equal) = terms[index], terms[index + 1]
            name = f"{purpose}_{level}_{index // 2}"
            greater = patch.cell(name + "_greater", "sg13g2_a21o_1", "X", A1=high_equal, A2=low_greater, B1=high_greater)
            last = len(terms) <= 2
            equal = None if last else patch.cell(name + "_equal", "sg13g2_and2_1", "X", A=high_equal, B=low_equal)
            merged.append((greater, equal))
        if len(terms) % 2:
            merged.append(terms[-1])
        terms = merged
        level += 1
    return terms[0][0]


def sync_loads(netlist, net):
    """Load pins of a net, through buffers, whose fan-out reaches sync
    control registers only"""
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        for inst, pin in list(netlist.loads[current]):
            if inst is None or netlist.is_boundary(inst):
                continue
            if netlist.master[inst].startswith("sg13g2_buf"):
                nets.append(netlist.outputs[inst]["X"])
                continue
            reached = set()
            stack = [inst]
            seen = set()
            while stack:
                cell = stack.pop()
                if cell in seen:
                    continue
                seen.add(cell)
                if netlist.is_boundary(cell):
                    reached.add(cell)
                    continue
                for output in netlist.outputs[cell].values():
                    stack.extend(load for load, _ in netlist.loads[output] if load is not None)
            if reached and all(cell.startswith("u_sync_ctrl.") for cell in reached):
                found.append((inst, pin))
    return found


def build(netlist, functions):
    simulation = Simulation(netlist, functions)
    simulation.run()
    values = words(simulation, netlist)
    width = simulation.WIDTH

    # Select nets of the arg max, found by function
    selects = [arg_max(values, pattern) for pattern in range(width)]
    take_best = pack([select[0] for select in selects])
    old_take_best = net_of(simulation, netlist, take_best)
    if old_take_best is None:
        raise SystemExit("no net selects the best key")

    # The step start is the D input of the first step register
    band = "u_detector.u_bands."
    start_net = d(netlist, bit(band + "max_step", 0))
    expected = simulation.value[q(netlist, bit(band + "add_step", 0))] & simulation.value[q(netlist, band + "held_last")]
    if simulation.value[start_net] != expected:
        raise SystemExit("max_step[0] does not load add_step[0] & held_last")

    patch = Patch(netlist)
    tie_high = patch.cell("tie_high", "sg13g2_tiehi", "L_HI")

    # Register file: BAND_MASK at word 0x00A on the free-running cfg clock,
    # held inverted
    regs = "u_regs."
    cfg_reset = netlist.inputs[flop(netlist, bit(regs + "write_index", 0))]["RESET_B"]
    cfg_clock = netlist.inputs[flop(netlist, bit(regs + "write_index", 0))]["CLK"]

    def word_select(purpose, index_name):
        index = [q(netlist, bit(regs + index_name, k)) for k in range(10)]
        low = patch.cell(purpose + "_zero_low", "sg13g2_nor4_1", "Y", A=index[0], B=index[2], C=index[4], D=index[5])
        high = patch.cell(purpose + "_zero_high", "sg13g2_nor4_1", "Y", A=index[6], B=index[7], C=index[8], D=index[9])
        return patch.cell(purpose, "sg13g2_and4_1", "X", A=low, B=high, C=index[1], D=index[3])

    write_select = word_select("mask_write_select", "write_index")
    read_select = word_select("mask_read_select", "read_index")
    strobe = q(netlist, bit(regs + "write_strb", 0))
    commit_select = patch.cell("mask_commit", "sg13g2_and3_1", "X",
                               A=q(netlist, regs + "aw_held"), B=q(netlist, regs + "w_held"), C=write_select)
    write_enable_n = patch.cell("mask_write_enable_n", "sg13g2_nand2_1", "Y", A=commit_select, B=strobe)
    write_enable = patch.cell("mask_write_enable", "sg13g2_inv_1", "Y", A=write_enable_n)

    mask_n = []
    mask = []
    for index in range(BANDS):
        name = bit(regs + "band_mask", index) + "$_DFFE_PN1P_"
        held_n, held = patch.register(name, "sg13g2_sdfrbp_1",
                                      {"Q": f"band_mask_n_{index}", "Q_N": f"band_mask_{index}"},
                                      CLK=cfg_clock, RESET_B=cfg_reset)
        mask_n.append(held_n)
        mask.append(held)
    for index in range(BANDS):
        data = q(netlist, bit(regs + "write_data", index))
        next_n = patch.cell(f"band_mask_next_{index}", "sg13g2_a22oi_1", "Y",
                            A1=write_enable, A2=data, B1=write_enable_n, B2=mask[index])
        patch.connect_later(bit(regs + "band_mask", index) + "$_DFFE_PN1P_", "D", next_n)

    bresp = flop(netlist, bit(regs + "s_axi_bresp", 1))
    bresp_next = patch.cell("bresp_next", "sg13g2_nor2b_1", "Y", A=commit_select, B_N=netlist.inputs[bresp]["D"])
    patch.move(bresp, "D", bresp_next)

    for index in range(BANDS):
        rdata = flop(netlist, bit(regs + "s_axi_rdata", index))
        rdata_next = patch.cell(f"rdata_next_{index}", "sg13g2_a21o_1", "X",
                                A1=read_select, A2=mask[index], B1=netlist.inputs[rdata]["D"])
        patch.move(rdata, "D", rdata_next)
    rresp = flop(netlist, bit(regs + "s_axi_rresp", 1))
    rresp_next = patch.cell("rresp_next", "sg13g2_nor2b_1", "Y", A=read_select, B_N=netlist.inputs[rresp]["D"])
    patch.move(rresp, "D", rresp_next)

    # Sync control: a retune takes the held decision only if its band is
    # enabled
    sync = "u_sync_ctrl."
    chosen = [q(netlist, bit(sync + "chosen", k)) for k in range(3)]
    mask_low = patch.cell("chosen_enable_low", "sg13g2_mux4_1", "X",
                          A0=mask[0], A1=mask[1], A2=mask[2], A3=mask[3], S0=chosen[0], S1=chosen[1])
    mask_high = patch.cell("chosen_enable_high", "sg13g2_mux4_1", "X",
                           A0=mask[4], A1=mask[5], A2=mask[6], A3=mask[7], S0=chosen[0], S1=chosen[1])
    chosen_enabled = patch.cell("chosen_enable", "sg13g2_mux2_1", "X", A0=mask_low, A1=mask_high, S=chosen[2])
    for index in range(3):
        band_flop = flop(netlist, bit(sync + "band", index))
        band_next = patch.cell(f"band_next_{index}", "sg13g2_mux2_1", "X",
                               A0=netlist.outputs[band_flop]["Q"], A1=netlist.inputs[band_flop]["D"], S=chosen_enabled)
        patch.move(band_flop, "D", band_next)

    # A coarse hit counts only on an enabled band: the loads of the
    # correlator's hit whose fan-out stays in the sync control move to the
    # gated hit
    band_now = [q(netlist, bit(sync + "band", k)) for k in range(3)]
    band_low = patch.cell("band_enable_low", "sg13g2_mux4_1", "X",
                          A0=mask[0], A1=mask[1], A2=mask[2], A3=mask[3], S0=band_now[0], S1=band_now[1])
    band_high = patch.cell("band_enable_high", "sg13g2_mux4_1", "X",
                           A0=mask[4], A1=mask[5], A2=mask[6], A3=mask[7], S0=band_now[0], S1=band_now[1])
    band_enabled = patch.cell("band_enable", "sg13g2_mux2_1", "X", A0=band_low, A1=band_high, S=band_now[2])
    hit = q(netlist, "u_correlator.hit")
    hit_enabled = patch.cell("hit_enabled", "sg13g2_and2_1", "X", A=hit, B=band_enabled)
    moved_hits = 0
    for inst, pin in sync_loads(netlist, hit):
        patch.move(inst, pin, hit_enabled)
        moved_hits += 1
    if moved_hits == 0:
        raise SystemExit("the correlator's hit reaches no sync control logic")

    # Detector: the mask taken at the step start, held inverted with the
    # step registers' reset
    step_flop = flop(netlist, bit(band + "max_step", 0))
    core_reset = netlist.inputs[step_flop]["RESET_B"]
    core_clock = netlist.inputs[step_flop]["CLK"]
    taken = []
    for index in range(BANDS):
        name = bit(band + "mask_taken", index) + "$_DFFE_PN1P_"
        taken_n, taken_bit = patch.register(name, "sg13g2_sdfrbp_1",
                                            {"Q": f"mask_taken_n_{index}", "Q_N": f"mask_taken_{index}"},
                                            CLK=core_clock, RESET_B=core_reset)
        taken_next = patch.cell(f"mask_taken_next_{index}", "sg13g2_mux2_1", "X",
                                A0=taken_n, A1=mask_n[index], S=start_net)
        patch.connect_later(name, "D", taken_next)
        taken.append(taken_bit)

    # Enables of the pair at the adders: head 0 to 3 reads pair 3, 0, 1, 2
    step = [q(netlist, bit(band + "max_step", k)) for k in range(4)]
    head = [q(netlist, bit(band + "head", k)) for k in range(2)]
    active = patch.cell("max_active", "sg13g2_or4_1", "X", A=step[0], B=step[1], C=step[2], D=step[3])
    low_pick = patch.cell("low_enable_pick", "sg13g2_mux4_1", "X",
                          A0=taken[6], A1=taken[0], A2=taken[2], A3=taken[4], S0=head[0], S1=head[1])
    high_pick = patch.cell("high_enable_pick", "sg13g2_mux4_1", "X",
                           A0=taken[7], A1=taken[1], A2=taken[3], A3=taken[5], S0=head[0], S1=head[1])
    low_enabled = patch.cell("low_enable", "sg13g2_and2_1", "X", A=low_pick, B=active)
    high_enabled = patch.cell("high_enable", "sg13g2_and2_1", "X", A=high_pick, B=active)

    best_key_top = bit(band + "best_key", SUM_BITS + 3) + "$_DFF_P_"
    best_clock = netlist.inputs[flop(netlist, bit(band + "best_key", SUM_BITS + 2))]["CLK"]
    (best_enabled,) = patch.register(best_key_top, "sg13g2_sdfrbpq_1", {"Q": "best_enable"},
                                     CLK=best_clock, RESET_B=tie_high)

    # Best against low: the enable bit ranks first, then the old comparison
    same = patch.cell("best_low_same", "sg13g2_xnor2_1", "Y", A=best_enabled, B=low_enabled)
    by_key = patch.cell("best_low_by_key", "sg13g2_and2_1", "X", A=same, B=old_take_best)
    only_best = patch.cell("best_only_enabled", "sg13g2_nor2b_1", "Y", A=low_enabled, B_N=best_enabled)
    by_enable = patch.cell("best_low_by_enable", "sg13g2_nor2b_1", "Y", A=step[0], B_N=only_best)
    take_best_new = patch.cell("take_best", "sg13g2_or2_2", "X", A=by_key, B=by_enable)
    take_best_copies = buffers(patch, "take_best", take_best_new, SUM_BITS + 3)

    # Keys of the pair at the adders, found by function: sums above bit 2,
    # band numbers below, with bit 0 set for the low band
    low_bits, high_bits = key_nets(simulation, netlist, values)
    band_bit_1 = head[0]
    band_bit_2 = patch.cell("key_band_bit_2", "sg13g2_xor2_1", "X", A=head[0], B=head[1])
    tie_low = patch.cell("tie_low", "sg13g2_tielo", "L_LO")
    low_bits[0:3] = [tie_high, band_bit_1, band_bit_2]
    high_bits[0:3] = [tie_low, band_bit_1, band_bit_2]
    best_bits = [q(netlist, bit(band + "best_key", k)) for k in range(SUM_BITS + 3)]

    middle_bits = []
    for k in range(SUM_BITS + 3):
        middle_bits.append(patch.cell(f"middle_key_{k}", "sg13g2_mux2_1", "X",
                                      A0=low_bits[k], A1=best_bits[k], S=take_best_copies[k]))
    middle_enabled = patch.cell("middle_enable", "sg13g2_mux2_1", "X", A0=low_enabled, A1=best_enabled, S=take_best_new)

    # High against middle, the enable bit on top, in a prefix tree
    take_high_new = greater_than(patch, "high_middle", high_bits + [high_enabled], middle_bits + [middle_enabled])

    take_high_copies = buffers(patch, "take_high", take_high_new, SUM_BITS + 3)
    for k in range(SUM_BITS + 3):
        next_bit = patch.cell(f"next_key_{k}", "sg13g2_mux2_1", "X",
                              A0=middle_bits[k], A1=high_bits[k], S=take_high_copies[k])
        patch.move(flop(netlist, bit(band + "best_key", k)), "D", next_bit)
    next_enabled = patch.cell("next_enable", "sg13g2_mux2_1", "X", A0=middle_enabled, A1=high_enabled, S=take_high_new)
    patch.connect_later(best_key_top, "D", next_enabled)

    # A decision in the fourth step, only when some band is enabled
    report = q(netlist, "u_detector.noise_valid")
    last_step = patch.cell("decision_step", "sg13g2_and2_1", "X", A=step[3], B=report)
    fire = patch.cell("decision_fire", "sg13g2_and2_2", "X", A=last_step, B=next_enabled)
    for k in range(3):
        inst = flop(netlist, bit(band + "decision_band", k))
        decided = patch.cell(f"decision_band_{k}", "sg13g2_inv_1", "Y", A=netlist.inputs[flop(netlist, bit(band + "best_key", k))]["D"])
        held = patch.cell(f"decision_next_{k}", "sg13g2_mux2_1", "X", A0=netlist.outputs[inst]["Q"], A1=decided, S=fire)
        patch.move(inst, "D", held)
    inst = flop(netlist, band + "decision_seq")
    toggled = patch.cell("decision_seq_next", "sg13g2_xor2_1", "X", A=netlist.outputs[inst]["Q"], B=fire)
    patch.move(inst, "D", toggled)

    patch.sweep()
    return patch


# ----------------------------------------------------------------------------
# Check of the patched netlist against the patched RTL's functions
# ----------------------------------------------------------------------------


def forced_selects(netlist):
    """Register values that make every other pattern a BAND_MASK access and a
    committed write, which random values would almost never give"""
    width = Simulation.WIDTH
    odd = pack([index & 1 for index in range(width)])
    forced = {}
    for name in ("write_index", "read_index"):
        for k in range(10):
            inst = flop(netlist, bit("u_regs." + name, k))
            forced[f"{inst}/Q"] = (odd, odd if (0x00A >> k) & 1 else 0)
    for name in ("aw_held", "w_held"):
        forced[f"{flop(netlist, 'u_regs.' + name)}/Q"] = (odd, odd)
    return forced


def check(netlist, functions, start_values):
    simulation = Simulation(netlist, functions, seed=2, forced=forced_selects(netlist))
    simulation.run()
    width = simulation.WIDTH
    failures = []

    def expect(what, net, values):
        if simulation.value[net] != pack(values):
            wrong = sum(1 for index, value in enumerate(simulation.bits(net)) if value != values[index])
            failures.append(f"{what}: {wrong} of {width} patterns differ")

    def value(net):
        return simulation.bits(net)

    regs = "u_regs."
    band = "u_detector.u_bands."
    sync = "u_sync_ctrl."
    mask_n = [value(PREFIX + f"band_mask_n_{index}") for index in range(BANDS)]
    mask = [[1 - bit_value for bit_value in mask_n[index]] for index in range(BANDS)]
    taken_n = [value(PREFIX + f"mask_taken_n_{index}") for index in range(BANDS)]
    index_w = simulation.word([q(netlist, bit(regs + "write_index", k)) for k in range(10)])
    index_r = simulation.word([q(netlist, bit(regs + "read_index", k)) for k in range(10)])
    data = simulation.word([q(netlist, bit(regs + "write_data", k)) for k in range(8)])
    strobe = value(q(netlist, bit(regs + "write_strb", 0)))
    commit = [a & b for a, b in zip(value(q(netlist, regs + "aw_held")), value(q(netlist, regs + "w_held")))]

    # Register file
    for index in range(BANDS):
        write = [int(index_w[p] == 0x00A) & strobe[p] & commit[p] for p in range(width)]
        expected = [1 - ((data[p] >> index) & 1) if write[p] else mask_n[index][p] for p in range(width)]
        expect(f"band_mask[{index}] next", d(netlist, bit(regs + "band_mask", index), True), expected)

    # Reference values from the start netlist at the same register values
    old = start_values
    expected = [0 if commit[p] and index_w[p] == 0x00A else old["bresp"][p] for p in range(width)]
    expect("bresp[1] next", d(netlist, bit(regs + "s_axi_bresp", 1)), expected)
    for index in range(BANDS):
        expected = [mask[index][p] if index_r[p] == 0x00A else old["rdata"][index][p] for p in range(width)]
        expect(f"rdata[{index}] next", d(netlist, bit(regs + "s_axi_rdata", index)), expected)
    expected = [0 if index_r[p] == 0x00A else old["rresp"][p] for p in range(width)]
    expect("rresp[1] next", d(netlist, bit(regs + "s_axi_rresp", 1)), expected)

    # Sync control
    chosen = simulation.word([q(netlist, bit(sync + "chosen", k)) for k in range(3)])
    for index in range(3):
        band_q = value(q(netlist, bit(sync + "band", index)))
        expected = [old["band"][index][p] if mask[chosen[p]][p] else band_q[p] for p in range(width)]
        expect(f"band[{index}] next", d(netlist, bit(sync + "band", index)), expected)

    # The rest of the sync control sees the gated hit
    for inst, expected in sorted(old["sync"].items()):
        if inst.split("$")[0].startswith(sync + "band\\["):
            continue
        expect(f"{inst} next", netlist.inputs[inst]["D"], expected)

    # Detector
    values = words(simulation, netlist)
    start = value(d(netlist, bit(band + "max_step", 0)))
    for index in range(BANDS):
        expected = [mask_n[index][p] if start[p] else taken_n[index][p] for p in range(width)]
        expect(f"mask_taken[{index}] next", d(netlist, bit(band + "mask_taken", index), True), expected)
    best_enabled = value(q(netlist, bit(band + "best_key", SUM_BITS + 3)))
    next_keys = []
    for p in range(width):
        enabled = [1 - taken_n[index][p] for index in range(BANDS)]
        next_keys.append(arg_max(values, p, enabled, best_enabled[p])[2])
    for k in range(SUM_BITS + 4):
        expected = [(key >> k) & 1 for key in next_keys]
        expect(f"best_key[{k}] next", d(netlist, bit(band + "best_key", k)), expected)
    top = SUM_BITS + 3
    for index in range(3):
        held = value(q(netlist, bit(band + "decision_band", index)))
        expected = [old["decision"][index][p] if (next_keys[p] >> top) & 1 else held[p] for p in range(width)]
        expect(f"decision_band[{index}] next", d(netlist, bit(band + "decision_band", index)), expected)
    held = value(q(netlist, band + "decision_seq"))
    expected = [old["decision"][3][p] if (next_keys[p] >> top) & 1 else held[p] for p in range(width)]
    expect("decision_seq next", d(netlist, band + "decision_seq"), expected)
    return failures


def start_values(netlist, functions):
    """Old next-state values that the patch keeps under its new conditions,
    simulated with the check's seed. The correlator's hit is forced to the
    gated hit that the patched sync control sees, from the new mask flops'
    random values, which are named and so the same in both simulations."""
    forced = forced_selects(netlist)
    simulation = Simulation(netlist, functions, seed=2, forced=forced)
    simulation.run()
    regs = "u_regs."
    sync = "u_sync_ctrl."
    mask = [simulation.named_random(bit(regs + "band_mask", index) + "$_DFFE_PN1P_/Q") ^ simulation.mask
            for index in range(BANDS)]
    band = simulation.word([q(netlist, bit(sync + "band", k)) for k in range(3)])
    enabled = pack([(mask[band[p]] >> p) & 1 for p in range(simulation.WIDTH)])
    hit_flop = flop(netlist, "u_correlator.hit")
    hit = simulation.value[netlist.outputs[hit_flop]["Q"]]
    forced[f"{hit_flop}/Q"] = (simulation.mask, hit & enabled)
    simulation = Simulation(netlist, functions, seed=2, forced=forced)
    simulation.run()
    sync_next = {}
    for inst in netlist.master:
        if inst.startswith(sync) and netlist.is_boundary(inst) and "D" in netlist.inputs[inst]:
            sync_next[inst] = simulation.bits(netlist.inputs[inst]["D"])
    return {
        "bresp": simulation.bits(d(netlist, bit(regs + "s_axi_bresp", 1))),
        "rdata": [simulation.bits(d(netlist, bit(regs + "s_axi_rdata", k))) for k in range(BANDS)],
        "rresp": simulation.bits(d(netlist, bit(regs + "s_axi_rresp", 1))),
        "band": [simulation.bits(d(netlist, bit(sync + "band", k))) for k in range(3)],
        "sync": sync_next,
        "simulation": simulation,
    }


def decision_reference(simulation, netlist, checked):
    """The decision registers' next value when a decision is made: the
    inverted band of the patched arg max's winner, and a toggled sequence."""
    band = "u_detector.u_bands."
    values = words(checked, netlist)
    width = checked.WIDTH
    taken_n = [checked.bits(PREFIX + f"mask_taken_n_{index}") for index in range(BANDS)]
    best_enabled = checked.bits(q(netlist, bit(band + "best_key", SUM_BITS + 3)))
    step = values["step"]
    report = checked.bits(q(netlist, "u_detector.noise_valid"))
    decision = [[], [], [], []]
    held = [checked.bits(q(netlist, bit(band + "decision_band", k))) for k in range(3)]
    seq = checked.bits(q(netlist, band + "decision_seq"))
    for p in range(width):
        enabled = [1 - taken_n[index][p] for index in range(BANDS)]
        key = arg_max(values, p, enabled, best_enabled[p])[2]
        fire = (step[p] >> 3) & 1 and report[p]
        for k in range(3):
            decision[k].append(((~key >> k) & 1) if fire else held[k][p])
        decision[3].append((1 - seq[p]) if fire else seq[p])
    return decision


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="patch to write, one Tcl list a line")
    parser.add_argument("--frozen", help="frozen table to write for sign-off")
    parser.add_argument("--damage", help="a new a21o cell to plant as a21oi, to see the check fail")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    netlist = Netlist(args.start)
    old = start_values(netlist, functions)
    patch = build(netlist, functions)

    # A planted fault for the check's own test: one new cell of another kind
    if args.damage:
        damaged = PREFIX + args.damage
        cell = next((cell for cell in patch.cells if cell["name"] == damaged), None)
        if cell is None or cell["master"] != "sg13g2_a21o_1":
            raise SystemExit(f"no a21o cell {damaged} to damage")
        cell["master"] = "sg13g2_a21oi_1"
        netlist.master[damaged] = "sg13g2_a21oi_1"
        output = cell["pins"].pop("X")
        cell["pins"]["Y"] = output
        netlist.outputs[damaged] = {"Y": output}
        netlist.driver[output] = (damaged, "Y")

    # The decision registers' reference comes from the patched netlist's own
    # register values, so it is computed after the patch
    checked = Simulation(netlist, functions, seed=2, forced=forced_selects(netlist))
    checked.run()
    old["decision"] = decision_reference(old["simulation"], netlist, checked)
    failures = check(netlist, functions, old)

    # One Tcl list a line: cell, move and remove entries for the layout stage
    with open(args.plan, "w") as out:
        out.write("# Generated by eco/eco_patch.py from the start database's netlist\n")
        for cell in patch.cells:
            kind = "flop" if cell.get("register") else "cell"
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"{kind} {{{cell['name']}}} {cell['master']} {{{pins}}}\n")
        for move in patch.moves:
            out.write(f"move {{{move['cell']}}} {move['pin']} {{{move['net']}}}\n")
        for inst in sorted(patch.removed):
            out.write(f"remove {{{inst}}}\n")

    registers = [cell for cell in patch.cells if cell.get("register")]
    # The frozen check's exceptions: the new flops join clock trees, and
    # the swept start cells leave the placement
    if args.frozen:
        with open(args.frozen, "w") as out:
            out.write("# Generated by eco/eco_patch.py: the frozen layout of the band mask ECO\n\n")
            out.write("[frozen]\n")
            out.write('start = "$flow/12_final.def"\n')
            out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
            out.write(f'reason = "the {len(registers)} new flops are new sinks of their clock trees, and the '
                      f'{len(patch.removed)} start cells are the arg max, next key and decision logic that '
                      'the patch replaces, swept with their buffers"\n')
            out.write("except = [\n")
            for name in sorted(cell["name"] for cell in registers) + sorted(patch.removed):
                out.write(f'  "{name.replace(chr(92), "")}",\n')
            out.write("]\n")

    print(f"Patch: {len(registers)} flops, {len(patch.cells) - len(registers)} gates added, "
          f"{len(patch.moves)} pins moved, {len(patch.removed)} cells swept")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"Patch check: every changed next state equals the patched RTL's over {Simulation.WIDTH} random patterns")


if __name__ == "__main__":
    main()
