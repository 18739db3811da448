#!/usr/bin/env python3
# ============================================================================
# calibrate_parasitics.py : corner capacitance scales against sign-off's SPEF
# ============================================================================

import argparse
import re
import sys

import numpy

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUTS = ("Via1", "Via2", "Via3", "Via4")
UNITS = {"PF": 1e3, "FF": 1.0}

# Nets of at least this capacitance (fF) set the scale, because their wires
# carry the long paths whose difference sets the margins. Smaller nets are
# only reported.
LONG_NET_FF = 20.0

MATCHED_SHARE = 0.999


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Per net: total, ground and coupling capacitance in fF, resistance in ohm."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] not in UNITS:
                    sys.exit(f"{path}:{number}: unparsed capacitance unit: {line.strip()}")
                scale = float(fields[1]) * UNITS[fields[2]]
            elif head == "*R_UNIT":
                if fields[1:] != ["1", "OHM"]:
                    sys.exit(f"{path}:{number}: resistance unit other than 1 OHM: {line.strip()}")
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if scale is None:
                    sys.exit(f"{path}: no capacitance unit before the first net")
                net = {"total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0, "res": 0.0}
                nets[fields[1]] = net
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head[1:].lower()
            elif head == "*END":
                section = None
                net = None
            elif section == "map":
                if len(fields) != 2:
                    sys.exit(f"{path}:{number}: unparsed name map line: {line.strip()}")
                names[head] = fields[1].replace("\\", "")
            elif section == "cap":
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * scale
                else:
                    sys.exit(f"{path}:{number}: unparsed capacitance: {line.strip()}")
            elif section == "res":
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: unparsed resistance: {line.strip()}")
                net["res"] += float(fields[3])
            elif section == "ports":
                if len(fields) != 2:
                    sys.exit(f"{path}:{number}: unparsed port: {line.strip()}")
            elif section == "conn":
                if head not in ("*I", "*P"):
                    sys.exit(f"{path}:{number}: unparsed connection: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return scale, {names.get(key, key): value for key, value in nets.items()}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_routing(path):
    """Per net: routed length per layer in um, cuts per via layer, and
    whether a non-default rule widens it."""
    units = None
    nets = {}
    net = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "-":
                net = {"length": dict.fromkeys(LAYERS, 0.0), "cuts": dict.fromkeys(CUTS, 0),
                       "wide": "NONDEFAULTRULE" in fields}
                nets[fields[1].replace("\\", "")] = net
                continue
            if "NONDEFAULTRULE" in fields and net is not None:
                net["wide"] = True
            layer = next((field for field in fields if field in LAYERS or field.startswith("TopMetal")), None)
            if net is None or layer is None:
                continue
            points = []
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                x, y = match.groups()
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if "RECT" in fields:
                points = points[:1]
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            if layer in net["length"]:
                net["length"][layer] += length / units
            via = next((field for field in fields if re.match(r"^Via\d_", field)), None)
            if via:
                net["cuts"][via[:4]] += 1
    if units is None or not nets:
        sys.exit(f"{path}: no units or no routed nets")
    return nets


# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------

def layer_fit(names, routing, values):
    rows = numpy.array([[routing[name]["length"][layer] for layer in LAYERS]
                        + [routing[name]["cuts"][cut] for cut in CUTS] for name in names])
    target = numpy.array([values[name] for name in names])
    coefficients, _, _, _ = numpy.linalg.lstsq(rows, target, rcond=None)
    return coefficients


def share(names, first, second, key):
    return sum(second[name][key] for name in names) / sum(first[name][key] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's nominal SPEF")
    parser.add_argument("--signoff", required=True, action="append", metavar="CORNER=SPEF",
                        help="sign-off's SPEF of a corner, typ among them")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the same layout")
    args = parser.parse_args()

    _, flow = read_spef(args.flow)
    signoff = {}
    units = {}
    for entry in args.signoff:
        corner, _, path = entry.partition("=")
        units[corner], signoff[corner] = read_spef(path)
    if "typ" not in signoff:
        sys.exit("calibrate_parasitics: sign-off's typ SPEF is needed for the layer fit")
    routing = read_routing(args.layout)

    names = [name for name in flow if name in signoff["typ"]]
    unmatched = len(signoff["typ"]) - len(names)
    if len(names) < MATCHED_SHARE * len(signoff["typ"]):
        sys.exit(f"calibrate_parasitics: {unmatched} of sign-off's {len(signoff['typ'])} nets not in the flow's "
                 "extraction, which must be of the same layout")
    long_nets = [name for name in names if flow[name]["total"] >= LONG_NET_FF]
    trunks = [name for name in names if routing.get(name, {}).get("wide")]
    print(f"nets       {len(names)} matched, {unmatched} of sign-off's unmatched, "
          f"{len(long_nets)} of {LONG_NET_FF:.0f} fF or more, {len(trunks)} on the trunk rule")
    print()

    # Scales
    print("corner scales, sign-off's capacitance over the flow's on the nets of the scale")
    print(f"{'corner':8s} {'C unit':>8s} {'C ratio':>8s} {'scale':>8s}")
    scales = []
    for corner in signoff:
        ratio = share(long_nets, flow, signoff[corner], "total")
        print(f"{corner:8s} {units[corner] / 1e3:8.3f} {ratio:8.4f} {ratio:8.3f}")
        if corner != "typ":
            scales.append(f"{corner} {ratio:.3f}")
    print()
    print(f"extraction_scales  {{{' '.join(scales)}}}")
    print()

    # Nominal capacitance by size of net
    typ = signoff["typ"]
    print("nominal capacitance by net size, sign-off over flow")
    print(f"{'flow fF':>12s} {'nets':>7s} {'sum':>7s} {'p5':>7s} {'median':>7s} {'p95':>7s}")
    for low, high in ((0, 5), (5, 20), (20, 50), (50, 100), (100, 1e9)):
        members = [name for name in names if low <= flow[name]["total"] < high and flow[name]["total"] > 0]
        if not members:
            continue
        ratios = sorted(typ[name]["total"] / flow[name]["total"] for name in members)
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} up"
        print(f"{label:>12s} {len(members):7d} {share(members, flow, typ, 'total'):7.3f} "
              f"{ratios[len(ratios) // 20]:7.3f} {ratios[len(ratios) // 2]:7.3f} {ratios[-1 - len(ratios) // 20]:7.3f}")
    print()

    # Coupling
    flow_coupling = sum(flow[name]["coupling"] for name in names)
    typ_coupling = sum(typ[name]["coupling"] for name in names)
    flow_total = sum(flow[name]["total"] for name in names)
    typ_total = sum(typ[name]["total"] for name in names)
    print(f"coupling   flow {100 * flow_coupling / flow_total:.1f}% of {flow_total / 1e3:.1f} pF, "
          f"sign-off {100 * typ_coupling / typ_total:.1f}% of {typ_total / 1e3:.1f} pF, "
          "each timed as ground")
    print()

    # Layers, on signal nets routed over 5 um
    signal = [name for name in names if name in routing and not routing[name]["wide"]
              and sum(routing[name]["length"].values()) > 5.0]
    fits = {}
    for label, source in (("flow", flow), ("sign-off", typ)):
        capacitance = layer_fit(signal, routing, {name: source[name]["total"] for name in signal})
        resistance = layer_fit(signal, routing, {name: source[name]["res"] for name in signal})
        fits[label] = (capacitance, resistance)
    print(f"layers, least squares over {len(signal)} signal nets at nominal RC")
    print(f"{'layer':8s} {'flow fF/um':>11s} {'sign-off':>9s} {'flow ohm/um':>12s} {'sign-off':>9s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {fits['flow'][0][index]:11.4f} {fits['sign-off'][0][index]:9.4f} "
              f"{fits['flow'][1][index]:12.4f} {fits['sign-off'][1][index]:9.4f}")
    print(f"{'cut':8s} {'':>11s} {'':>9s} {'flow ohm':>12s} {'sign-off':>9s}")
    for index, cut in enumerate(CUTS, len(LAYERS)):
        print(f"{cut:8s} {'':>11s} {'':>9s} {fits['flow'][1][index]:12.2f} {fits['sign-off'][1][index]:9.2f}")
    print()

    # Clock trunks
    if trunks:
        print(f"trunk nets, sign-off over flow at nominal RC: capacitance {share(trunks, flow, typ, 'total'):.3f}, "
              f"resistance {share(trunks, flow, typ, 'res'):.3f}")
    print(f"all nets, sign-off over flow at nominal RC: capacitance {share(names, flow, typ, 'total'):.3f}, "
          f"resistance {share(names, flow, typ, 'res'):.3f}")


if __name__ == "__main__":
    main()
