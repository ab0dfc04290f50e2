#!/usr/bin/env python3
"""Pins of the hand-off LEF and Liberty views against the final netlist's top ports and pad ring."""
import argparse
import difflib
import re
import sys
from pathlib import Path

TOP = "bluffton_chip"
PADS = 72
CORNERS = ["slow", "typ", "fast"]

# Pad cells of the ring
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "power"),
    "sg13g2_IOPadVss": ("VSS", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground"),
}
SIGNAL_PADS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut4mA": "output",
    "sg13g2_IOPadOut16mA": "output",
    "sg13g2_IOPadOut30mA": "output",
    "sg13g2_IOPadTriOut4mA": "output",
    "sg13g2_IOPadTriOut16mA": "output",
    "sg13g2_IOPadTriOut30mA": "output",
    "sg13g2_IOPadInOut4mA": "inout",
    "sg13g2_IOPadInOut16mA": "inout",
    "sg13g2_IOPadInOut30mA": "inout",
}


class CannotRun(Exception):
    pass


def read(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path.read_text(errors="replace")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# Netlist
def netlist_pins(path, findings):
    text = read(path)
    match = re.search(rf"^module\s+{TOP}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} holds no module {TOP}")
    body = match.group(1)

    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(declaration, body, re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise CannotRun(f"{path}: module {TOP} has no ports")

    pads = re.findall(r"^\s*(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S)
    if len(pads) != PADS:
        findings.append(f"{path.name}: {len(pads)} pad cells in the ring, not {PADS}")

    supplies = {}
    padded = {}
    for cell, instance, connections in pads:
        if cell in SUPPLY_PADS:
            net, kind = SUPPLY_PADS[cell]
            supplies[net] = kind
            continue
        if cell not in SIGNAL_PADS:
            findings.append(f"{path.name}: pad {instance} is a {cell}, of no known kind")
            continue
        pad = re.search(r"\.pad\(\s*(\\\S+\s|[^\s)]+)\s*\)", connections)
        if not pad:
            findings.append(f"{path.name}: pad {instance} has nothing on its pad pin")
            continue
        port = pad.group(1).strip().lstrip("\\")
        if port not in ports:
            findings.append(f"{path.name}: pad {instance} drives {port}, which is no top port")
            continue
        padded.setdefault(port, []).append(instance)
        if SIGNAL_PADS[cell] != ports[port]:
            findings.append(f"{path.name}: pad {instance} ({cell}) sits on the {ports[port]} port {port}")
    for port in ports:
        count = len(padded.get(port, []))
        if count != 1:
            findings.append(f"{path.name}: port {port} has {count} pads")

    pins = {name: ("input", kind) for name, kind in supplies.items()}
    pins.update({name: (direction, "signal") for name, direction in ports.items()})
    return pins


# LEF
def lef_pins(path):
    text = re.sub(r"#.*", "", read(path))
    match = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} holds no MACRO {TOP}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        direction = direction.group(1).lower() if direction else "none"
        use = use.group(1).lower() if use else "signal"
        pins[name] = (direction, use if use in ("power", "ground") else "signal")
    return pins


# Liberty
def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    stack = []
    types = {}
    groups = []
    for match in token.finditer(text):
        if match.group(1):
            parent = stack[-1] if stack else None
            group = {"kind": match.group(1), "name": match.group(2), "attributes": {}, "parent": parent}
            stack.append(group)
            groups.append(group)
        elif match.group(0) == "}":
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
        elif stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    if stack:
        raise CannotRun(f"{path}: unbalanced braces")

    cells = [group for group in groups if group["kind"] == "cell" and group["name"] == TOP]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells named {TOP}")
    cell = cells[0]
    for group in groups:
        if group["kind"] == "type":
            types[group["name"]] = group["attributes"]

    pins = {}
    for group in groups:
        parent = group["parent"]
        attributes = group["attributes"]
        if group["kind"] == "pg_pin" and parent is cell:
            kind = "ground" if "ground" in attributes.get("pg_type", "") else "power"
            pins[group["name"]] = ("input", kind)
        elif group["kind"] == "pin" and parent is cell:
            pins[group["name"]] = (attributes.get("direction", "none"), None)
        elif group["kind"] == "bus" and parent is cell:
            members = [member for member in groups if member["kind"] == "pin" and member["parent"] is group]
            if members:
                for member in members:
                    direction = member["attributes"].get("direction", attributes.get("direction", "none"))
                    pins[member["name"]] = (direction, "signal")
            else:
                width = types.get(attributes.get("bus_type"), {})
                for bit in bits(group["name"], width.get("bit_from"), width.get("bit_to")):
                    pins[bit] = (attributes.get("direction", "none"), "signal")
    return pins


def same(expected, found):
    return expected[0] == found[0] and found[1] in (None, expected[1])


def compare(view, expected, found, findings, supplies_optional):
    # A Liberty view may leave the supplies out, and a plain pin there tells no supply from a signal.
    supplies = {name for name, way in expected.items() if way[1] != "signal"}
    carries = not supplies_optional or any(kind in ("power", "ground") or name in supplies
                                           for name, (_, kind) in found.items())
    carried = {name: way for name, way in expected.items() if name not in supplies or carries}
    missing = sorted(set(carried) - set(found))
    extra = sorted(set(found) - set(expected))
    for name in list(missing):
        alike = [other for other in extra if same(expected[name], found[other])]
        close = difflib.get_close_matches(name, alike, n=1, cutoff=0.6)
        if close:
            findings.append(f"{view}: pin {name} is renamed to {close[0]}")
            missing.remove(name)
            extra.remove(close[0])
    findings += [f"{view}: pin {name} ({' '.join(expected[name])}) is missing" for name in missing]
    findings += [f"{view}: pin {name} is extra, no port of the netlist" for name in extra]
    for name in sorted(set(carried) & set(found)):
        if not same(expected[name], found[name]):
            stated = " ".join(way for way in found[name] if way)
            findings.append(f"{view}: pin {name} is {stated} in the view, {' '.join(expected[name])} in the netlist")
    return sum(1 for name in set(carried) & set(found) if same(expected[name], found[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    findings = []
    try:
        expected = netlist_pins(arguments.views / f"{TOP}.v", findings)
        views = {f"{TOP}.lef": (lef_pins(arguments.views / f"{TOP}.lef"), False)}
        for corner in arguments.corners:
            name = f"{TOP}_{corner}.lib"
            views[name] = (liberty_pins(arguments.views / name), True)
    except CannotRun as error:
        print(f"Views check cannot run: {error}")
        return 2

    supplies = sorted(name for name, (_, kind) in expected.items() if kind != "signal")
    print(f"{TOP}.v: {len(expected) - len(supplies)} signal ports, supplies {' '.join(supplies)} on the pad ring")
    for view, (found, supplies_optional) in views.items():
        matched = compare(view, expected, found, findings, supplies_optional)
        print(f"{view}: {len(found)} pins, {matched} match the netlist")

    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"Views check failed: {len(findings)} finding{'s' if len(findings) > 1 else ''}")
        return 1
    print(f"Views check passed: {len(views)} views against {len(expected)} pins of {PADS} pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
