#!/usr/bin/env python3
"""Layers on which two GDS files differ: gds_layer_diff.py BEFORE.gds AFTER.gds [--report FILE]

Each layer and datatype of the top cell is flattened in both files and compared by XOR. Prints a table of the
layers that differ, with the area and the number of polygons of the difference, and the layers that are the same.
Needs the klayout module ($PYTHON_EXE).
"""
import argparse
import sys

import klayout.db as db

# IHP SG13G2 drawing layers of the metal and via masks, with the datatypes of drawing, pin and fill shapes
MASKS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
DATATYPES = {0: "drawing", 2: "pin", 22: "fill"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="copy of the table")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("gds_layer_diff.py: no layers")

    lines = [f"{'layer':20s} {'difference um2':>15s} {'polygons':>9s}"]
    differing = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            region.merged_semantics = True
            regions.append(region)
        regions[0].threads = arguments.threads
        difference = regions[0] ^ regions[1]
        name = f"{MASKS.get(layer, layer)}/{DATATYPES.get(datatype, datatype)}"
        if difference.is_empty():
            continue
        area = difference.area() / 1e6
        differing.append(name)
        lines.append(f"{name:20s} {area:15.3f} {difference.count():9d}")
    same = [f"{MASKS[layer]}/{DATATYPES.get(datatype, datatype)}" for layer, datatype in sorted(keys)
            if layer in MASKS and f"{MASKS[layer]}/{DATATYPES.get(datatype, datatype)}" not in differing]
    lines.append("")
    lines.append(f"layers that differ: {len(differing)}")
    lines.append("metal and via layers that are the same: " + (" ".join(same) if same else "none"))
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
