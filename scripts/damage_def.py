#!/usr/bin/env python3
# ============================================================================
# damage_def.py : layout copy with a turned macro and a misplaced pin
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

    if turned != 1 or moved != 1:
        sys.exit(f"{source}: found {turned} macros and {moved} pins to damage")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
