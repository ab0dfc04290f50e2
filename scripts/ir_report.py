#!/usr/bin/env python3
"""Power split, static IR drop tables and drop maps of sign-off output folders, for doc/power.rst."""
import argparse
import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
DBU_PER_UM = 1000

POWER_SPLIT = [
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
]
POWER_GROUPS = [
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros (SRAM)"),
    ("pad_power_mw", "Pads"),
]


class InputError(Exception):
    pass


def field(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise InputError(f"{where}: field '{key}' is missing")
    return mapping[key]


def need_file(path):
    if not path.is_file():
        raise InputError(f"{path}: file is missing")
    return path


def item(check, name, where):
    for entry in field(check, "items", where):
        if entry.get("name") == name:
            return entry
    raise InputError(f"{where}: item '{name}' is missing")


def failing_text(check):
    texts = [entry["text"] for entry in check.get("items", []) if entry.get("status") not in ("pass", None)]
    return "; ".join(texts) or f"check status {check.get('status')}"


# Flow settings

def die_size():
    text = need_file(ROOT / "flow/config.mk").read_text()
    match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text, re.M)
    if not match:
        raise InputError("flow/config.mk: DIE_AREA is missing")
    x0, y0, x1, y1 = map(float, match.groups())
    return x1 - x0, y1 - y0


def drop_limit():
    path = need_file(ROOT / "signoff/bluffton.limits.toml")
    limits = tomllib.loads(path.read_text())
    return float(field(field(limits, "limits", path), "ir_drop_pct", path))


# Sign-off output

def read_power(folder, checks, where):
    check = checks.get("power")
    if check is None:
        return {"measured": False, "reason": "the power check was not part of this run"}
    if not check.get("figures"):
        return {"measured": False, "reason": failing_text(check)}

    figures = {}
    for key, _ in [("power_mw", ""), ("workload_ns", ""), ("workload_energy_nj", "")] + POWER_SPLIT + POWER_GROUPS:
        figures[key] = float(field(field(check["figures"], key, f"{where} power figures"), "value", where))

    total = item(check, "total", f"{where} power")["text"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise InputError(f"{where}: power item 'total' does not name its run, mode and corner: {total}")
    workload, mode, corner = match.groups()

    # Sign-off writes the split into report.json alone; power.log only carries the annotated pin count.
    log = need_file(folder / "power/power.log").read_text()
    pins = re.search(r"^PINS (\d+)", log, re.M)
    if "SCRIPT FINISHED" not in log or not pins:
        raise InputError(f"{folder / 'power/power.log'}: no finished power run")

    return {"measured": True, "status": check["status"], "figures": figures, "workload": workload,
            "mode": mode, "corner": corner, "pins": int(pins.group(1))}


def read_sources(path):
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([\d.]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources:
        raise InputError(f"{path}: supply voltage or feed points are missing")
    boxes = [[float(number) / DBU_PER_UM for number in box]
             for box in re.findall(r'"(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"', sources.group(1))]
    if not boxes:
        raise InputError(f"{path}: no feed points")
    return float(volts.group(1)), boxes


def read_voltages(path):
    columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != columns:
            raise InputError(f"{path}: header is not {','.join(columns)}")
        names, points = [], []
        for row in rows:
            if len(row) != 6:
                raise InputError(f"{path}: malformed row {row}")
            names.append(row[0].replace("\\", ""))
            points.append((float(row[3]), float(row[4]), float(row[5])))
    if not points:
        raise InputError(f"{path}: no rows")
    return names, np.array(points)


def read_rail(folder, check, net, where):
    csv_path = need_file(folder / f"ir/{net}.voltage.csv")
    volts, sources = read_sources(need_file(folder / f"ir/{net}.tcl"))
    log = need_file(folder / f"ir/{net}.log").read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    grid_power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
    if not supply or not grid_power:
        raise InputError(f"{folder / f'ir/{net}.log'}: supply voltage or total power is missing")
    supply = float(supply.group(1))

    names, points = read_voltages(csv_path)
    drop_mv = np.abs(points[:, 2] - supply) * 1000.0
    worst = float(drop_mv.max())

    text = item(check, f"drop/{net}", where)["text"]
    match = re.search(r"([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
    if not match:
        raise InputError(f"{where}: item drop/{net} gives no drop and place: {text}")
    reported = float(match.group(1))
    if abs(reported - worst) > 0.01:
        raise InputError(f"{csv_path}: worst drop {worst:.3f} mV, but report.json says {reported} mV")

    # Ties are common among neighbours on one rail; keep the point that sign-off names if it is among them.
    candidates = np.flatnonzero(drop_mv >= worst - 1e-6)
    index = candidates[0]
    for candidate in candidates:
        if names[candidate] == match.group(2):
            index = candidate
            break

    return {"net": net, "status": item(check, f"drop/{net}", where)["status"], "volts": volts,
            "worst_mv": worst, "worst_pct": worst / (volts * 1000.0) * 100.0,
            "x": float(points[index, 0]), "y": float(points[index, 1]), "instance": names[index],
            "grid_power_mw": float(grid_power.group(1)) * 1000.0, "sources": sources,
            "points": np.column_stack([points[:, :2], drop_mv])}


def read_ir(folder, checks, where):
    check = checks.get("ir")
    if check is None:
        return {"measured": False, "reason": "the IR check was not part of this run"}
    if not check.get("figures"):
        return {"measured": False, "reason": failing_text(check)}
    return {"measured": True, "rails": [read_rail(folder, check, net, where) for net in NETS]}


def read_run(folder):
    report_path = need_file(folder / "report.json")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path}: {error}")
    where = str(report_path)
    name = field(report, "name", where)
    checks = field(report, "checks", where)
    databases = [digest for path, digest in field(report, "inputs", where).items() if path.endswith(".odb")]
    if not databases:
        raise InputError(f"{where}: no database among the inputs")
    return {"folder": folder, "name": name, "label": name.rsplit("-", 1)[-1],
            "verdict": field(report, "verdict", where), "version": field(report, "version", where),
            "database": databases[0], "power": read_power(folder, checks, where),
            "ir": read_ir(folder, checks, where)}


# PNG drawing

FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "m": "00 00 1A 15 15 11 11", "u": "00 00 11 11 11 13 0D", ".": "00 00 00 00 00 0C 0C",
    ",": "00 00 00 00 0C 04 08", "%": "18 19 02 04 08 13 03", "-": "00 00 00 1F 00 00 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", ":": "00 0C 0C 00 0C 0C 00",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", "+": "00 04 04 1F 04 04 00",
    "_": "00 00 00 00 00 00 1F", " ": "00 00 00 00 00 00 00",
}
UNITS = {"mV", "mW", "um"}
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
SHADES = 200
WHITE, BLACK, GREY, PALE = SHADES, SHADES + 1, SHADES + 2, SHADES + 3


def palette():
    stops = np.array(VIRIDIS, dtype=float)
    positions = np.linspace(0.0, 1.0, len(stops))
    ramp = np.linspace(0.0, 1.0, SHADES)
    colours = np.column_stack([np.interp(ramp, positions, stops[:, channel]) for channel in range(3)])
    fixed = np.array([(255, 255, 255), (0, 0, 0), (128, 128, 128), (232, 232, 232)], dtype=float)
    return np.vstack([colours, fixed]).round().astype(np.uint8)


def text(image, x, y, string, scale=2, colour=BLACK):
    # Capitals only, except in units, where case carries meaning
    string = " ".join(word if word.strip(",.()") in UNITS else word.upper() for word in string.split(" "))
    for character in string:
        glyph = FONT.get(character, FONT[" "])
        for row, bits in enumerate(glyph.split()):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def frame(image, left, top, width, height, colour=BLACK, thickness=1):
    image[top:top + thickness, left:left + width] = colour
    image[top + height - thickness:top + height, left:left + width] = colour
    image[top:top + height, left:left + thickness] = colour
    image[top:top + height, left + width - thickness:left + width] = colour


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", colours.tobytes())
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    path.write_bytes(data)


def drop_raster(points, die, pixels):
    # Worst drop per pixel, then empty pixels between rows filled from their neighbours
    size = die / pixels
    column = np.clip((points[:, 0] / size[0]).astype(int), 0, pixels - 1)
    row = np.clip(((die[1] - points[:, 1]) / size[1]).astype(int), 0, pixels - 1)
    raster = np.full((pixels, pixels), np.nan)
    order = np.argsort(points[:, 2])
    raster[row[order], column[order]] = points[order, 2]

    padded = np.pad(raster, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + dy:1 + dy + pixels, 1 + dx:1 + dx + pixels]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    filled = np.sum(~np.isnan(neighbours), axis=0)
    holes = np.isnan(raster) & (filled >= 4)
    raster[holes] = np.nansum(neighbours, axis=0)[holes] / filled[holes]
    return raster


def tick_step(top):
    for step in (0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 50.0):
        if top / step <= 6:
            return step
    return 100.0


def draw_mode(run, die, limit_pct, path):
    rails = run["ir"]["rails"]
    volts = rails[0]["volts"]
    step = tick_step(max(rail["worst_mv"] for rail in rails))
    top = step * np.ceil(max(rail["worst_mv"] for rail in rails) / step)

    panel, margin, gap, title_height = 400, 24, 40, 70
    bar_left = margin + 2 * panel + 2 * gap
    width = bar_left + 24 + 150
    height = title_height + panel + 70
    image = np.full((height, width), WHITE, dtype=np.uint8)

    power = run["power"]
    title = f"{run['name']}: static drop at {rails[0]['grid_power_mw']:.1f} mW in the grid"
    if power["measured"]:
        title += f", {power['workload']} at {power['corner']}"
    text(image, margin, 12, title)
    text(image, margin, 38, f"limit {limit_pct:g} % of {volts:g} V = {limit_pct / 100 * volts * 1000:.1f} mV")

    for index, rail in enumerate(rails):
        left = margin + index * (panel + gap)
        raster = drop_raster(rail["points"], np.array(die), panel)
        shades = np.clip(raster / top * (SHADES - 1), 0, SHADES - 1)
        tile = np.where(np.isnan(raster), PALE, np.nan_to_num(shades)).astype(np.uint8)
        image[title_height:title_height + panel, left:left + panel] = tile
        frame(image, left, title_height, panel, panel)

        for x0, y0, x1, y1 in rail["sources"]:
            column0, column1 = int(x0 / die[0] * panel), int(np.ceil(x1 / die[0] * panel))
            row0, row1 = int((die[1] - y1) / die[1] * panel), int(np.ceil((die[1] - y0) / die[1] * panel))
            image[title_height + row0:title_height + row1 + 1, left + column0:left + column1 + 1] = BLACK

        # Worst point: ring in black with a white inner edge, so it shows on every shade
        centre_x = left + int(rail["x"] / die[0] * panel)
        centre_y = title_height + int((die[1] - rail["y"]) / die[1] * panel)
        rows, columns = np.ogrid[:height, :width]
        distance = np.hypot(rows - centre_y, columns - centre_x)
        image[(distance >= 7) & (distance < 9)] = WHITE
        image[(distance >= 9) & (distance < 11)] = BLACK

        label = f"{rail['net']} worst {rail['worst_mv']:.2f} mV ({rail['worst_pct']:.2f} %)"
        text(image, left, title_height + panel + 10, label)
        text(image, left, title_height + panel + 34, f"at {rail['x']:.0f}, {rail['y']:.0f} um")

    for row in range(panel):
        image[title_height + row, bar_left:bar_left + 24] = int((panel - 1 - row) / (panel - 1) * (SHADES - 1))
    frame(image, bar_left, title_height, 24, panel)
    value = 0.0
    while value <= top + 1e-9:
        row = title_height + panel - 1 - int(value / top * (panel - 1))
        image[row, bar_left + 24:bar_left + 30] = BLACK
        text(image, bar_left + 34, max(row - 7, 0), f"{value:g} mV {value / (volts * 10):.2f} %", scale=1)
        value += step
    text(image, bar_left, title_height - 30, "drop", scale=2)

    text(image, margin, height - 16, f"die {die[0]:g} um square, black squares: pads that feed the net, "
         "ring: worst point, grey: no supply pin", scale=1)
    write_png(path, image, palette())


# Document

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + rows:
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def document(runs, limit_pct, command, notes, pictures):
    lines = [
        f".. Generated by scripts/ir_report.py; do not edit. Command: {command}",
        "",
        "Power and static IR drop",
        "========================",
        "",
        "These are the power and static IR drop figures of the sign-off runs on the final netlist and the routed",
        "database with extracted parasitics. Power is computed on each mode's workload, and the static drop of each",
        "rail is solved at that power with the supply pads of the rail as ideal sources. Sign-off splits the",
        "power two ways, by kind and by cell group, and each split adds up to the total.",
        f"The limit is 2 % at 1.25 times the workload's power, which is {limit_pct:g} % at the workload's power.",
        "",
        "Runs",
        "----",
        "",
    ]
    rows = []
    for run in runs:
        rows.append([run["label"], f"``{run['folder'].name}``", f"``{run['name']}``, sign-off {run['version']}",
                     run["verdict"], f"``{run['database'][:12]}``"])
    lines += table(["Mode", "Output folder", "Report", "Verdict", "Database (sha256)"], rows)
    lines += ["The report names no run of its own, so a run is identified by its output folder, its name and the",
              "hash of the database that it signed off.", ""]

    lines += ["Power", "-----", ""]
    for run in runs:
        power = run["power"]
        heading = f"{run['label']}"
        lines += [heading, "~" * len(heading), ""]
        if not power["measured"]:
            lines += [f"Not measured. The sign-off run ``{run['folder'].name}`` reports: {power['reason']}.", ""]
            continue
        figures = power["figures"]
        total = figures["power_mw"]
        lines += [f"Run ``{run['folder'].name}``, workload ``{power['workload']}`` of "
                  f"{number(figures['workload_ns'] / 1000.0, 1)} us in mode ``{power['mode']}`` at "
                  f"``{power['corner']}``, {number(figures['workload_energy_nj'] / 1000.0, 2)} uJ, "
                  f"activity on {power['pins']:,} pins.", ""]
        rows = [[split, label, number(figures[key], 3), number(figures[key] / total * 100.0, 1)]
                for split, parts in (("by kind", POWER_SPLIT), ("by cell group", POWER_GROUPS))
                for key, label in parts]
        rows.append(["", "**Total**", f"**{number(total, 3)}**", "100.0"])
        lines += table(["Split", "Part", "mW", "Share (%)"], rows, [20, 30, 15, 15])

    lines += ["Static IR drop", "--------------", ""]
    rows, absent = [], []
    for run in runs:
        ir = run["ir"]
        if not ir["measured"]:
            rows.append([run["label"], ", ".join(NETS), "not measured", "not measured", "not measured", "none",
                         f"``{run['folder'].name}``"])
            absent.append(f"Not measured in {run['label']}. The sign-off run ``{run['folder'].name}`` reports: "
                          f"{ir['reason']}.")
            continue
        for rail in ir["rails"]:
            verdict = "pass" if rail["worst_pct"] <= limit_pct else "**over the limit**"
            rows.append([run["label"], rail["net"], number(rail["worst_mv"], 2),
                         f"{number(rail['worst_pct'], 3)} ({verdict})", number(rail["worst_pct"] * 1.25, 3),
                         f"({rail['x']:.1f}, {rail['y']:.1f}) um, ``{rail['instance']}``",
                         f"``{run['folder'].name}``, {number(rail['grid_power_mw'], 1)} mW in the grid"])
    lines += table(["Mode", "Rail", "Worst drop (mV)", f"Worst drop (%), limit {limit_pct:g}",
                    "At 1.25 times the power (%), limit 2", "Worst point", "Run"],
                   rows, [8, 6, 10, 14, 12, 30, 20])
    lines += ["Percentages are of the 1.2 V supply. The grid carries the workload's power less the pads' own, which",
              "the pad supplies deliver. The static drop grows in proportion to the current, so the fifth column",
              "is the fourth times 1.25.", ""]
    for sentence in absent:
        lines += [sentence, ""]

    if notes:
        lines += [f".. include:: {notes}", ""]

    for run, picture in pictures:
        lines += [f".. figure:: {picture}", "",
                  f"   Static drop of VDD (left) and VSS (right) in run ``{run['folder'].name}``.", ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders, e.g. build/signoff/bluffton-func")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc/power.rst")
    parser.add_argument("--pictures", type=Path, default=ROOT / "doc", help="folder of the ir_MODE.png maps")
    parser.add_argument("--notes", default="power_notes.rst", help="file included after the tables, '' for none")
    parser.add_argument("--allow-missing", action="store_true",
                        help="exit 0 when a mode has no power or IR figures; they are listed as not measured")
    arguments = parser.parse_args()

    try:
        die = die_size()
        limit_pct = drop_limit()
        runs = []
        for folder in arguments.folders:
            if not folder.is_dir():
                raise InputError(f"{folder}: not a folder")
            runs.append(read_run(folder))
    except InputError as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 2

    labels = [run["label"] for run in runs]
    if len(set(labels)) != len(labels):
        print(f"ir_report: two folders give the same mode: {', '.join(labels)}", file=sys.stderr)
        return 2

    pictures = []
    arguments.pictures.mkdir(parents=True, exist_ok=True)
    for run in runs:
        if run["ir"]["measured"]:
            path = arguments.pictures / f"ir_{run['label']}.png"
            draw_mode(run, die, limit_pct, path)
            pictures.append((run, os.path.relpath(path.resolve(), arguments.doc.resolve().parent)))
            print(f"ir_report: {path} ({path.stat().st_size // 1024} kB)")

    command = " ".join(["python3 scripts/ir_report.py"] + sys.argv[1:])
    arguments.doc.write_text(document(runs, limit_pct, command, arguments.notes, pictures))
    print(f"ir_report: {arguments.doc}")

    for run in runs:
        for kind in ("power", "ir"):
            if run[kind]["measured"]:
                continue
            print(f"ir_report: {run['folder']}: {kind} not measured: {run[kind]['reason']}", file=sys.stderr)

    missing = [run["folder"].name for run in runs if not (run["power"]["measured"] and run["ir"]["measured"])]
    over = [f"{run['label']} {rail['net']}" for run in runs if run["ir"]["measured"]
            for rail in run["ir"]["rails"] if rail["worst_pct"] > limit_pct]
    if over:
        print(f"ir_report: drop over {limit_pct:g} %: {', '.join(over)}", file=sys.stderr)
        return 1
    if missing and not arguments.allow_missing:
        print(f"ir_report: not measured in {', '.join(missing)}; --allow-missing lists them and exits 0",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
