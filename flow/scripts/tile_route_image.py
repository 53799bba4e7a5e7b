"""Picture of a routed GDS: M2 to M5 wires over the die, and M6 and M7 with --upper."""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, frame and fill colour, drawn bottom up
METALS = [
    ("M2", 20, 0x4060c0),
    ("M3", 30, 0x40a040),
    ("M4", 40, 0xc08020),
    ("M5", 50, 0xc03030),
]
UPPER = [
    ("M6", 60, 0x8040a0),
    ("M7", 70, 0x20a0a0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--upper", action="store_true")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, False)
    view.active_cellview_index = index
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    for _name, number, colour in METALS + (UPPER if args.upper else []):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(index).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
