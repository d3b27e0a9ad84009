"""A small PNG of a GDS layout, with its metal layers drawn one colour each."""

import argparse
import sys

import klayout.lay as lay

# ASAP7's GDS numbers of M2 to M5 and their colours
METALS = {20: "#3f6fff", 30: "#2fbf4f", 40: "#ff6a3d", 50: "#c86bff"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=640, help="width in pixels")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds_file, False)
    view.clear_layers()
    for number, colour in METALS.items():
        layer = lay.LayerPropertiesNode()
        layer.source = f"{number}/0@1"
        layer.fill_color = int(colour[1:], 16)
        layer.frame_color = int(colour[1:], 16)
        layer.dither_pattern = 0
        layer.transparent = False
        view.insert_layer(view.end_layers(), layer)
    view.max_hier()
    view.zoom_fit()

    # The picture keeps the die's proportions.
    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: {args.png_file}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
