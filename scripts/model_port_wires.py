#!/usr/bin/env python3
# ============================================================================
# model_port_wires.py : timing model checks with the port nets' delays
# ============================================================================

import argparse
import pathlib
import re
import sys

TEMPLATE = re.compile(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}")
TABLE = re.compile(r"((rise|fall)_constraint\((\w+)\)\s*\{\s*values\()([^)]*)(\);)")


def read_growth(path):
    """Growth of each data port's net delay from a step, by port and edge,
    as (slew, late_most, early_least) rows sorted by slew."""
    growth = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("rise", "fall"):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        port, edge = fields[0], fields[1]
        slew, _, late_most, early_least, _ = (float(value) for value in fields[2:])
        growth.setdefault((port, edge), []).append((slew, late_most, early_least))
    for rows in growth.values():
        rows.sort()
    return growth


def at_slew(rows, slew, column):
    """A growth between its two nearest slews, or held past the last."""
    if slew <= rows[0][0]:
        return rows[0][column]
    for low, high in zip(rows, rows[1:]):
        if slew <= high[0]:
            share = (slew - low[0]) / (high[0] - low[0])
            return low[column] + (high[column] - low[column]) * share
    return rows[-1][column]


def read_templates(text):
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: [float(value) for value in index.split(",")]
                   for number, index in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = (variables, indices)
    return templates


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# ----------------------------------------------------------------------------
# Checks of each input pin
# ----------------------------------------------------------------------------

def pin_groups(text):
    """Name, start and end of each pin group of the cell."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def adjust_timing(group, growth, templates):
    """The constrained pin's axis of each setup and hold table moved by the
    growth of the port net's delay at that slew: setup by the late growth of
    the load that grows most, hold by the early growth of the one that grows
    least, so that neither side turns optimistic at a net of several loads."""
    kind = re.search(r"timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;", group)
    if not kind:
        return group, 0

    def table(match):
        edge, template = match.group(2), match.group(3)
        variables, indices = templates[template]
        axis = [number for number, variable in variables.items() if variable == "constrained_pin_transition"]
        if not axis:
            return match.group(0)
        rows = growth[edge]
        column = 1 if kind.group(1) == "setup" else 2
        sign = 1.0 if kind.group(1) == "setup" else -1.0
        lines = [line.strip().strip("\\").strip().strip('"') for line in match.group(4).split("\n")]
        values = [[float(value) for value in line.rstrip(",").strip('"').split(",")] for line in lines if line]
        for row_number, row in enumerate(values):
            for column_number in range(len(row)):
                if axis[0] == "2" or len(indices) == 1:
                    slew = indices[axis[0]][column_number]
                else:
                    slew = indices[axis[0]][row_number]
                row[column_number] += sign * at_slew(rows, slew, column)
        body = ",\\\n ".join('"' + ",".join(number_text(value) for value in row) + '"' for row in values)
        return match.group(1) + body + match.group(5)

    adjusted, count = TABLE.subn(table, group)
    return adjusted, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--growth", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.model.read_text()
    growth = read_growth(args.growth)
    templates = read_templates(text)

    pieces, last, tables, pins = [], 0, 0, 0
    for pin, start, end in pin_groups(text):
        edges = {edge: growth[(pin, edge)] for edge in ("rise", "fall") if (pin, edge) in growth}
        if len(edges) != 2:
            continue
        group, count = text[start:end], 0
        adjusted = []
        for part in re.split(r"(?=timing\(\)\s*\{)", group):
            part, found = adjust_timing(part, edges, templates)
            adjusted.append(part)
            count += found
        if count:
            pins += 1
            tables += count
            pieces.append(text[last:start])
            pieces.append("".join(adjusted))
            last = end
    pieces.append(text[last:])
    args.out.write_text("".join(pieces))
    print(f"Port wires: {tables} check tables of {pins} pins moved by their port nets' delays, written to {args.out}")


if __name__ == "__main__":
    main()
