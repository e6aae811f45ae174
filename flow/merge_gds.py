#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout, with the layouts of the cells and SRAMs merged in."""

import argparse
import os
import sys

import klayout.db as db

MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="minv")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, "lef", name + ".lef") for name in MACROS]
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(sram, "gds", name + ".gds") for name in MACROS]
    # macros take their cells from the GDS files, never their LEF abstracts
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        print("gds: no top cell %s in %s" % (args.top, args.def_path))
        return 1
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    if empty:
        print("gds: %d cells without layout, such as %s" % (len(empty), " ".join(empty[:5])))
        return 1
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and not cell.parent_cells():
            layout.delete_cell(cell.cell_index())
    layout.write(args.out)
    print("gds: %s, %d cells" % (args.out, layout.cells()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
