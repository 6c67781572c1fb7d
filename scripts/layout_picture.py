"""Renders a GDS of the block to a PNG with the platform's layer colours (run with $PYTHON_EXE)."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="the platform's .lyp file")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--show", default="", help="layers to show as NUMBER:RRGGBB, with commas; default the platform's colours for all")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.layers):
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: no file {path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    if arguments.show:
        # Our own colours for the layers shown, each with a solid fill, so that routing density reads at a glance
        view.clear_layers()
        for entry in arguments.show.split(","):
            number, colour = entry.split(":")
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = int(colour, 16)
            properties.frame_color = int(colour, 16)
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit("layout_picture: the GDS has no top cell")
    box = top.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_picture: {top.name} {box.width():.2f} x {box.height():.2f} um -> {arguments.png}")


if __name__ == "__main__":
    main()
