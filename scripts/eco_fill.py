#!/usr/bin/env python3
"""Metal fill around a metal-only ECO

eco_fill.py remove START.odb FILLS.txt OUT.odb
    lists every fill shape of START in FILLS.txt and writes OUT without them. The router reads fill as wiring, and
    fill next to a cell pin reads to it as a spacing error that it cannot mend, so it would route the nets around
    those pins again.
eco_fill.py restore ROUTED.odb FILLS.txt NETS.txt OUT.odb
    puts each listed fill shape back, less those that lie closer than the fill rules' space to a shape of a
    rerouted net (NETS.txt) on their layer.
"""
import sys
from collections import defaultdict

import odb

# Fill keeps this space to other shapes on its layer (the platform's fill rules, space_to_non_fill)
SPACE_UM = 1.0
BIN_UM = 20.0


def wire_boxes(wire):
    """Every metal shape of a routed net, by layer name."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        boxes.append((layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            else:
                layer = item.getTechLayer()
                boxes.append((layer.getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return boxes


def remove(source, fill_list, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    fills = list(block.getFills())
    if not fills:
        sys.exit(f"{source}: no fill")
    with open(fill_list, "w") as listing:
        for fill in fills:
            rect = fill.getRect()
            listing.write(f"{fill.getTechLayer().getName()} {int(fill.needsOPC())} {fill.maskNumber()} "
                          f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}\n")
            odb.dbFill_destroy(fill)
    print(f"{len(fills)} fill shapes listed in {fill_list} and removed")
    odb.write_db(db, target)


def restore(source, fill_list, net_list, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    space = int(SPACE_UM * units)
    size = int(BIN_UM * units)

    names = [line.strip() for line in open(net_list) if line.strip()]
    if not names:
        sys.exit(f"{net_list}: no nets")
    keep_out = defaultdict(list)
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"{name}: no such net in {source}")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"{name}: not routed")
        for layer, x0, y0, x1, y1 in wire_boxes(wire):
            box = (x0 - space, y0 - space, x1 + space, y1 + space)
            for bin_x in range(box[0] // size, box[2] // size + 1):
                for bin_y in range(box[1] // size, box[3] // size + 1):
                    keep_out[layer, bin_x, bin_y].append(box)

    removed = defaultdict(int)
    kept = defaultdict(int)
    lines = [line.split() for line in open(fill_list) if line.strip()]
    if not lines:
        sys.exit(f"{fill_list}: no fill")
    for fields in lines:
        if len(fields) != 7:
            sys.exit(f"{fill_list}: unreadable line {' '.join(fields)}")
        layer = fields[0]
        needs_opc, mask, x0, y0, x1, y1 = (int(field) for field in fields[1:])
        clash = any(x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1
                    for bin_x in range(x0 // size, x1 // size + 1)
                    for bin_y in range(y0 // size, y1 // size + 1)
                    for box in keep_out.get((layer, bin_x, bin_y), ()))
        if clash:
            removed[layer] += 1
            continue
        odb.dbFill_create(block, bool(needs_opc), mask, tech.findLayer(layer), x0, y0, x1, y1)
        kept[layer] += 1

    print(f"{len(names)} rerouted nets; fill shapes left out within {SPACE_UM} um of them, and put back, by layer:")
    for layer in sorted(set(removed) | set(kept)):
        print(f"  {layer:10s} left out {removed[layer]:6d}  put back {kept[layer]:7d}")
    odb.write_db(db, target)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "remove":
        remove(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "restore":
        restore(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
