"""Compares a functional ECO's final database with its start: cells added, removed, moved and
resized, and nets whose wires changed, clock nets apart.

Run with openroad -python: eco_record.py START.odb FINAL.odb
"""

import collections
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_key(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            points.append(tuple(decoder.getPoint()[:2]))
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points.append(('via', decoder.getLayer().getName() if decoder.getLayer() else ''))
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            points.append(('layer', decoder.getLayer().getName()))
    return tuple(points)


def is_fill(master):
    return master.startswith('sg13g2_fill')


start_db, start = load(sys.argv[1])
final_db, final = load(sys.argv[2])

start_cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation())) for inst in start.getInsts()}
final_cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation())) for inst in final.getInsts()}

added = collections.Counter()
removed = collections.Counter()
moved = []
resized = []
for name, (master, place) in final_cells.items():
    if name not in start_cells:
        added['fill' if is_fill(master) else master] += 1
    else:
        old_master, old_place = start_cells[name]
        if old_place != place:
            moved.append(name)
        if old_master != master:
            resized.append(name)
for name, (master, place) in start_cells.items():
    if name not in final_cells:
        removed['fill' if is_fill(master) else master] += 1

rerouted = []
clock_rerouted = []
for net in final.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    old = start.findNet(net.getName())
    if old is None:
        continue
    if wire_key(old) != wire_key(net):
        rerouted.append(net.getName())
        if net.getSigType() == 'CLOCK':
            clock_rerouted.append(net.getName())
new_nets = sum(1 for net in final.getNets() if start.findNet(net.getName()) is None)

print(f'cells added: {sum(n for k, n in added.items() if k != "fill")} logic, {added["fill"]} fill')
for master, count in sorted(added.items()):
    if master != 'fill':
        print(f'  added {master}: {count}')
print(f'cells removed: {sum(n for k, n in removed.items() if k != "fill")} logic, {removed["fill"]} fill')
for master, count in sorted(removed.items()):
    if master != 'fill':
        print(f'  removed {master}: {count}')
print(f'start cells moved: {len(moved)}')
for name in moved[:20]:
    print(f'  moved {name}')
print(f'start cells resized: {len(resized)}')
for name in resized[:20]:
    print(f'  resized {name}')
print(f'new nets: {new_nets}')
print(f'start nets with changed wires: {len(rerouted)}, of them clock nets: {len(clock_rerouted)}')
for name in clock_rerouted:
    print(f'  clock net {name}')
