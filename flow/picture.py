#!/usr/bin/env python3
# ==============================================================================
# picture.py  Placed or routed block drawn to a small PNG
# ==============================================================================
"""Usage: picture.py placed|routed --def LAYOUT.def --tech-lef T.lef --lef L.lef... --out PICTURE.png [--width 1000]"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

MACRO_PREFIX = "RM_IHPSG13"
FILL_PREFIX  = "sg13g2_fill"

# Cell groups of the placed picture, first match wins. Only registers and clock gates keep their module in
# their names, so the module groups show where each module's registers stand.
GROUPS = [
    ("spare cells",        r"spare_",                                      "#000000"),
    ("slices 0 to 3",      r"u_profile\.g_slice\[[0-3]\]",                 "#1f77b4"),
    ("slices 4 to 7",      r"u_profile\.g_slice\[[4-7]\]",                 "#17becf"),
    ("profile",            r"u_profile\.",                                 "#9467bd"),
    ("estimate, combiner", r"u_(est_rx|combiner)\.",                       "#2ca02c"),
    ("peak, first path",   r"u_(peak|first_path)\.",                       "#bcbd22"),
    ("loop",               r"u_loop\.",                                    "#ff7f0e"),
    ("command",            r"u_cmd_tx\.",                                  "#8c564b"),
    ("OAM",                r"u_oam\.",                                     "#d62728"),
    ("AXI4-Lite, resets",  r"u_(axil|core_reset_sync|axil_reset_sync)\.", "#e377c2"),
    ("clock tree",         r"(clock_|clkbuf_)",                            "#404040"),
    ("other cells",        r".*",                                          "#d9d9d9"),
]

# Signal layers of the routed picture
METALS = [
    ("Metal1", "#7f7f7f"),
    ("Metal2", "#1f77b4"),
    ("Metal3", "#d62728"),
    ("Metal4", "#2ca02c"),
    ("Metal5", "#ff7f0e"),
]

INSTANCE_NAME = 1
FRAME_COLOR   = "#000000"


def read_layout(def_file, lefs):
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "BLOCKAGE"
    config.produce_regions = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_via_geometry = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 1
    config.instance_property_name = INSTANCE_NAME

    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(def_file, options)
    return layout


def macro_label(name):
    name = name.replace("\\", "")
    if found := re.match(r"u_profile\.g_slice\[(\d+)\]", name):
        return f"profile {found[1]}"
    for key, label in (("config", "configuration"), ("state", "loop state"), ("log", "log")):
        if key in name:
            return label
    return name


def read_sizes(lefs):
    sizes, macro = {}, None
    for path in lefs:
        for line in open(path, errors="replace"):
            if found := re.match(r"\s*MACRO\s+(\S+)", line):
                macro = found[1]
            elif macro and (found := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[macro] = (float(found[1]), float(found[2]))
    return sizes


# The reader gives the cells no shapes, so each instance's box comes from its master's size
def collect(layout, top, sizes):
    macros, cells = [], []
    for inst in top.each_inst():
        master = inst.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = kdb.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(inst.trans)
        name = str(inst.property(INSTANCE_NAME) or "").replace("\\", "")
        if master.startswith(MACRO_PREFIX):
            macros.append((macro_label(name), box))
        elif not master.startswith(FILL_PREFIX):
            cells.append((name, box))
    return macros, cells


def show_layer(view, layout, index, color, pattern, frame=None, width=1):
    info = layout.get_info(index)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    node.name = info.name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def add_layer(view, layout, name, color, pattern, frame=None, width=1):
    return show_layer(view, layout, layout.layer(kdb.LayerInfo(name)), color, pattern, frame, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["placed", "routed"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = read_layout(args.def_file, [args.tech_lef] + args.lef)
    top = layout.top_cell()
    macros, cells = collect(layout, top, read_sizes(args.lef))

    # The cells are drawn as boxes of their group, so their instances go
    top.clear_insts()
    if len(macros) != 11:
        sys.exit(f"picture: {len(macros)} macros in {args.def_file}, not 11")
    die = top.bbox()

    # Legend in a column east of the die
    legend_width = die.width() * 0.24
    view_box = kdb.Box(die.left, die.bottom, die.right + int(legend_width), die.top)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(die.height() * layout.dbu / 40))
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()

    solid, hollow, hatched = 0, 1, 5
    legend = []
    if args.kind == "placed":
        for number, (label, pattern, color) in enumerate(GROUPS):
            legend.append((label, add_layer(view, layout, f"GROUP{number}", color, solid)))
        matchers = [(re.compile(pattern), layer) for (_, pattern, _), (_, layer) in zip(GROUPS, legend)]
        for name, box in cells:
            layer = next(layer for matcher, layer in matchers if matcher.match(name))
            top.shapes(layer).insert(box)
        blockage = layout.find_layer(kdb.LayerInfo("BLOCKAGE"))
        if blockage is not None:
            show_layer(view, layout, blockage, "#808080", hatched, frame="#808080")
    else:
        for name, color in METALS:
            source = layout.find_layer(kdb.LayerInfo(name))
            if source is None:
                sys.exit(f"picture: no {name} wires in {args.def_file}")
            legend.append((name, show_layer(view, layout, source, color, solid)))

    # Macros outlined and labelled
    frames = add_layer(view, layout, "MACROS", "#ffffff", hollow, frame=FRAME_COLOR, width=2)
    labels = add_layer(view, layout, "LABELS", FRAME_COLOR, solid)
    for label, box in macros:
        top.shapes(frames).insert(box)
        text = kdb.Text(label, kdb.Trans(box.center()))
        text.halign = kdb.HAlign.HAlignCenter
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(labels).insert(text)
    top.shapes(frames).insert(die)

    # Legend entries: a swatch of each layer and its name
    step = die.height() // (len(legend) + 2)
    swatch = step // 2
    left = die.right + int(legend_width * 0.08)
    for row, (label, layer) in enumerate(legend):
        y = die.top - (row + 1) * step
        top.shapes(layer).insert(kdb.Box(left, y, left + swatch, y + swatch))
        text = kdb.Text(label, kdb.Trans(kdb.Vector(left + swatch * 3 // 2, y + swatch // 2)))
        text.valign = kdb.VAlign.VAlignCenter
        top.shapes(labels).insert(text)

    view.max_hier_levels = 1
    view.zoom_box(kdb.DBox.from_ibox(view_box) * layout.dbu)
    height = round(args.width * view_box.height() / view_box.width())
    view.save_image_with_options(args.out, args.width, height, 1, 1, 1, kdb.DBox.from_ibox(view_box) * layout.dbu, False)
    print(f"picture: {args.out}, {args.width} x {height} pixels, {len(macros)} macros, {len(cells)} cells")


if __name__ == "__main__":
    main()
