#!/usr/bin/env python3
"""Picture of a metal-only change: eco_picture.py BEFORE.gds AFTER.gds OUT.png [--margin UM]

The drawing shapes of Metal1 to Metal5 and Via1 to Via4 are compared by XOR between the two files. The picture
shows the window around every difference, with the later layout's wiring pale and the shapes that differ in the
colour of their layer. Fill is left out. Fails if the two files do not differ. Needs the klayout module
($PYTHON_EXE).
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 layer, name, pale colour of the wiring, colour of a difference
LAYERS = [
    (8, "Metal1", 0xe8e8e8, 0x555555),
    (10, "Metal2", 0xd6e4f5, 0x1c5bb8),
    (19, "Via1", 0xe0e0e0, 0x000000),
    (30, "Metal3", 0xdcebd6, 0x38761d),
    (29, "Via2", 0xe0e0e0, 0x000000),
    (50, "Metal4", 0xf8e6d2, 0xd46f0a),
    (49, "Via3", 0xe0e0e0, 0x000000),
    (67, "Metal5", 0xf0dde8, 0xa61c6b),
    (66, "Via4", 0xe0e0e0, 0x000000),
]


def flat(layout, layer):
    index = layout.find_layer(layer, 0)
    region = db.Region()
    if index is not None:
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merged_semantics = True
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("png")
    parser.add_argument("--margin", type=float, default=15.0, help="um around the differences")
    parser.add_argument("--size", type=int, default=900, help="pixels of the longer side")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    dbu = layouts[1].dbu

    afters, differences = {}, {}
    box = db.Box()
    for layer, name, _, _ in LAYERS:
        before, after = flat(layouts[0], layer), flat(layouts[1], layer)
        difference = before ^ after
        afters[layer], differences[layer] = after, difference
        if not difference.is_empty():
            box += difference.bbox()
            print(f"{name}: {difference.count()} shapes differ, {difference.area() * dbu * dbu:.3f} um2")
    if box.empty():
        sys.exit("eco_picture.py: the two files have the same Metal1 to Metal5 and Via1 to Via4 drawing")
    window = box.enlarged(int(arguments.margin / dbu))
    print(f"window: {window.left * dbu:.1f} {window.bottom * dbu:.1f} {window.right * dbu:.1f} "
          f"{window.top * dbu:.1f} um")

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("eco")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    nodes = []
    for order, (layer, name, pale, strong) in enumerate(LAYERS):
        for kind, region, colour in (("wiring", afters[layer] & db.Region(window), pale),
                                     ("difference", differences[layer], strong)):
            number = 2 * order + (1 if kind == "difference" else 0) + 1
            index = picture.layer(number, 0)
            top.shapes(index).insert(region)
            nodes.append((number, colour, kind))
    view.show_layout(picture, True)
    view.clear_layers()
    # pale wiring first, differences on top
    for number, colour, kind in sorted(nodes, key=lambda node: (node[2] == "difference", node[0])):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        # a difference is drawn with a wide frame, so that a wire of 0.2 um shows at this scale
        properties.width = 3 if kind == "difference" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
    width, height = window.width(), window.height()
    scale = arguments.size / max(width, height)
    view.save_image(arguments.png, max(1, int(width * scale)), max(1, int(height * scale)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
