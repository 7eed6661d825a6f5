"""Clock nets whose wires an ECO changed, and how near each change lies to a new cell.

Usage: openroad -python -exit scripts/eco_clock_wires.py START_DB ECO_DB

For every clock net of the ECO database that also exists in the start database, the wire shapes
(segments and vias, each with its layer and box) are compared. A net whose shapes differ is listed
with the number of shapes taken off and added, whether it gained a pin, and the distance from its
added shapes to the nearest new cell (the largest of the x and y gaps between boxes; fill, decap
and antenna cells are not counted as new cells). The summary counts the changed nets by that
distance and the added shapes by layer. A report, not a check: it passes nothing and fails nothing.
"""
import collections
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def shapes(net):
    wire = net.getWire()
    found = set()
    if wire is None:
        return found
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                layer = via.getName() if via else "block via"
            else:
                layer = shape.getTechLayer().getName()
            found.add((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def main():
    start, eco = load(sys.argv[1]), load(sys.argv[2])
    dbu = eco.getDbUnitsPerMicron()
    start_names = {inst.getName() for inst in start.getInsts()}
    new_boxes = []
    for inst in eco.getInsts():
        if inst.getName() in start_names:
            continue
        if inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        box = inst.getBBox()
        new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def gap(box):
        best = None
        for x0, y0, x1, y1 in new_boxes:
            distance = max(0, x0 - box[2], box[0] - x1, y0 - box[3], box[1] - y1)
            best = distance if best is None else min(best, distance)
        return best

    buckets = collections.Counter()
    layers = collections.Counter()
    changed = 0
    for net in eco.getNets():
        if net.getSigType() != "CLOCK":
            continue
        old = start.findNet(net.getName())
        if old is None:
            continue
        before, after = shapes(old), shapes(net)
        if before == after:
            continue
        changed += 1
        new_pins = {t.getInst().getName() for t in net.getITerms()} - \
            {t.getInst().getName() for t in old.getITerms()}
        added = after - before
        nearest = None
        for shape in added:
            layers[shape[0]] += 1
            distance = gap(shape[1:])
            if distance is not None and (nearest is None or distance < nearest):
                nearest = distance
        if new_pins:
            bucket = "gained a pin"
        elif nearest is None:
            bucket = "only shapes taken off"
        elif nearest == 0:
            bucket = "over a new cell"
        elif nearest < 5 * dbu:
            bucket = "within 5 um"
        elif nearest < 20 * dbu:
            bucket = "within 20 um"
        elif nearest < 100 * dbu:
            bucket = "within 100 um"
        else:
            bucket = "farther"
        buckets[bucket] += 1
        where = "-" if nearest is None else f"{nearest / dbu:.2f} um"
        print(f"{net.getName()} taken off {len(before - after)} added {len(added)} {bucket} nearest {where}")
    print(f"clock nets with changed wires: {changed}")
    for bucket in ("gained a pin", "over a new cell", "within 5 um", "within 20 um", "within 100 um", "farther",
                   "only shapes taken off"):
        print(f"  {bucket}: {buckets[bucket]}")
    print("added shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))


if __name__ == "__main__":
    main()
