#!/usr/bin/env python3
# ============================================================================
# damage_handoff.py : hand-off view copy with one planted fault
# ============================================================================

import argparse
import pathlib
import re
import sys


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def unmatched_pin(text, _):
    """The first reference pin renamed to a register that does not exist."""
    match = re.search(r"-reference_pin \[get_pins \{([^}]*)/CLK\}\]", text)
    if not match:
        sys.exit("no reference pin to rename")
    return text.replace(match.group(1), "u_nowhere.held_value", 1)


def sourced_file(text, _):
    """The project's own way of reading shared constraints, at the top."""
    line = "source [file join [file dirname [info script]] rxfe_boundary.sdc]\n"
    return line + text


# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def delayed_output(text, port):
    """Every clock to output arc of one port, in both of its groups, 100 ps later."""
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"no pin {port} in the model")
    end = group_end(text, start)
    pin = text[start:end]

    def delay_table(match):
        numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda n: f"{float(n.group()) + 0.1:.5f}", match.group(2))
        return match.group(1) + numbers

    damaged, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values)(\([^;]*\))", delay_table, pin)
    if count == 0:
        sys.exit(f"pin {port} has no delay table")
    print(f"{port}: {count} delay tables 100 ps later")
    return text[:start] + damaged + text[end:]


def table_axes(text):
    """The index lists of each table template, by template name."""
    axes = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", match.group(2)))
        indices = dict(re.findall(r'index_(\d)\s*\("([^"]*)"\)', match.group(2)))
        axes[match.group(1)] = {variables[number]: [float(value) for value in indices[number].split(",")]
                                for number in variables}
    return axes


def delayed_heavy_load(text, port, from_load):
    """Every clock to output delay of one port 100 ps later where the table's
    load is from_load or more, so that only the heavier loads see it."""
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"no pin {port} in the model")
    end = group_end(text, start)
    pin = text[start:end]
    axes = table_axes(text)
    changed = 0

    def delay_table(match):
        nonlocal changed
        template = axes.get(match.group(2))
        if template is None or "total_output_net_capacitance" not in template:
            sys.exit(f"pin {port}: table {match.group(2)} has no load axis")
        loads = template["total_output_net_capacitance"]
        rows = re.findall(r'"([^"]*)"', match.group(4))
        table = [[float(value) for value in row.split(",")] for row in rows]
        by_column = list(template).index("total_output_net_capacitance") == 1
        for row_number, row in enumerate(table):
            for column_number in range(len(row)):
                load = loads[column_number] if by_column else loads[row_number]
                if load >= from_load:
                    row[column_number] += 0.1
                    changed += 1
        values = ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in table)
        return match.group(1) + match.group(3) + "(" + values + ")"

    damaged = re.sub(r"(cell_(?:rise|fall)\((\w+)\)\s*\{\s*)(values)(\([^;]*\))", delay_table, pin)
    if changed == 0:
        sys.exit(f"pin {port} has no delay at a load of {from_load} pF or more")
    print(f"{port}: {changed} delays 100 ps later from a load of {from_load} pF on")
    return text[:start] + damaged + text[end:]


FAULTS = {
    "unmatched-pin": unmatched_pin,
    "sourced-file": sourced_file,
    "delayed-output": delayed_output,
    "delayed-heavy-load": delayed_heavy_load,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--port", default="")
    parser.add_argument("--from-load", type=float, help="pF")
    args = parser.parse_args()

    text = args.source.read_text()
    if args.fault == "delayed-heavy-load":
        if args.from_load is None:
            sys.exit("the delayed-heavy-load fault needs --from-load")
        damaged = delayed_heavy_load(text, args.port, args.from_load)
    else:
        damaged = FAULTS[args.fault](text, args.port)
    if damaged == text:
        sys.exit(f"{args.source}: the {args.fault} fault changed nothing")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(damaged)


if __name__ == "__main__":
    main()
