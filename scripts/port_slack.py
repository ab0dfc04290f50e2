#!/usr/bin/env python3
"""Worst slack of the port paths of each link, per mode and corner, from a sign-off output folder."""
import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Port groups: (title, direction, port patterns)
LINKS = {
    "func": [
        ("West link", "input", ["west_data*", "west_frame"]),
        ("East link", "output", ["east_data*", "east_frame"]),
        ("SPI inputs", "input", ["spi_mosi", "spi_cs_n"]),
        ("SPI output", "output", ["spi_miso"]),
        ("BIST results", "output", ["test_bist_done", "test_bist_fail"]),
    ],
    "tester": [
        ("West pads (scan inputs)", "input", ["west_data*"]),
        ("East pads (scan outputs)", "output", ["east_data*"]),
        ("Other tester inputs", "input", ["west_frame", "spi_mosi", "spi_cs_n"]),
        ("Other tester outputs", "output", ["east_frame", "spi_miso", "test_bist_done", "test_bist_fail"]),
    ],
}
GROUPS_OF_MODE = {"func": "func", "bist": "func", "shift": "tester", "capture": "tester"}
CHECKS = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold",
          "recovery": "recovery", "removal": "removal"}
ORDER = ["setup", "hold", "recovery", "removal"]


class InputError(Exception):
    pass


def corners():
    path = ROOT / "signoff/bluffton.toml"
    if not path.is_file():
        raise InputError(f"{path}: file is missing")
    names = [corner.get("name") for corner in tomllib.loads(path.read_text()).get("corner", [])]
    if not names or None in names:
        raise InputError(f"{path}: no corners")
    return names


def read_run(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: file is missing")
    report = json.loads(path.read_text())
    for key in ("name", "verdict", "version", "inputs", "checks"):
        if key not in report:
            raise InputError(f"{path}: field '{key}' is missing")
    if "slack" not in report["checks"]:
        raise InputError(f"{path}: the run has no slack check")
    databases = [digest for name, digest in report["inputs"].items() if name.endswith(".odb")]
    if not databases:
        raise InputError(f"{path}: no database among the inputs")
    return report["name"], report["verdict"], report["version"], databases[0]


def read_table(path):
    if not path.is_file():
        raise InputError(f"{path}: file is missing")
    ports, delays, slacks = {}, [], []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            delays.append(fields[2:])
        elif fields[0] == "slack":
            if len(fields) < 7:
                raise InputError(f"{path}: short slack row: {line}")
            slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not ports or not slacks:
        raise InputError(f"{path}: no ports or no slack rows")
    return ports, delays, slacks


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def budget(delays, patterns):
    # "max 4.5 ns, min 0 ns against west_clk" from the SDC as read; several clocks or values are listed
    found = {}
    for fields in delays:
        port = fields[-1].removeprefix("ports:")
        if not matches(port, patterns):
            continue
        value = float(fields[0])
        clock = fields[fields.index("-clock") + 1].removeprefix("clocks:") if "-clock" in fields else "none"
        if "-clock_fall" in fields:
            clock += " falling"
        sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
        for side in sides:
            found.setdefault((clock, side), set()).add(value)
    parts = []
    for clock in sorted({clock for clock, _ in found}):
        values = [f"{side} {', '.join(f'{value:g}' for value in sorted(found[(clock, side)]))} ns"
                  for side in ("max", "min") if (clock, side) in found]
        parts.append(f"{' / '.join(values)} on ``{clock}``")
    return "; ".join(parts) or "none"


def pin_kind(pin):
    if pin.endswith("/SCD"):
        return "scan data pins"
    if pin.endswith(("/RESET_B", "/SET_B")):
        return "reset pins"
    return "data pins"


def collect(folder, mode, corner_names):
    rows = {}
    budgets = {}
    for corner in corner_names:
        ports, delays, slacks = read_table(folder / "timing" / mode / corner / "sta.tsv")
        for title, direction, patterns in LINKS[GROUPS_OF_MODE[mode]]:
            members = [port for port, kind in ports.items() if kind == direction and matches(port, patterns)]
            if not members:
                raise InputError(f"{folder / 'timing' / mode / corner}: no {direction} port matches {patterns}")
            budgets[title] = budget(delays, patterns)
            for role, slack, end, start in slacks:
                check = CHECKS.get(role)
                if check is None:
                    continue
                if direction == "input" and start in members:
                    key = (title, f"{check}, {pin_kind(end)}")
                elif direction == "output" and end in members:
                    key = (title, check)
                else:
                    continue
                best = rows.setdefault(key, {})
                if corner not in best or slack < best[corner][0]:
                    best[corner] = (slack, start, end)
    return rows, budgets


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for cells in [header] + rows:
        for index, cell in enumerate(cells):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder with timing/, e.g. build/signoff/bluffton-func")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"], choices=sorted(GROUPS_OF_MODE))
    parser.add_argument("--out", type=Path, default=ROOT / "doc/port_slack.rst")
    arguments = parser.parse_args()

    try:
        corner_names = corners()
        name, verdict, version, database = read_run(arguments.folder)
        results = {mode: collect(arguments.folder, mode, corner_names) for mode in arguments.modes}
    except InputError as error:
        print(f"port_slack: {error}", file=sys.stderr)
        return 2

    lines = [f".. Generated by scripts/port_slack.py; do not edit. Command: "
             f"{' '.join(['python3 scripts/port_slack.py'] + sys.argv[1:])}", "",
             f"Slack in ns of sign-off run ``{arguments.folder.name}`` (report ``{name}``, sign-off {version}, "
             f"verdict {verdict}, database ``{database[:12]}``), on the extracted routed design with the board "
             "loads and drivers of the SDC. Inputs are split by the pin that the path ends at, since a west pad "
             "also feeds the head of a scan chain. Sign-off keeps the worst path to each endpoint, and the worst "
             "path is given at the corner of the lowest slack.", ""]
    negative = []
    for mode in arguments.modes:
        rows, budgets = results[mode]
        lines += [f"Mode ``{mode}``:", ""]
        body = []
        for title, _, _ in LINKS[GROUPS_OF_MODE[mode]]:
            checks = sorted((check for group, check in rows if group == title),
                            key=lambda check: (ORDER.index(check.split(",")[0]), check))
            for check in checks:
                by_corner = rows[(title, check)]
                missing = [corner for corner in corner_names if corner not in by_corner]
                if missing:
                    print(f"port_slack: {mode} {title} {check}: no path at {', '.join(missing)}", file=sys.stderr)
                    return 2
                worst_corner = min(corner_names, key=lambda corner: by_corner[corner][0])
                slack, start, end = by_corner[worst_corner]
                if any(by_corner[corner][0] < 0 for corner in corner_names):
                    negative.append(f"{mode} {title} {check}")
                body.append([title, budgets[title], check] +
                            [f"{by_corner[corner][0]:+.3f}" for corner in corner_names] +
                            [f"``{start}`` to ``{end}``"])
        lines += table(["Ports", "Budget (SDC)", "Check"] + [f"``{corner}``" for corner in corner_names]
                       + ["Worst path"], body, [12, 22, 12] + [8] * len(corner_names) + [30])

    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"port_slack: {arguments.out}")
    if negative:
        print(f"port_slack: negative slack: {', '.join(negative)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
