# ============================================================================
# clip_gds.py : windows of the final GDS around the SRAM stacks
# ============================================================================
"""Writes one GDS for each column of stacked SRAMs in the block's GDS, with
the kit's full SRAM layouts and everything within the margin of the column.
With --fault, each window also gets two floating NWell boxes 1 um apart in
the channel beside its lowest macro, which rule NW.b1 must flag."""

import argparse
from collections import defaultdict
from pathlib import Path

import klayout.db as db

NWELL = (31, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="rxfe")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"clip_gds: no cell {args.top} in {args.gds}")

    # SRAM instances by their column
    columns = defaultdict(list)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_1P_"):
            box = instance.dbbox()
            columns[round(box.left, 2)].append(box)
    stacks = [boxes for _, boxes in sorted(columns.items()) if len(boxes) > 1]
    if not stacks:
        raise SystemExit(f"clip_gds: no column of stacked SRAMs in {args.gds}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for index, boxes in enumerate(stacks):
        window = db.DBox()
        for box in boxes:
            window += box
        window = window.enlarged(args.margin, args.margin)
        clip_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
        clip = layout.cell(clip_index)
        clip.name = f"stack_{index}"

        # Two floating wells of the planted fault, 1 um apart, in the free
        # channel west of the lowest macro, where no row well can merge them
        if args.fault:
            lowest = min(boxes, key=lambda box: box.bottom)
            x = lowest.left - 12.0
            y = lowest.bottom + 10.0
            nwell = layout.layer(*NWELL)
            clip.shapes(nwell).insert(db.DBox(x, y, x + 2.0, y + 4.0))
            clip.shapes(nwell).insert(db.DBox(x + 3.0, y, x + 5.0, y + 4.0))

        options = db.SaveLayoutOptions()
        options.select_cell(clip_index)
        target = out / f"stack_{index}.gds"
        layout.write(str(target), options)
        print(f"clip_gds: {target} cell stack_{index}, {len(boxes)} SRAMs, window {window}")


if __name__ == "__main__":
    main()
