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
