"""Placement picture from the outlines that dump_placement.tcl writes."""

import argparse

import klayout.db as db
import klayout.lay as lay

# drawing order and colours: keep-outs, macros, cells, flops, pins
STYLE = {
    "keepout": (1, 0xf0c040, 0xf0c040, 1),
    "ram": (2, 0x408040, 0xa0d0a0, 1),
    "tile": (3, 0x303080, 0xc8d0f0, 1),
    "cell": (4, 0x808080, 0x808080, 1),
    "flop": (5, 0xc04040, 0xc04040, 1),
    "pin": (6, 0xd00000, 0xd00000, 1),
    "supply": (7, 0x000000, 0x000000, 1),
    "die": (8, 0x000000, 0xffffff, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(number, 0) for kind, (number, *_rest) in STYLE.items()}
    die = None
    with open(args.boxes) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            x0, y0, x1, y1 = (int(value) for value in corners)
            if kind == "die":
                die = (x0, y0, x1, y1)
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for kind, (number, frame, fill, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = 0 if dither else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
