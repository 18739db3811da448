#!/usr/bin/env python3
# ============================================================================
# compare_port_timing.py : timing model against the block, point by point
# ============================================================================

import argparse
import pathlib
import sys

KIND_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
    "tree_early": "clock insertion, early",
    "tree_late": "clock insertion, late",
}

TYPES = {"check", "output", "exception", "clock", "none"}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def grid_of(slews, loads):
    return [(slew, load) for slew in slews for load in loads]


def read_arcs(path, view, mode, corner, grid):
    """The queries at the first point of the grid, and the type and value of
    each arc that found a path, keyed by point and (port, kind, edge, clock)."""
    if not path.exists():
        raise ReportError(f"{path}: no report")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["view", view, mode, corner]:
        raise ReportError(f"{path}: not a report of the {view} in {mode} at {corner}")
    slews = [float(value) for value in lines[0].split()[5].split(",")] if len(lines[0].split()) == 8 else []
    loads = [float(value) for value in lines[0].split()[7].split(",")] if len(lines[0].split()) == 8 else []
    if grid_of(slews, loads) != grid:
        raise ReportError(f"{path}: written for another grid ({lines[0]})")

    queries, arcs = set(), {point: {} for point in grid}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if (len(fields) != 8 or fields[3] not in KIND_NAMES or fields[4] not in ("rise", "fall")
                or fields[6] not in TYPES):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        try:
            point = (float(fields[0]), float(fields[1]))
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed point: {line}")
        if point not in arcs:
            raise ReportError(f"{path}:{number}: a point outside the grid: {line}")
        key = tuple(fields[2:6])
        if key in arcs[point] or (point == grid[0] and key in queries):
            raise ReportError(f"{path}:{number}: {describe(key)} given twice at {where(point)}")
        if point == grid[0]:
            queries.add(key)
        elif key not in arcs[grid[0]]:
            raise ReportError(f"{path}:{number}: {describe(key)} at {where(point)} but not at the first point")
        if fields[6] == "none":
            continue
        try:
            arcs[point][key] = (fields[6], float(fields[7]))
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed value: {line}")
    for point in grid[1:]:
        if set(arcs[point]) != set(arcs[grid[0]]):
            first = sorted(set(arcs[grid[0]]) ^ set(arcs[point]))[0]
            raise ReportError(f"{path}: {describe(first)} missing at {where(point)}")
    if not arcs[grid[0]]:
        raise ReportError(f"{path}: no arc")
    return queries, arcs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(key):
    port, kind, edge, clock = key
    return f"{port} ({KIND_NAMES[kind]}, {edge}, {clock})"


def where(point):
    return f"slew {point[0]:g} ns, load {point[1]:g} pF"


def port_groups(ports):
    """Bits of one bus joined, as scan_in[0:7]."""
    buses = {}
    for port in ports:
        name, _, bit = port.partition("[")
        buses.setdefault(name, []).append(int(bit.rstrip("]")) if bit else None)
    groups = []
    for name, bits in sorted(buses.items()):
        if bits == [None]:
            groups.append(name)
        else:
            groups.append(f"{name}[{min(bits)}:{max(bits)}]" if len(bits) > 1 else f"{name}[{bits[0]}]")
    return " ".join(groups)


def read_listed(path, mode, corner):
    """Arcs with a wider bound and its reason, one a line: mode corner port
    kind bound_ps reason. A * stands for any mode or corner."""
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) < 6 or fields[3] not in KIND_NAMES:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        try:
            bound = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed bound: {line}")
        if fields[0] in (mode, "*") and fields[1] in (corner, "*"):
            listed[(fields[2], fields[3])] = (bound, fields[5])
    return listed


def compare(block, model, grid, tolerance, listed):
    rows, faults, unexplained, allowed = [], [], [], []
    exceptions = sorted({key[0] for key, (kind, _) in block[grid[0]].items() if kind == "exception"})

    for point in grid:
        for key in sorted(set(block[point]) | set(model[point])):
            block_arc = block[point].get(key)
            model_arc = model[point].get(key)
            if model_arc is not None and model_arc[0] == "exception":
                raise ReportError(f"model: {describe(key)}: an exception at the top")
            if block_arc is not None and block_arc[0] == "exception":
                continue
            if block_arc is None:
                # The model keeps no exception, so a port that the block bounds
                # by one may show arcs that the block does not time
                if key[0] not in exceptions and point == grid[0]:
                    unexplained.append(f"{describe(key)}: in the model only")
                continue
            if model_arc is None:
                faults.append((float("inf"), f"{describe(key)} at {where(point)}: missing from the model"))
                continue
            difference = (model_arc[1] - block_arc[1]) * 1000.0
            rows.append((point, key, block_arc[1], model_arc[1], difference))
            bound = listed.get((key[0], key[1]))
            if abs(difference) > tolerance and bound is not None and abs(difference) <= bound[0]:
                allowed.append(f"{describe(key)} at {where(point)}: {difference:+.1f} ps, within its listed "
                               f"{bound[0]:g} ps ({bound[1]})")
            elif abs(difference) > tolerance:
                faults.append((abs(difference), f"{describe(key)} at {where(point)}: {difference:+.1f} ps"))
    return rows, faults, unexplained, exceptions, allowed


def write_table(path, rows):
    with path.open("w") as out:
        out.write(f"{'slew':<6} {'load':<6} {'port':<24} {'kind':<11} {'edge':<5} {'clock':<9} "
                  f"{'block':>9} {'model':>9} {'diff ps':>8}\n")
        for (slew, load), (port, kind, edge, clock), block_arc, model_arc, difference in rows:
            out.write(f"{slew:<6g} {load:<6g} {port:<24} {kind:<11} {edge:<5} {clock:<9} "
                      f"{block_arc:9.4f} {model_arc:9.4f} {difference:8.1f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--slews", required=True, help="ns, separated by spaces")
    parser.add_argument("--loads", required=True, help="pF, separated by spaces")
    parser.add_argument("--block", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--listed", type=pathlib.Path, help="arcs with a listed bound and reason")
    args = parser.parse_args()

    name = f"{args.mode} {args.corner}"
    try:
        grid = grid_of([float(value) for value in args.slews.split()], [float(value) for value in args.loads.split()])
        if not grid:
            raise ReportError("no grid point given")
        block_queries, block = read_arcs(args.block, "block", args.mode, args.corner, grid)
        model_queries, model = read_arcs(args.model, "model", args.mode, args.corner, grid)
        if block_queries != model_queries:
            first = sorted(block_queries ^ model_queries)[0]
            raise ReportError(f"the block and the model differ in their ports or clocks, the first: {describe(first)}")
        listed = read_listed(args.listed, args.mode, args.corner) if args.listed else {}
        rows, faults, unexplained, exceptions, allowed = compare(block, model, grid, args.tolerance, listed)
    except (ReportError, ValueError) as error:
        print(f"FAIL  {name}: {error}")
        return 1
    if not rows:
        print(f"FAIL  {name}: no arc compared")
        return 1
    write_table(args.table, rows)

    if exceptions:
        held = sum(1 for key in model[grid[0]] if key[0] in exceptions)
        print(f"{name}: not compared, {held} arcs of the model at ports that the block bounds by exceptions: "
              f"{port_groups(exceptions)}")
    for line in allowed:
        print(f"LISTED {name}: {line}")
    for line in unexplained:
        print(f"FAIL  {name}: {line}")
    for _, line in sorted(faults, key=lambda fault: -fault[0]):
        print(f"FAIL  {name}: {line}")

    worst_by_point = []
    for point in grid:
        worst = max((row for row in rows if row[0] == point), key=lambda row: abs(row[4]))
        worst_by_point.append(f"{point[0]:g}/{point[1]:g} {worst[4]:+.1f}")
    print(f"{name}: worst by slew (ns) and load (pF): {', '.join(worst_by_point)}")

    arcs = {row[1] for row in rows}
    clocks = sum(1 for key in arcs if key[1].startswith("tree_"))
    worst = max(rows, key=lambda row: abs(row[4]))
    summary = (f"{len(arcs) - clocks} arcs and {clocks} insertions at {len(grid)} points, worst {worst[4]:+.1f} ps "
               f"at {describe(worst[1])}, {where(worst[0])}, tolerance {args.tolerance:g} ps"
               + (f", {len(allowed)} within listed bounds" if allowed else ""))
    if faults or unexplained:
        print(f"FAIL  {name}: {len(faults) + len(unexplained)} comparisons off, {summary}")
        return 1
    print(f"PASS  {name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
