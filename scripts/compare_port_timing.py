#!/usr/bin/env python3
# ============================================================================
# compare_port_timing.py : timing model against the block, port by port
# ============================================================================

import argparse
import pathlib
import sys

KIND_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "late": "clock to output, late",
    "early": "clock to output, early",
}

TYPES = {"check", "output", "exception", "none"}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_arcs(path, view, corner):
    """The queries, and the type and value of each that found a path, keyed
    by (port, kind, edge, clock)."""
    if not path.exists():
        raise ReportError(f"{path}: no report")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["view", view, corner]:
        raise ReportError(f"{path}: not a report of the {view} at {corner}")
    queries, arcs = set(), {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if (len(fields) != 6 or fields[1] not in KIND_NAMES or fields[2] not in ("rise", "fall")
                or fields[4] not in TYPES):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        key = tuple(fields[:4])
        if key in queries:
            raise ReportError(f"{path}:{number}: {describe(key)} given twice")
        queries.add(key)
        if fields[4] == "none":
            continue
        try:
            arcs[key] = (fields[4], float(fields[5]))
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed value: {line}")
    if not arcs:
        raise ReportError(f"{path}: no arc")
    return queries, arcs


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(key):
    port, kind, edge, clock = key
    return f"{port} ({KIND_NAMES[kind]}, {edge}, {clock})"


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


def compare(block, model, tolerance):
    rows, faults, unexplained = [], [], []
    exceptions = sorted({key[0] for key, (kind, _) in block.items() if kind == "exception"})

    for key in sorted(set(block) | set(model)):
        block_arc = block.get(key)
        model_arc = model.get(key)
        if model_arc is not None and model_arc[0] == "exception":
            raise ReportError(f"model: {describe(key)}: an exception at the top")
        if block_arc is not None and block_arc[0] == "exception":
            continue
        if block_arc is None:
            # The model keeps no exception, so a port that the block bounds by
            # one may show arcs that the block does not time
            if key[0] not in exceptions:
                unexplained.append(f"{describe(key)}: in the model only")
            continue
        if model_arc is None:
            faults.append((float("inf"), key, f"{describe(key)}: missing from the model"))
            continue
        difference = (model_arc[1] - block_arc[1]) * 1000.0
        rows.append((key, block_arc[1], model_arc[1], difference))
        if abs(difference) > tolerance:
            faults.append((abs(difference), key, f"{describe(key)}: {difference:+.1f} ps"))
    return rows, faults, unexplained, exceptions


def write_table(path, rows):
    with path.open("w") as out:
        out.write(f"{'port':<20} {'kind':<6} {'edge':<5} {'clock':<9} {'block':>9} {'model':>9} {'diff ps':>8}\n")
        for (port, kind, edge, clock), block_arc, model_arc, difference in rows:
            out.write(f"{port:<20} {kind:<6} {edge:<5} {clock:<9} {block_arc:9.4f} {model_arc:9.4f} {difference:8.1f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        block_queries, block = read_arcs(args.block, "block", args.corner)
        model_queries, model = read_arcs(args.model, "model", args.corner)
        if block_queries != model_queries:
            first = sorted(block_queries ^ model_queries)[0]
            raise ReportError(f"the block and the model differ in their ports or clocks, the first: {describe(first)}")
        rows, faults, unexplained, exceptions = compare(block, model, args.tolerance)
    except ReportError as error:
        print(f"FAIL  {args.corner}: {error}")
        return 1
    if not rows:
        print(f"FAIL  {args.corner}: no arc compared")
        return 1
    write_table(args.table, rows)

    if exceptions:
        held = sum(1 for key in model if key[0] in exceptions)
        print(f"{args.corner}: not compared, {held} arcs of the model at ports that the block bounds by exceptions: "
              f"{port_groups(exceptions)}")
    for line in unexplained:
        print(f"FAIL  {args.corner}: {line}")
    for _, _, line in sorted(faults, key=lambda fault: -fault[0]):
        print(f"FAIL  {args.corner}: {line}")

    worst = max(rows, key=lambda row: abs(row[3]))
    summary = f"{len(rows)} arcs, worst {worst[3]:+.1f} ps at {describe(worst[0])}, tolerance {args.tolerance:g} ps"
    if faults or unexplained:
        print(f"FAIL  {args.corner}: {len(faults) + len(unexplained)} arcs off, {summary}")
        return 1
    print(f"PASS  {args.corner}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
