#!/usr/bin/env python3
# ============================================================================
# occ_violations.py : timing check violations sorted into listed classes
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import BUFFER_CELL, INVERTER_CELL, Netlist  # noqa: E402

CAUSES = ("unknown propagation", "mode change", "asynchronous pin", "bench stimulus", "real timing path")
CHECKS = ("setup", "hold", "recovery", "removal", "width", "period", "skew")

MARK = re.compile(r"^mark: (\d+\.\d+) (\S+) (rise|fall) (\S+)\s*$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
TIMING_CHECK = re.compile(r"^\((SETUPHOLD|SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD)\s+"
                          r"(?:\((posedge|negedge) ([^\s()]+)\)|([^\s()]+))\s*(.*)$")
IOPATH = re.compile(r"^\(IOPATH (\w+) (\w+) (.*)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) (.*)$")

# A violation lies on a scan_en edge when its time is within this of the
# edge's mark plus the pin's delay in the SDF. The simulator rounds each
# delay to its 1 ps step, and the sums came within 3 ps of its times.
ARRIVAL_TOLERANCE_PS = 5
UNLISTED_SHOWN = 20


def fail(message):
    print(f"timing checks: {message}")
    sys.exit(1)


def sdf_name(text):
    return text.replace("\\", "")


def pick(triple, values):
    """The min or max of an SDF triple, or the value it holds."""
    numbers = [part for part in triple if part != ""]
    if not numbers:
        return 0.0
    return float(triple[0] or numbers[0]) if values == "min" else float(triple[2] or numbers[-1])


def sdf_values(text, values):
    """Rise and fall of an SDF delay list."""
    found = [pick(triple, values) for triple in TRIPLE.findall(text)]
    if not found:
        fail(f"no delay in the SDF line: {text}")
    return found[0], found[-1]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_classes(path):
    with open(path, "rb") as handle:
        classes = tomllib.load(handle).get("class", [])
    if not classes:
        fail(f"no class in {path}")
    names = set()
    for entry in classes:
        for key in ("name", "title", "cause", "checks", "pins", "instances", "reason"):
            if key not in entry:
                fail(f"class {entry.get('name', '?')} in {path} has no {key}")
        if entry["name"] in names:
            fail(f"class {entry['name']} listed twice in {path}")
        names.add(entry["name"])
        if entry["cause"] not in CAUSES:
            fail(f"class {entry['name']}: cause '{entry['cause']}' is none of {', '.join(CAUSES)}")
        if not set(entry["checks"]) <= set(CHECKS):
            fail(f"class {entry['name']}: checks {entry['checks']} not among {', '.join(CHECKS)}")
        if not {"edges", "settling", "window"} & set(entry):
            fail(f"class {entry['name']} has no edges, settling or window")
        if {"edges", "settling"} & set(entry) and entry.get("arrival") != "scan_en":
            fail(f"class {entry['name']}: edges and settling need arrival = \"scan_en\"")
        if "window" in entry:
            read_window(entry, path)
        entry["patterns"] = [re.compile("^" + ".*".join(map(re.escape, glob.split("*"))) + "$")
                             for glob in entry["instances"]]
        entry["count"] = 0
        entry["seen"] = set()
    return classes


def read_window(entry, path):
    """Checks a class's window: two marks, the offsets from each in ns, and
    the reason for its bounds."""
    name = entry["name"]
    marks = entry["window"]
    offsets = entry.setdefault("window_ns", [0.0, 0.0])
    if len(marks) != 2 or not all(isinstance(mark, str) for mark in marks):
        fail(f"class {name} in {path}: window must name two marks")
    if len(offsets) != 2 or not all(isinstance(value, (int, float)) for value in offsets):
        fail(f"class {name} in {path}: window_ns must give two offsets in ns")
    if "window_reason" not in entry:
        fail(f"class {name} in {path} has a window but no window_reason")


def read_marks(path):
    """Bench events by name, each a list of times in ps."""
    marks = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            match = MARK.match(line)
            if match:
                marks[" ".join(match.group(2, 3, 4))].append(round(float(match.group(1)) * 1000))
    if not marks:
        fail(f"no mark lines in {path}")
    marks["start"] = [0]
    return marks


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path} line {number}: {len(fields)} fields, not 7")
            try:
                event, reference = int(fields[0]), int(fields[1])
                limit, short = int(fields[5]), int(fields[6])
            except ValueError:
                fail(f"{path} line {number}: not a number in {line.strip()}")
            rows.append({"time": event, "reference": reference, "instance": fields[2], "cell": fields[3],
                         "check": fields[4], "limit": limit, "short": short})
    return rows


def read_sdf(path, values, timed, tree, port):
    """Timing checks of the TIMED instances, and the delays of the TREE
    instances and of the wires from them and from PORT, as (rise, fall) in
    ns."""
    checks = defaultdict(list)
    paths = {}
    wires = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                instance = sdf_name(text[len("(INSTANCE"):].rstrip(")").strip())
                continue
            if text.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(text)
                source, target = sdf_name(match.group(1)), sdf_name(match.group(2))
                if source == port or source.rsplit(".", 1)[0] in tree:
                    wires[(source, target)] = sdf_values(match.group(3), values)
                continue
            if instance in tree and text.startswith("(IOPATH"):
                match = IOPATH.match(text)
                paths[(instance, match.group(1), match.group(2))] = sdf_values(match.group(3), values)
                continue
            if instance in timed:
                match = TIMING_CHECK.match(text)
                if not match:
                    continue
                kind, edge, pin = match.group(1), match.group(2) or "", match.group(3) or match.group(4)
                limits = [pick(triple, values) for triple in TRIPLE.findall(match.group(5))]
                if kind == "SETUPHOLD":
                    checks[instance].append(("setup", edge, pin, limits[0]))
                    checks[instance].append(("hold", edge, pin, limits[1]))
                elif limits:
                    checks[instance].append((kind.lower(), edge, pin, limits[0]))
    return checks, paths, wires


# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

def scan_en_tree(netlist, port):
    """The buffers, delay cells and inverters that carry PORT, and every
    other pin that the tree reaches."""
    loads = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N"):
                loads[net].append((name, pin))
    aliases = defaultdict(list)
    for net, source in netlist.assigned.items():
        aliases[source].append(net)

    cells, ends = [], []
    nets = [(port, None)]
    while nets:
        net, driver = nets.pop()
        for alias in aliases.get(net, []):
            nets.append((alias, driver))
        for name, pin in loads[net]:
            cell = netlist.cells[name]
            if pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                output = "Y" if INVERTER_CELL.match(cell) else "X"
                cells.append((driver, name, output))
                nets.append((netlist.pins[name][output], (name, output)))
            else:
                ends.append((driver, name, pin))
    return cells, ends


def arrivals(port, cells, ends, paths, wires):
    """Delay from each edge of PORT to each end pin, in ps, with the edge
    that reaches the pin: {(instance, pin): {port edge: (ps, pin edge)}}."""
    edge_index = {"rise": 0, "fall": 1}
    flip = {"rise": "fall", "fall": "rise"}

    def wire(driver, name, pin, edge):
        source = port if driver is None else f"{driver[0]}.{driver[1]}"
        return wires.get((source, f"{name}.{pin}"), (0.0, 0.0))[edge_index[edge]]

    output_time = {None: {"rise": (0.0, "rise"), "fall": (0.0, "fall")}}
    pending = list(cells)
    while pending:
        waiting = []
        for driver, name, output in pending:
            if driver not in output_time:
                waiting.append((driver, name, output))
                continue
            times = {}
            for start, (at, edge) in output_time[driver].items():
                at_input = at + wire(driver, name, "A", edge)
                out_edge = flip[edge] if output == "Y" else edge
                delay = paths.get((name, "A", output))
                if delay is None:
                    fail(f"no delay from A to {output} of {name} in the SDF")
                times[start] = (at_input + delay[edge_index[out_edge]], out_edge)
            output_time[(name, output)] = times
        if len(waiting) == len(pending):
            fail(f"scan_en tree does not close at {waiting[0][1]}")
        pending = waiting

    result = {}
    for driver, name, pin in ends:
        result[(name, pin)] = {start: (round(1000 * (at + wire(driver, name, pin, edge))), edge)
                               for start, (at, edge) in output_time[driver].items()}
    return result


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def whole_ps(ns):
    """NS in whole ps with halves rounded up, as the simulator reports limits."""
    return (round(ns * 10000) + 5) // 10


def candidate_pins(row, checks):
    """Pins of the row's instance whose limit for the row's check is the
    reported one."""
    return sorted({pin for kind, _, pin, limit in checks.get(row["instance"], [])
                   if kind == row["check"] and whole_ps(limit) == row["limit"]})


def window_bounds(entry, marks):
    """Start and end of a class's window in ps."""
    return tuple(marks[name][0] + round(offset * 1000) for name, offset in zip(entry["window"], entry["window_ns"]))


def outside_window(entry, row, marks):
    """How far the row's earlier time lies before the window, or its later
    time after it, in ps; 0 inside. Both the event and its reference time
    must lie in the window."""
    start, end = window_bounds(entry, marks)
    first, last = sorted((row["time"], row["reference"]))
    if first < start:
        return first - start
    return max(0, last - end)


def fits_pins(entry, row, pin):
    if row["check"] not in entry["checks"] or pin not in entry["pins"]:
        return False
    return any(pattern.match(row["instance"]) for pattern in entry["patterns"])


def matches(entry, row, pin, marks, delays):
    if not fits_pins(entry, row, pin):
        return False
    if "window" in entry and outside_window(entry, row, marks) != 0:
        return False
    if "edges" in entry or "settling" in entry:
        delay = delays.get((row["instance"], pin))
        if delay is None:
            return False
        found = False
        for name in entry.get("edges", []):
            ps = delay[name.split()[1]][0]
            if any(abs(row["time"] - (at + ps)) <= ARRIVAL_TOLERANCE_PS for at in marks[name]):
                found = True
        for name in entry.get("settling", []):
            ps = delay[name.split()[1]][0]
            if any(at <= row["time"] <= at + ps + ARRIVAL_TOLERANCE_PS for at in marks[name]):
                found = True
        if not found:
            return False
    return True


def window_miss(row, classes, marks):
    """Where a violation that fits a windowed class but for its time lies
    against the nearest such window."""
    misses = [(outside_window(entry, row, marks), entry["name"]) for entry in classes
              if "window" in entry and any(fits_pins(entry, row, pin) for pin in row["pins"])]
    if not misses:
        return ""
    distance, name = min(misses, key=lambda miss: abs(miss[0]))
    side = "before" if distance < 0 else "after"
    return f", {abs(distance) / 1000:.3f} ns {side} the window of {name}"


def main():
    parser = argparse.ArgumentParser(description="Sorts the timing check violations of the controller "
                                                 "bench into the classes of a list; any other fails.")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--rows", required=True, help="violations, one a line: event and reference time "
                                                      "(ps), instance, cell, check, limit and shortfall (ps)")
    parser.add_argument("--log", required=True, help="the bench's log, with its mark lines")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--values", choices=("min", "max"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    classes = read_classes(args.classes)
    marks = read_marks(args.log)
    for entry in classes:
        for name in entry.get("window", []) + entry.get("edges", []) + entry.get("settling", []):
            if name not in marks:
                fail(f"class {entry['name']}: no mark '{name}' in {args.log}")
        if "window" in entry:
            if any(len(marks[name]) != 1 for name in entry["window"]):
                fail(f"class {entry['name']}: a mark of its window appears more than once in {args.log}")
            start, end = window_bounds(entry, marks)
            if start > end:
                fail(f"class {entry['name']}: its window ends before it starts")
    rows = read_rows(args.rows)

    netlist = Netlist(args.netlist)
    cells, ends = scan_en_tree(netlist, args.port)
    if not ends:
        fail(f"no pin reached from {args.port} in {args.netlist}")
    timed = {row["instance"] for row in rows}
    tree = {name for _, name, _ in cells}
    checks, paths, wires = read_sdf(args.sdf, args.values, timed, tree, args.port)
    delays = arrivals(args.port, cells, ends, paths, wires)

    unlisted = []
    for row in rows:
        if row["instance"] not in netlist.cells:
            fail(f"{row['instance']} is no instance of {args.netlist}")
        pins = candidate_pins(row, checks)
        if not pins:
            fail(f"no {row['check']} limit of {row['limit']} ps at {row['instance']} in {args.sdf}")
        row["pins"] = pins
        for entry in classes:
            if any(matches(entry, row, pin, marks, delays) for pin in pins):
                entry["count"] += 1
                entry["seen"].add(row["instance"])
                break
        else:
            unlisted.append(row)

    rise = sorted(delay["rise"][0] for (name, pin), delay in delays.items() if pin == "SCE")
    print(f"scan_en reaches {len(rise)} scan enables {rise[0] / 1000:.3f} to {rise[-1] / 1000:.3f} ns "
          f"after the pin on a rise, in {args.sdf}")
    for entry in classes:
        print(f"class {entry['name']:<14} {entry['count']:6d} at {len(entry['seen']):4d} instances   "
              f"{entry['cause']}: {entry['title']}")

    places = Counter((row["instance"], "/".join(row["pins"]), row["check"]) for row in unlisted)
    for row in unlisted[:UNLISTED_SHOWN]:
        print(f"unlisted: {row['time'] / 1000:.3f} ns {row['instance']} {'/'.join(row['pins'])} "
              f"{row['check']}, limit {row['limit']} ps, short by {row['short']} ps{window_miss(row, classes, marks)}")
    for (instance, pins, check), count in sorted(places.items()):
        print(f"unlisted at {instance} {pins} {check}: {count}")

    listed = ", ".join(f"{entry['name']} {entry['count']}" for entry in classes)
    if unlisted:
        pins = f"{len(places)} pin" + ("s" if len(places) != 1 else "")
        print(f"timing checks: {len(rows)} violations, {len(unlisted)} unlisted at {pins} ({listed})")
        sys.exit(1)
    print(f"timing checks: {len(rows)} violations, none unlisted ({listed})")


if __name__ == "__main__":
    main()
