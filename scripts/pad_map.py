"""doc/pad_map.rst from the pad ring of a routed database."""
import os
import re
import sys
import textwrap

import odb

# Use in func, shift, capture and bist (specification: Clocks, Resets, Test modes; interface description: Ports)
USES = {
    "core_clk": ("core clock, 118 MHz", "test clock, 25 ns, gated into the four shift clocks",
                 "test clock, 25 ns, capture pulses", "core clock, 118 MHz"),
    "rst_n": ("chip reset", "resets every flop directly", "resets every flop directly", "chip reset"),
    "west_clk": ("west link clock, 100 MHz", "not used, a group clock replaces it",
                 "not used, a group clock replaces it", "ignored, link in reset"),
    "west_frame": ("west frame strobe", "tester input", "tester input", "ignored, link in reset"),
    "west_data[k]": ("west byte, bit k", "scan-in of chain k", "scan-in of chain k", "ignored, link in reset"),
    "east_clk": ("east clock, core_clk / 2", "group 3 clock, not sampled",
                 "core_clk through group 3, not sampled", "east clock, core_clk / 2"),
    "east_frame": ("east frame strobe", "strobed by the tester", "strobed by the tester", "low, event path in reset"),
    "east_data[k]": ("east byte, bit k", "scan-out of chain k", "scan-out of chain k", "low, event path in reset"),
    "east_busy": ("receiver busy, asynchronous", "not used", "not used", "no effect, event path in reset"),
    "spi_sclk": ("SPI clock", "not used, a group clock replaces it", "not used, a group clock replaces it",
                 "SPI clock"),
    "spi_cs_n": ("SPI select", "tester input, SPI reset blocked", "tester input, SPI reset blocked", "SPI select"),
    "spi_mosi": ("SPI data in", "tester input", "tester input", "SPI data in"),
    "spi_miso": ("SPI data out", "strobed by the tester", "strobed by the tester", "SPI data out (STATUS, BIST_FAIL)"),
    "test_mode": ("held low", "held high", "held high", "held low"),
    "test_scan_en": ("held low", "held high", "held low", "held low"),
    "test_bist_en": ("held low", "held low", "held low", "high, BIST request, asynchronous"),
    "test_bist_done": ("result of the last BIST run", "strobed by the tester", "strobed by the tester", "BIST done"),
    "test_bist_fail": ("result of the last BIST run", "strobed by the tester", "strobed by the tester",
                       "BIST found a fault"),
    "test_spare[k]": ("spare input, read in SPARE", "not used", "not used", "spare input, read in SPARE"),
    "VDD": ("core supply",) * 4,
    "VSS": ("core ground",) * 4,
    "IOVDD": ("I/O supply",) * 4,
    "IOVSS": ("I/O ground",) * 4,
}
EDGES = ["west", "east", "north", "south"]


def uses(net):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and f"{match[1]}[k]" in USES:
        return [use.replace(" k", f" {match[2]}") for use in USES[f"{match[1]}[k]"]]
    if net not in USES:
        sys.exit(f"pad_map: no use listed for {net}")
    return list(USES[net])


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def inside(box, outer):
    return outer[0] <= box[0] and box[2] <= outer[2] and outer[1] <= box[1] and box[3] <= outer[3]


database_path, output_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
unit = block.getDbUnitsPerMicron()

# Bond pads and the ports on them
bond_pads = {}
for instance in block.getInsts():
    if instance.getMaster().getName().startswith("bondpad"):
        bond_pads[instance.getName()] = corners(instance.getBBox())
ports = []
for port in block.getBTerms():
    for pin in port.getBPins():
        for box in pin.getBoxes():
            ports.append((port, corners(box)))

# Pads
rows = []
for instance in block.getInsts():
    cell = instance.getMaster()
    if not cell.getName().startswith("sg13g2_IOPad"):
        continue
    name = instance.getName()
    bond = bond_pads.get(f"IO_BOND_{name}")
    if bond is None:
        sys.exit(f"pad_map: pad {name} has no bond pad IO_BOND_{name}")
    found = {port.getName(): port for port, box in ports if inside(box, bond)}
    if len(found) != 1:
        sys.exit(f"pad_map: bond pad of {name} carries the ports {sorted(found) or 'none'}")
    port = next(iter(found.values()))
    signal = port.getSigType() == "SIGNAL"
    pad_pin = instance.findITerm("pad")
    pad_net = pad_pin.getNet() if pad_pin else None
    if signal and (pad_net is None or pad_net.getName() != port.getNet().getName()):
        sys.exit(f"pad_map: the pad pin of {name} is not on {port.getName()}")

    cell_box = corners(instance.getBBox())
    x = (cell_box[0] + cell_box[2]) / 2
    y = (cell_box[1] + cell_box[3]) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    centre_x = ((bond[0] + bond[2]) / 2 - die.xMin()) / unit
    centre_y = ((bond[1] + bond[3]) / 2 - die.yMin()) / unit
    direction = port.getIoType().lower() if signal else port.getSigType().lower()
    along = centre_y if edge in ("west", "east") else centre_x
    rows.append((EDGES.index(edge), along, edge, f"{centre_x:.1f}, {centre_y:.1f}", name, cell.getName(),
                 port.getName(), direction, *uses(port.getName())))
rows.sort()

# Document
counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
if len(set(counts.values())) == 1:
    spread = f"{counts['west']} on each edge"
else:
    spread = ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items())
signals = sum(1 for row in rows if row[7] in ("input", "output", "inout"))
core = sum(1 for row in rows if row[6] in ("VDD", "VSS"))
source = os.path.relpath(database_path, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
lines = [
    f".. Generated by scripts/pad_map.py (make pad-map) from {source}. Edit the script, not this file.",
    "",
    "Pad map",
    "=======",
    "",
    *textwrap.wrap(
        f"The pad ring of ``bluffton_chip`` holds {len(rows)} pads, {spread} of the "
        f"{die.dx() / unit:g} x {die.dy() / unit:g} um die. They are {signals} signal pads, {core} core supply pads "
        f"(``VDD`` and ``VSS``) and {len(rows) - signals - core} I/O supply pads (``IOVDD`` and ``IOVSS``).", 100),
    "",
    *textwrap.wrap(
        "Positions are the centres of the bond pads, in um from the lower-left corner of the die, and each edge is "
        "listed from its lower or left end. The last four columns give the use of each pad in the modes of the "
        "specification (Test modes). In shift and capture, chain *k* is shifted in on ``west_data[k]`` and out on "
        "``east_data[k]``.", 100),
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
]
header = ["Edge", "Centre (um)", "Instance", "Pad cell", "Net", "Direction", "func", "shift", "capture", "bist"]
for cells in [header] + [row[2:] for row in rows]:
    lines.append(f"   * - {cells[0]}")
    for index, cell in enumerate(cells[1:], 1):
        literal = index in (2, 3, 4) and cells is not header
        lines.append(f"     - ``{cell}``" if literal else f"     - {cell}")
with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"pad_map: {len(rows)} pads written to {output_path}")
