#!/usr/bin/env python3
# ============================================================================
# damage_constraints.py : constraints copy with one planted fault
# ============================================================================

import pathlib
import shutil
import sys

# Each fault is a change to the functional constraints
FAULTS = {
    # An exception on a pin that does not exist
    "unmatched": lambda text: text + "\nset_false_path -to [get_pins u_nowhere/D]\n",
    # The demodulator outputs lose their output delays
    "unconstrained": lambda text: "\n".join(
        line for line in text.splitlines() if not line.startswith("set_output_delay {*}$demod_clock")
    ) + "\n",
}


def main():
    fault, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    if fault not in FAULTS:
        sys.exit(f"unknown fault {fault}; known: {', '.join(FAULTS)}")
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    functional = target / "rxfe_func.sdc"
    text = functional.read_text()
    damaged = FAULTS[fault](text)
    if damaged == text:
        sys.exit(f"{functional}: the {fault} fault changed nothing")
    functional.write_text(damaged)


if __name__ == "__main__":
    main()
