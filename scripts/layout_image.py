import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "DIE": (0xffffff, 0x000000, 1),
    "MACRO": (0xb8b8b8, 0x202020, 2),
    "CELL": (0x6070d0, 0x6070d0, 3),
    "TAP": (0x40a040, 0x40a040, 4),
    "M3": (0x20a020, 0x20a020, 5),
    "M4": (0xd08000, 0xd08000, 6),
    "M5": (0x9030c0, 0x9030c0, 7),
    "M6": (0x00a0a0, 0x00a0a0, 8),
    "M7": (0xa0a000, 0xa0a000, 9),
    "M8": (0x707070, 0x707070, 10),
    "M9": (0xa0a0a0, 0xa0a0a0, 11),
    "PIN": (0xff0000, 0xff0000, 12),
    "CLOCK_CELL": (0xe02020, 0xe02020, 13),
    "CLOCK_WIRE": (0xe08000, 0xe08000, 14),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py SHAPES PNG")
    shapes_path, png_path = sys.argv[1], sys.argv[2]

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for name, (_, _, number) in STYLES.items():
        layers[name] = layout.layer(db.LayerInfo(number, 0, name))
    with open(shapes_path) as shapes:
        for line in shapes:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in layers:
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = properties.source_name or properties.name
        if name in STYLES:
            properties.fill_color, properties.frame_color, _ = STYLES[name]
            properties.dither_pattern = 0 if name not in ("DIE",) else 1
            properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png_path, 1600, int(1600 * box.height() / max(box.width(), 1e-3)))


main()
