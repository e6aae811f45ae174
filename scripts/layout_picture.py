#!/usr/bin/env python3
"""Pictures of a layout DEF drawn by KLayout: the layout, and the global-route congestion map."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SHOWN = {"CELL": 0x5080d0, "MACRO": 0xb0b0b0, "PLACEMENT_BLK": 0xa04060, "Metal2.PIN": 0x20a020,
         "Metal3.PIN": 0x20a020}
LEVELS = [(4, 0xffe040), (10, 0xff8000), (10 ** 9, 0xff0000)]


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, name + ".lef") for name in MACROS]
    config.produce_placement_blockages = True
    config.produce_special_routing = False
    config.produce_labels = False
    config.produce_pin_names = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    view = lay.LayoutView()
    view.load_layout(def_path, options, "", True)
    for key, value in (("background-color", "#ffffff"), ("text-visible", "false"), ("cell-box-visible", "false"),
                       ("ghost-cells-visible", "false"), ("grid-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    # the abstracts carry no shapes: draw each master as a box of its size
    layout = view.cellview(0).layout()
    sizes = {}
    for path in config.lef_files:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    cells = layout.layer(db.LayerInfo("CELL"))
    macros = layout.layer(db.LayerInfo("MACRO"))
    for cell in layout.each_cell():
        if cell.name in sizes:
            width, height = sizes[cell.name]
            cell.shapes(macros if cell.name in MACROS else cells).insert(db.DBox(0, 0, width, height))
        for index in layout.layer_indexes():
            shapes = cell.shapes(index)
            for text in list(shapes.each(db.Shapes.STexts)):
                shapes.erase(text)
    return view


def congestion_boxes(report):
    """Overflowing gcells of the router's congestion report, with their excess tracks."""
    boxes = []
    text = open(report).read()
    for excess, x1, y1, x2, y2 in re.findall(
            r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        boxes.append((int(excess), float(x1), float(y1), float(x2), float(y2)))
    return boxes


def style(view, colours):
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        name = view.cellview(0).layout().get_info(properties.layer_index()).name \
            if properties.layer_index() >= 0 else ""
        colour = colours.get(name)
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = {"PLACEMENT_BLK": 5}.get(name, 0)
            properties.width = 1
        view.set_layer_properties(node, properties)
        node.next()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", help="the router's congestion report; gives congestion.png")
    parser.add_argument("--out", required=True, help="folder for layout.png and congestion.png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    view = load(args.def_path)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    view.add_missing_layers()
    style(view, SHOWN)
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(os.path.join(args.out, "layout.png"), args.width, height)
    print("picture: %s" % os.path.join(args.out, "layout.png"))

    if args.congestion:
        boxes = congestion_boxes(args.congestion)
        colours = {"CELL": 0xd0d8e8, "MACRO": 0xb0b0b0, "PLACEMENT_BLK": 0xa04060}
        for index, (limit, colour) in enumerate(LEVELS):
            layer = layout.layer(db.LayerInfo(1000 + index, 0, "CONGESTION_%d" % index))
            colours["CONGESTION_%d" % index] = colour
            lower = LEVELS[index - 1][0] if index else 0
            for excess, x1, y1, x2, y2 in boxes:
                if lower < excess <= limit:
                    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
        view.add_missing_layers()
        style(view, colours)
        view.save_image(os.path.join(args.out, "congestion.png"), args.width, height)
        worst = max((entry[0] for entry in boxes), default=0)
        print("picture: %s, %d overflowing gcell edges, worst %d tracks over" %
              (os.path.join(args.out, "congestion.png"), len(boxes), worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
