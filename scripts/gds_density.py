#!/usr/bin/env python3
"""Layer densities of a GDS against the SG13G2 density rules."""
import argparse
import json
import math
import os
import sys

import klayout.db as kdb

RULE_FILES = [
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
]

# Layers counted as the density deck counts them: (name, added layers, subtracted layers,
# global minimum, global maximum, window minimum, window maximum)
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    ("GatPoly", [(5, 0), (5, 22)], [], "GFil_g", None, None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], "M1_j", "M1_k", "MFil_h", "MFil_k"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], "TM1_c", "TM1_d", None, None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "TM2_c", "TM2_d", None, None),
]

PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def load_rules():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("gds_density: PDK_ROOT is not set")
    rules = {}
    for name in RULE_FILES:
        with open(os.path.join(pdk, name)) as file:
            rules.update(json.load(file)["drc_rules"])
    return rules


def region_of(layout, top, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def shapes_of(layout, top, spec):
    index = layout.find_layer(*spec)
    if index is None:
        return kdb.Region()
    return top.begin_shapes_rec(index)


# Chip area as the density deck chooses it: prBoundary, else the seal ring boundary, else the extent
def chip_region(layout, top):
    for spec, source in ((PR_BOUNDARY, "prBoundary"), (SEAL_BOUNDARY, "EdgeSeal.boundary")):
        region = region_of(layout, top, spec)
        if not region.is_empty():
            return region.merged(), source
    return kdb.Region(top.bbox()), "layout extent"


# Window origins along one axis: the deck's grid from the lower or left edge, and one more window
# flush with the upper or right edge when the grid stops short of it
def window_starts(length, size, step):
    if length <= size:
        return [0]
    count = 1 + (length - size) // step
    starts = [k * step for k in range(count)]
    if starts[-1] + size < length:
        starts.append(length - size)
    return starts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="copy of the table")
    args = parser.parse_args()

    rules = load_rules()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    chip, source = chip_region(layout, top)
    box = chip.bbox()
    width, height = box.width(), box.height()

    window = int(round(rules["MFil_h_w"] / dbu))
    if int(round(rules["AFil_g_w"] / dbu)) != window:
        sys.exit("gds_density: Activ and metal windows differ in size")
    step = window // 2
    xs = window_starts(width, window, step)
    ys = window_starts(height, window, step)

    # Tiles on the common divisor of every window edge, so that window areas are sums of tiles
    tile = math.gcd(step, window, width, height, *xs, *ys)
    if width // tile > 1000 or height // tile > 1000:
        sys.exit(f"gds_density: tile of {tile * dbu} um is too small for the die")

    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.frame = box.to_dtype(dbu)
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_origin(box.left * dbu, box.bottom * dbu)
    processor.input("chip", chip)

    # The processor holds its inputs by reference, so they are kept alive here until it has run
    inputs = []
    receivers = {"chip": TileAreas()}
    processor.output("chip_out", receivers["chip"])
    processor.queue("_output(chip_out, to_f(chip.area(_tile.bbox)))")
    for number, (name, added, removed, *_) in enumerate(LAYERS):
        terms = []
        for part, specs in (("a", added), ("r", removed)):
            names = []
            for k, spec in enumerate(specs):
                input_name = f"l{number}{part}{k}"
                inputs.append(shapes_of(layout, top, spec))
                processor.input(input_name, inputs[-1])
                names.append(input_name)
            terms.append(names)
        expression = "(" + " + ".join(terms[0]) + ")"
        if terms[1]:
            expression += " - (" + " + ".join(terms[1]) + ")"
        receivers[name] = TileAreas()
        processor.output(f"out{number}", receivers[name])
        processor.queue(f"_output(out{number}, to_f((({expression}) & chip).area(_tile.bbox)))")
    processor.execute("Layer density")

    def window_sum(areas, x, y):
        total = 0.0
        for ix in range(x // tile, (x + window) // tile):
            for iy in range(y // tile, (y + window) // tile):
                total += areas.get((ix, iy), 0.0)
        return total

    lines = []

    def emit(text=""):
        print(text)
        lines.append(text)

    chip_areas = receivers["chip"].areas
    chip_total = sum(chip_areas.values())
    emit(f"Chip area from {source}: {box.to_dtype(dbu)}, {chip_total * dbu * dbu / 1e6:.3f} mm2")
    emit(f"Windows: {window * dbu:.0f} x {window * dbu:.0f} um, step {step * dbu:.0f} um, "
         f"{len(xs)} x {len(ys)} positions")
    emit()
    emit(f"{'Layer':10s} {'Global':>8s} {'Limits':>13s} {'Worst low':>10s} {'Worst high':>10s} "
         f"{'Window limits':>14s}  Result")

    violations = 0
    for name, _, _, global_min, global_max, window_min, window_max in LAYERS:
        areas = receivers[name].areas
        density = sum(areas.values()) / chip_total
        low = rules[global_min]
        high = rules[global_max] if global_max else 1.0
        problems = []
        if density < low:
            problems.append(f"global {density:.2%} below {low:.0%}")
        if density > high:
            problems.append(f"global {density:.2%} above {high:.0%}")

        low_text = high_text = limit_text = "-"
        if window_min:
            ratios = []
            for x in xs:
                for y in ys:
                    ratio = window_sum(areas, x, y) / window_sum(chip_areas, x, y)
                    ratios.append((ratio, (box.left + x) * dbu, (box.bottom + y) * dbu))
            worst_low, worst_high = min(ratios), max(ratios)
            w_low, w_high = rules[window_min], rules[window_max]
            low_text = f"{worst_low[0]:.1%}"
            high_text = f"{worst_high[0]:.1%}"
            limit_text = f"{w_low:.0%}..{w_high:.0%}"
            ratio, x, y = worst_low
            if ratio < w_low:
                problems.append(f"window at ({x:.0f}, {y:.0f}) {ratio:.2%} below {w_low:.0%}")
            ratio, x, y = worst_high
            if ratio > w_high:
                problems.append(f"window at ({x:.0f}, {y:.0f}) {ratio:.2%} above {w_high:.0%}")

        limits = f"{low:.0%}..{high:.0%}" if global_max else f"min {low:.0%}"
        result = "; ".join(problems) if problems else "pass"
        emit(f"{name:10s} {density:8.1%} {limits:>13s} {low_text:>10s} {high_text:>10s} {limit_text:>14s}  {result}")
        violations += len(problems)

    emit()
    emit(f"DENSITY FAIL ({violations} violations)" if violations else "DENSITY PASS")
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
