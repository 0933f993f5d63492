#!/usr/bin/env python3
# ==============================================================================
# gds.py  Final DEF merged with the cell layouts into GDS
# ==============================================================================
"""Usage: gds.py --def ULSC.def --out ULSC.gds --tech-lef T.lef --lef L.lef... --gds G.gds... --layers MAP"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layers", required=True)
    args = parser.parse_args()

    # Wires, vias, pins and their labels on the kit's stream layers; cells come in as empty shells
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = args.layers
    config.lef_files = [args.tech_lef] + args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_net_names = False
    config.produce_inst_names = False

    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: {args.def_file} read, top cell {top.name}, {layout.cells()} cells")

    # Shells take the kit's drawn cells
    shells = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"gds: {path} merged")

    missing = []
    for name in sorted(shells):
        cell = layout.cell(name)
        if cell is None or cell.is_empty() or cell.is_ghost_cell():
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {missing[:10]}")

    # Only the design's own tree goes out, not the unused cells of the libraries
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells")

    layout.write(args.out)
    print(f"gds: {args.out} written, {len(keep)} cells")


if __name__ == "__main__":
    main()
