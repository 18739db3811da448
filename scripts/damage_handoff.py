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


FAULTS = {
    "unmatched-pin": unmatched_pin,
    "sourced-file": sourced_file,
    "delayed-output": delayed_output,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--port", default="")
    args = parser.parse_args()

    text = args.source.read_text()
    damaged = FAULTS[args.fault](text, args.port)
    if damaged == text:
        sys.exit(f"{args.source}: the {args.fault} fault changed nothing")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(damaged)


if __name__ == "__main__":
    main()
