#!/usr/bin/env python3
# ==============================================================================
# chip_layers.py  A block's GDS draws nothing on the chip's layers
# ==============================================================================
"""Usage: chip_layers.py GDS [--layer NAME=L ...] [--bad OUT.gds]

TopMetal2 and TopVia2 belong to the chip (specification, section 8.1), so a block's GDS may hold no shape on
them in any cell, drawn, pin, filler or any other datatype. The check reads every cell of the GDS and fails on any
shape of those layers, and on a GDS that can't be read or has no shapes at all.

--bad writes a copy of the GDS with one TopMetal2 filler square in its top cell, the bad input on which the
check must fail.
"""

import argparse
import sys

import klayout.db as kdb

CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}


def count(layout, layer):
    found = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != layer:
            continue
        for cell in layout.each_cell():
            found += cell.shapes(index).size()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--bad", help="write a copy with one TopMetal2 square and stop")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"chip_layers: {args.gds} not read: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"chip_layers: {args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    if top.bbox().empty():
        sys.exit(f"chip_layers: {args.gds} has no shapes")

    if args.bad:
        box = top.bbox()
        side = int(round(10.0 / layout.dbu))
        centre = box.center()
        square = kdb.Box(centre.x, centre.y, centre.x + side, centre.y + side)
        top.shapes(layout.layer(CHIP_LAYERS["TopMetal2"], 22)).insert(square)
        layout.write(args.bad)
        print(f"chip_layers: {args.bad} written with one TopMetal2 filler square")
        return

    failed = 0
    for name, layer in CHIP_LAYERS.items():
        found = count(layout, layer)
        print(f"chip_layers: {name} ({layer}/*): {found} shapes in {layout.cells()} cells of {top.name}")
        if found:
            failed += 1
    print(f"chip_layers: {'FAIL' if failed else 'PASS'}, {failed} of {len(CHIP_LAYERS)} chip layers drawn")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
