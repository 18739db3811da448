#!/usr/bin/env python3
# ============================================================================
# damage_def.py : layout copy with placement and scan faults
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))

    # The first SRAM flipped about its horizontal axis, pins facing north
    text, turned = re.subn(r"(- \S+ RM_IHPSG13_\S+ \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FS ;", text, count=1)

    # adc_clk moved from the west edge to the east edge
    pin = re.compile(r"(- adc_clk \+ NET adc_clk .*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))", re.S)
    text, moved = pin.subn(lambda match: f"{match.group(1)}{die_width - int(match.group(2))}{match.group(3)}", text, count=1)

    # An inverter ahead of the test enable of the first bank gate
    gate = re.search(r"^    - (\S+\.u_bank_gate\.u_cell) sg13g2_slgcp_\d+ \+ (?:PLACED|FIXED) (\( \d+ \d+ \))", text, re.M)
    enable = f"( {gate.group(1)} SCE )" if gate else None
    if gate and text.count(enable) == 1:
        inverter = "scan_en_fault_inverter"
        text = text.replace(enable, f"( {inverter} A )")
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)
        text = text.replace("END COMPONENTS", f"    - {inverter} sg13g2_inv_1 + PLACED {gate.group(2)} N ;\nEND COMPONENTS", 1)
        text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)
        text = text.replace("END NETS", f"    - {inverter}_net ( {inverter} Y ) {enable} + USE SIGNAL ;\nEND NETS", 1)
        inverted = 1
    else:
        inverted = 0

    # A spare flop taken into use, its scan enable on scan_en, and left off
    # the chains
    spare = re.search(r"\( (spare_\S+_flop_core) SCE \)", text)
    used = re.search(r"\( ((?!spare_)\S+) SCE \)", text)
    if spare and used:
        text = text.replace(spare.group(0), "", 1)
        text = text.replace(used.group(0), f"{used.group(0)} {spare.group(0)}", 1)
        print(f"{spare.group(1)}/SCE on the scan enable of {used.group(1)}")

    if turned != 1 or moved != 1 or inverted != 1 or not (spare and used):
        sys.exit(f"{source}: found {turned} macros, {moved} pins, {inverted} gate enables and {int(bool(spare and used))} spare flops to damage")
    if gate:
        print(f"inverter ahead of {gate.group(1)}/SCE")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
