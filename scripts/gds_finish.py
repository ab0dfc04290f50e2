#!/usr/bin/env python3
"""Seal ring and density fill on the routed GDS, giving the hand-off GDS."""
import argparse
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as kdb

KIT = "ihp-sg13g2/libs.tech/klayout"
DIE_AREA = (189, 4)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DFPAD = (41, 0)
MACROS = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

# Fill on every layer keeps the Activ space to the seal ring (Seal.b)
SEAL_SPACE = 4.9


class Pattern:
    """One fill cell: shapes inside a footprint that tiles the plane at its own pitch."""

    def __init__(self, name, pitch, shapes):
        self.name = name
        self.pitch = pitch
        self.shapes = shapes

    # Smallest distance from a shape to the footprint edge, so that footprints kept d - margin
    # from an obstacle keep their shapes d from it
    def margin(self):
        width, height = self.pitch
        return min(min(x1, y1, width - x2, height - y2) for _, (x1, y1, x2, y2) in self.shapes)


class Fill:
    """A fill pass: patterns tried in turn, each in what the last left, and the obstacles with the space
    that every fill shape keeps from them."""

    def __init__(self, name, patterns, keepouts, outlines=False, macro_layers=()):
        self.name = name
        self.patterns = patterns
        self.keepouts = keepouts
        self.outlines = outlines
        self.macro_layers = macro_layers


def square(layer, pitch, size):
    offset = (pitch - size) / 2
    return Pattern(f"{layer[0]}_{size:g}", (pitch, pitch), [(layer, (offset, offset, offset + size, offset + size))])


# Metal fill keeps 0.42 um from drawn metal and from other fill (MFil.b and MFil.c). The wide-line space
# of Mn.f applies only above 10 um, so it does not bind here. None goes under the bond pads.
def metal_fill(name, number, patterns):
    drawing, filler = (number, 0), (number, 22)
    return Fill(name, patterns(filler),
                [(drawing, 0.42), (filler, 0.42), (TRANS, 1.0), ((number, 23), 0.0), ((number, 24), 0.0),
                 (NO_METAL_FILL, 0.0), (DFPAD, 3.0)],
                macro_layers=[drawing])


def top_metal_fill(name, number):
    drawing, filler = (number, 0), (number, 22)
    # 5 x 10 um bars at 3.05 um space, then 5 um squares (TMxFil.a to TMxFil.d). An exact 3.0 um space
    # gives off-grid spacing errors after rounding, as the PDK's own filler macro notes.
    space = 3.05
    half = space / 2
    bar = Pattern(f"{number}_bar", (5.0 + space, 10.0 + space), [(filler, (half, half, half + 5.0, half + 10.0))])
    return Fill(name, [bar, square(filler, 5.0 + space, 5.0)],
                [(drawing, space), (filler, space), (TRANS, 4.9), ((number, 23), 0.0), ((number, 24), 0.0),
                 (NO_METAL_FILL, 0.0), (DFPAD, space)],
                macro_layers=[drawing])


# Activ and GatPoly fill in one cell: a 3.4 um Activ square crossed by a 4 x 2.6 um GatPoly bar with 0.3 um
# end caps (GFil.j) on a 5 um pitch, then a 1.2 um square with a 1.8 x 0.8 um bar on a 2.6 um pitch.
# Spaces follow AFil.c to AFil.i, GFil.c to GFil.f and Pad.d1R.
FEOL = Fill(
    "Activ_GatPoly",
    [Pattern("feol_5", (5.0, 5.0), [((1, 22), (0.8, 0.8, 4.2, 4.2)), ((5, 22), (0.5, 1.2, 4.5, 3.8))]),
     Pattern("feol_2.6", (2.6, 2.6), [((1, 22), (0.7, 0.7, 1.9, 1.9)), ((5, 22), (0.4, 0.9, 2.2, 1.7))])],
    [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1),
     ((31, 0), 1.1), ((32, 0), 1.1), (TRANS, 1.1), ((46, 21), 1.5), ((1, 22), 0.42), ((5, 22), 0.8),
     ((1, 23), 0.0), ((5, 23), 0.0), (DFPAD, 11.2)],
    outlines=True)


# Metal1 to Metal3 take 3 um squares, then 1 um squares in what is left, both at the 0.42 um fill space
# (MFil.a1 and MFil.b), since the pin access and routing of the standard-cell strip leave only short gaps.
# Metal4 and Metal5 are already near 50 % from the SRAMs and the flow's own fill, so they take wider spaces to
# stay under Mn.k (60 %).
def dense(filler):
    return [square(filler, 3.42, 3.0), square(filler, 1.42, 1.0)]


def medium(filler):
    return [square(filler, 4.5, 3.0), square(filler, 1.8, 1.0)]


FILLS = [
    FEOL,
    metal_fill("Metal1", 8, dense),
    metal_fill("Metal2", 10, dense),
    metal_fill("Metal3", 30, dense),
    metal_fill("Metal4", 50, medium),
    metal_fill("Metal5", 67, medium),
    top_metal_fill("TopMetal1", 126),
    top_metal_fill("TopMetal2", 134),
]


class TileRegions(kdb.TileOutputReceiver):
    def __init__(self):
        self.regions = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.regions.setdefault((ix, iy), kdb.Region()).insert(obj)


def shapes_of(layout, cell, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return kdb.Region()
    return cell.begin_shapes_rec(index)


def seal_ring(die, dbu, path):
    kit = os.path.join(os.environ["PDK_ROOT"], KIT)
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
    box = die.to_dtype(dbu)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech/scripts/sealring.py"),
               "-rd", f"width={box.width():.3f}", "-rd", f"height={box.height():.3f}",
               "-rd", f"offset_x={box.left:.3f}", "-rd", f"offset_y={box.bottom:.3f}", "-rd", f"output={path}"]
    subprocess.run(command, env=env, check=True, stdout=subprocess.DEVNULL)
    seal = kdb.Layout()
    seal.read(path)
    cell = seal.cell("sealring")
    if cell is None or seal.find_layer(*EDGE_SEAL) is None:
        sys.exit("gds_finish: the PDK's sealring.py wrote no seal ring")
    return seal, cell


# Outlines of the cells placed in the top cell, apart from vias and the flow's fill
def placed_outlines(top):
    outlines = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
            continue
        outlines.insert(instance.bbox())
    return outlines.merged()


# Outlines of the SRAM macros, I/O cells and bond pads on the layers they draw. These cells are finished
# layouts, so their own layers are not filled over them.
def macro_outlines(layout, top, layers):
    outlines = kdb.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(MACROS):
            continue
        if any(layout.find_layer(*spec) is not None and not cell.bbox_per_layer(layout.find_layer(*spec)).empty()
               for spec in layers):
            outlines.insert(instance.bbox())
    return outlines.merged()


def fill_pass(layout, top, target, fill, frame, outlines, threads):
    dbu = layout.dbu
    first = fill.patterns[0]
    margin = min(pattern.margin() for pattern in fill.patterns)
    border = max(distance for _, distance in fill.keepouts) + 1.0

    # Tiles on a whole number of first-pattern pitches, so that its footprints never straddle a tile edge
    pitch_x, pitch_y = first.pitch
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = frame.bbox().to_dtype(dbu)
    processor.tile_size(pitch_x * max(1, round(200 / pitch_x)), pitch_y * max(1, round(200 / pitch_y)))
    processor.tile_origin(frame.bbox().left * dbu, frame.bbox().bottom * dbu)
    processor.tile_border(border, border)
    processor.input("frame", frame)

    # The processor holds its inputs by reference, so they are kept alive here until it has run
    inputs = []
    script = "var free = frame & _tile;"
    if fill.outlines:
        processor.input("outlines", outlines)
        script += " free = free - outlines;"
    if fill.macro_layers:
        inputs.append(macro_outlines(layout, top, fill.macro_layers))
        processor.input("macros", inputs[-1])
        script += " free = free - macros;"

    # Only obstacles near what is left of the tile are grown, which saves most of the work under the cells
    reach = int(round(border / dbu))
    script += f" var near = free.sized({reach});"
    terms = []
    for number, (spec, distance) in enumerate(fill.keepouts):
        name = f"k{number}"
        inputs.append(shapes_of(layout, top, spec))
        processor.input(name, inputs[-1])
        grow = int(round(max(distance - margin, 0.0) / dbu))
        terms.append(f"{name}.interacting(near).sized({grow})" if grow else name)

    receiver = TileRegions()
    processor.output("result", receiver)
    processor.queue(f"{script} _output(result, free - ({' + '.join(terms)}))")

    # Worker threads would otherwise bring the layout's bounding boxes up to date concurrently and crash
    layout.update()
    processor.execute(f"Fill {fill.name}")

    origin = frame.bbox().p1
    cells = []
    for pattern in fill.patterns:
        cell = layout.create_cell(f"{top.name}_FILL_{pattern.name}")
        for spec, box in pattern.shapes:
            cell.shapes(layout.layer(*spec)).insert(kdb.DBox(*box))
        cells.append(cell)

    for region in receiver.regions.values():
        for pattern, cell in zip(fill.patterns, cells):
            if region.is_empty():
                break
            width, height = (int(round(value / dbu)) for value in pattern.pitch)
            remaining = kdb.Region()
            target.fill_region(region, cell.cell_index(), kdb.Box(0, 0, width, height),
                               kdb.Vector(width, 0), kdb.Vector(0, height), None, remaining)
            region = remaining

    counts = dict.fromkeys((cell.cell_index() for cell in cells), 0)
    for instance in target.each_inst():
        if instance.cell_index in counts:
            counts[instance.cell_index] += instance.size()
    return list(counts.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = kdb.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_finish: {args.input} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    if layout.find_layer(*EDGE_SEAL) is not None and not top.bbox_per_layer(layout.find_layer(*EDGE_SEAL)).empty():
        sys.exit(f"gds_finish: {args.input} already has a seal ring")
    die_layer = layout.find_layer(*DIE_AREA)
    if die_layer is None or top.shapes(die_layer).is_empty():
        sys.exit(f"gds_finish: no die area (layer {DIE_AREA[0]}/{DIE_AREA[1]}) in the top cell of {args.input}")
    die = kdb.Region(top.shapes(die_layer)).bbox()
    print(f"{top.name}: die {die.to_dtype(dbu)}")

    outlines = placed_outlines(top)

    # Seal ring from the PDK's PCell, on the die outline
    with tempfile.TemporaryDirectory() as folder:
        seal, seal_cell = seal_ring(die, dbu, os.path.join(folder, "sealring.gds"))
        if layout.cell("sealring") is not None:
            sys.exit("gds_finish: the design already has a cell named sealring")
        ring = layout.create_cell("sealring")
        ring.copy_tree(seal_cell)
        top.insert(kdb.CellInstArray(ring.cell_index(), kdb.Trans()))
    edge_seal = kdb.Region(ring.begin_shapes_rec(layout.find_layer(*EDGE_SEAL))).merged()
    inside = kdb.Region([kdb.Polygon(list(polygon.each_point_hole(0)))
                         for polygon in edge_seal.each() if polygon.holes() > 0])
    print(f"seal ring: EdgeSeal inner edge {inside.bbox().to_dtype(dbu)}")

    # Fill into one cell, placed once in the top cell
    target = layout.create_cell(f"{top.name}_FILL")
    for fill in FILLS:
        margin = min(pattern.margin() for pattern in fill.patterns)
        frame = inside.sized(-int(round((SEAL_SPACE - margin) / dbu)))
        counts = fill_pass(layout, top, target, fill, frame, outlines, args.threads)
        summary = ", ".join(f"{count} x {pattern.name}" for pattern, count in zip(fill.patterns, counts))
        print(f"fill {fill.name}: {summary} ({time.time() - start:.0f} s)")
    top.insert(kdb.CellInstArray(target.cell_index(), kdb.Trans()))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)
    print(f"wrote {args.output} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
