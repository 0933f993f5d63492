#!/usr/bin/env python3
# ==============================================================================
# fill.py  Activ, Metal1 to Metal5 and TopMetal1 fill in a block's GDS
# ==============================================================================
"""Usage: fill.py --gds IN.gds --out OUT.gds [--threads N]

The kit's density rules count drawn and filler shapes over the whole die. This stage draws filler shapes
(datatype 22) into the top cell of a routed block's GDS, by the kit's filler rules, and nothing else: no cell,
wire or via changes, so the database and the DEF stay as routed.

Rules (SG13G2 design rules, Activ filler, Metal(n) filler and TopMetal1 filler sections):

- Activ filler lies only outside every cell and macro (no device layer over a cell), 1.1 um from their outlines
  (so 1.1 um from GatPoly and Cont, 0.42 um from Activ and 1.0 um from NWell, which lie inside them; the script
  fails if any lies outside), 1.0 um from TRANS and 1.5 um from PWell:block, squares of 3.4 um at a 5.0 um
  pitch (the kit's own pattern), then squares of 1.6 um in what is left.
- Metal1 to Metal5 filler lies 0.42 um from any shape of its layer (wires, vias' pads, pins, rails, the cells'
  and macros' own metal) and 1.0 um from TRANS; squares of at most 4.0 um (width 1.0 to 5.0 um), 1.0 um apart,
  so that no window comes near the 75% coverage limit. Metal1 to Metal4 filler stays off the macros, whose own
  metal fills them; Metal5 filler may cross them, as the grid's straps do.
- TopMetal1 filler lies 3.0 um from TopMetal1 and 4.9 um from TRANS, squares of 8.0 um 4.0 um apart (width
  5.0 to 10.0 um).
- TopMetal2 belongs to the chip: none is drawn.
- Every filler shape keeps 1.0 um inside the die, so that the chip's own shapes beside the block keep their space.
- Free polygons that touch at a corner are filled each on its own origin, so squares of both may come nearer than
  the smallest gap of their layer; every square of such a pair is dropped, and the script fails if any pair is left.

The figures printed per layer are the filler's own area over the die; the kit's density deck, run by sign-off,
is the judge of the densities.
"""

import argparse
import sys
import time

import klayout.db as kdb

# Layer numbers of the kit's stream map
ACTIV, GATPOLY, CONT, NWELL, TRANS, PWELL_BLOCK = (1, 0), (5, 0), (6, 0), (31, 0), (26, 0), (46, 21)
FILLER = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# Per layer: space to drawn shapes, space to TRANS, then (square size, gap between squares) in the order drawn
METAL_RULES = {
    "Metal1":    (0.42, 1.0, [(4.0, 1.0), (2.0, 0.6), (1.0, 0.5)]),
    "Metal2":    (0.42, 1.0, [(4.0, 1.0), (2.0, 0.6), (1.0, 0.5)]),
    "Metal3":    (0.42, 1.0, [(4.0, 1.0), (2.0, 0.6), (1.0, 0.5)]),
    "Metal4":    (0.42, 1.0, [(4.0, 1.0), (2.0, 0.6), (1.0, 0.5)]),
    "Metal5":    (0.42, 1.0, [(4.0, 1.0), (2.0, 0.6), (1.0, 0.5)]),
    "TopMetal1": (3.0, 4.9, [(8.0, 4.0), (5.0, 3.0)]),
}
OFF_MACROS = {"Metal1", "Metal2", "Metal3", "Metal4"}
ACTIV_SQUARES = [(3.4, 1.6), (1.6, 0.8)]
DIE_INSET = 1.0


def um(layout, value):
    return int(round(value / layout.dbu))


def flat(top, layout, layer, datatypes=None, skip=()):
    """Every shape of a stream layer (all datatypes but the filler's, unless named), flattened and merged, with
    the cells SKIP left out"""
    region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        if datatypes is None and info.datatype == FILLER:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region += kdb.Region(shapes)
    return region.merged()


def fill_layer(layout, top, free, layer, steps, name):
    """Squares in FREE, the largest first: each size on its own pitch, placed by KLayout's fill with a local origin
    per polygon, and each smaller size in what the larger left, its gap away from them. The squares go into the
    top cell as plain shapes on the layer's filler datatype."""
    index = layout.layer(layer, FILLER)
    holder = layout.create_cell("FILL_HOLDER")
    region = free.dup()
    for size, gap in steps:
        side = um(layout, size)
        pitch = um(layout, size + gap)
        square = layout.create_cell(f"FILL_{layer}_{side}")
        square.shapes(index).insert(kdb.Box(0, 0, side, side))
        left = kdb.Region()
        holder.fill_region(region, square.cell_index(), kdb.Box(0, 0, side, side), kdb.Vector(pitch, 0),
                           kdb.Vector(0, pitch), None, left, kdb.Vector(um(layout, gap), um(layout, gap)), None,
                           kdb.Box())
        region = left
    holder.flatten(True)
    fill = kdb.Region(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    fill = drop_close(layout, fill, min(gap for _, gap in steps), name)
    top.shapes(index).insert(fill)
    return fill


def close_pairs(layout, fill, space):
    """Pairs of squares nearer than SPACE um, corner to corner included"""
    return fill.isolated_check(um(layout, space), False, kdb.Metrics.Euclidian)


def drop_close(layout, fill, space, name):
    """Squares of free polygons that touch at a corner, each filled on its own origin, can come nearer than the
    filler's space; every square of such a pair is dropped"""
    fill = fill.dup()
    fill.merged_semantics = False
    pairs = close_pairs(layout, fill, space)
    if not pairs.is_empty():
        kept = fill.not_interacting(pairs.polygons(1))
        print(f"fill:   {name}, {fill.count() - kept.count()} squares dropped from {pairs.count()} pairs nearer than "
              f"{space} um", flush=True)
        fill = kept
        fill.merged_semantics = False
    if not close_pairs(layout, fill, space).is_empty():
        sys.exit(f"fill: {name} still has squares nearer than {space} um")
    return fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = kdb.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: {len(layout.top_cells())} top cells in {args.gds}")
    top = layout.top_cell()
    die = kdb.Region(top.bbox())
    die_area = die.area()
    inside = die.sized(-um(layout, DIE_INSET))
    print(f"fill: {args.gds}, top cell {top.name}, die {die_area * layout.dbu ** 2:.0f} um2")

    # Cells and macros as placed: their outlines keep Activ filler away, the macros' keep Metal1 to Metal4's
    cells = kdb.Region()
    macros = kdb.Region()
    macro_cells = set()
    for instance in top.each_inst():
        box = instance.bbox()
        cells.insert(box)
        if instance.cell.name.startswith("RM_IHPSG13"):
            macros.insert(box)
            macro_cells.add(instance.cell_index)
    cells.merge()
    macros.merge()
    if macros.is_empty():
        sys.exit("fill: no macro found in the top cell")
    # The kit's macros draw no TRANS and nothing on Metal5 or TopMetal1 (read from their GDS), and are keep-outs of
    # every other layer filled here, so their shapes are not read
    skip = sorted(macro_cells)
    trans = flat(top, layout, TRANS[0], {TRANS[1]}, skip)
    print(f"fill: {cells.count()} cell outlines merged, {macros.count()} macro outlines")

    added = {}

    # Activ. GatPoly, Cont, Activ and NWell lie only inside the cells' outlines, which take every layer of their
    # layout, so the outlines 1.1 um out keep 1.1 um from the first two, 0.42 um from Activ and 1.0 um from NWell.
    outside = kdb.Region()
    for layer in (GATPOLY, CONT, ACTIV, NWELL):
        outside += flat(top, layout, layer[0], {layer[1]}, skip) - cells
    if not outside.is_empty():
        sys.exit(f"fill: {outside.count()} shapes of GatPoly, Cont, Activ or NWell outside the cells")
    keep_out = (cells.sized(um(layout, 1.1)) + trans.sized(um(layout, 1.0)) +
                flat(top, layout, PWELL_BLOCK[0], {PWELL_BLOCK[1]}, skip).sized(um(layout, 1.5)))
    free = inside - keep_out
    print(f"fill:   Activ, free region of {free.count()} polygons", flush=True)
    added["Activ"] = fill_layer(layout, top, free, ACTIV[0], ACTIV_SQUARES, "Activ")

    # Metals
    for name, layer in METALS.items():
        space, trans_space, steps = METAL_RULES[name]
        drawn = flat(top, layout, layer, None, skip)
        keep_out = drawn.sized(um(layout, space)) + trans.sized(um(layout, trans_space))
        if name in OFF_MACROS:
            keep_out += macros.sized(um(layout, space))
        free = inside - keep_out
        print(f"fill:   {name}, free region of {free.count()} polygons", flush=True)
        added[name] = fill_layer(layout, top, free, layer, steps, name)

    for name, fill in added.items():
        area = fill.area() * layout.dbu ** 2
        print(f"fill: {name:<10} {fill.count():8d} shapes, {area:10.0f} um2, {100.0 * fill.area() / die_area:6.2f}% of "
              f"the die added")

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"fill: {args.out} written, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
