"""The spare cells in use in a final database, with the net on each pin, as an RST table.

openroad -python scripts/eco_spares.py 6_final.odb OUTPUT.rst

A spare is in use when an output drives a net or an input is not tied by a tie cell, as in scripts/spare_table.py.
Fails if the database has no spare cells.
"""
import sys

import odb


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def tied(net):
    return net is not None and any(other.isOutputSignal()
                                   and other.getInst().getMaster().getName().startswith("sg13g2_tie")
                                   for other in net.getITerms())


database_path, output_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

spares = [instance for instance in block.getInsts()
          if instance.getName().startswith("spare_") and not instance.getMaster().getName().startswith("sg13g2_tie")]
if not spares:
    sys.exit(f"eco_spares: no spare cells in {database_path}")

rows = []
for instance in sorted(spares, key=lambda instance: [int(part) for part in instance.getName().split("_")[1:3]]):
    pins = []
    in_use = False
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        name = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            in_use = in_use or net is not None
            pins.append(f"{name} ``{plain(net.getName())}``" if net is not None else f"{name} open")
        else:
            in_use = in_use or not tied(net)
            pins.append(f"{name} tied low" if tied(net) else f"{name} ``{plain(net.getName()) if net else 'none'}``")
    if in_use:
        box = instance.getBBox()
        rows.append((instance.getName(), instance.getMaster().getName(),
                     f"{box.xMin() / unit:.2f}, {box.yMin() / unit:.2f}", "; ".join(pins)))

lines = [f".. Written by scripts/eco_spares.py from {database_path.split('build/')[-1]}: {len(rows)} of "
         f"{len(spares)} spares in use.", "",
         ".. list-table::", "   :header-rows: 1", "",
         "   * - Instance", "     - Cell", "     - Location (um)", "     - Pins and nets"]
for row in rows:
    lines.append(f"   * - ``{row[0]}``")
    lines.extend(f"     - {value}" for value in row[1:])
with open(output_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"eco_spares: {len(rows)} of {len(spares)} spares in use, written to {output_path}")
