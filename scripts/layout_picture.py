#!/usr/bin/env python3
"""Layout picture"""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF to a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Collect the views
    cell_lefs = sorted(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    macro_lef = f"{args.platform}/lef/fakeram_256x128.lef"
    lefs = [args.tech_lef] + cell_lefs + [macro_lef]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing or not cell_lefs:
        sys.exit(f"layout_picture: missing LEF {missing or 'cell libraries'}")

    # Load the DEF
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    # Show the routing layers and the macros' obstructions only
    # With KLayout's default properties every layer is drawn, and the implant layers that cover
    # the whole core (LVTN, RVTN and the rest) and the cells' outlines hide the wires; which of
    # them lands on top depends on the order of the layers in the DEF (run 11's picture showed
    # one solid fill).
    shown = {
        (18, 3): "#9e9e9e",  # M4 obstructions: the SRAMs
        (14, 0): "#7fb8e6",  # M2
        (16, 0): "#8ccf7e",  # M3
        (18, 0): "#f2b04c",  # M4
        (20, 0): "#b07fd9",  # M5
        (22, 0): "#c98a5a",  # M6
        (24, 0): "#d93a3a",  # M7
    }
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in shown
        if key in shown:
            props.fill_color = int(shown[key][1:], 16)
            props.frame_color = int(shown[key][1:], 16)
            props.dither_pattern = 1 if key == (18, 3) else 0
        view.set_layer_properties(layers, props)
        layers.next()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})")


if __name__ == "__main__":
    main()
