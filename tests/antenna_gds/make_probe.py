"""Probe layouts for scripts/antenna_gds.py: transistor gates with a Metal1 wire each.

Written by this script at test time, not committed. Each gate is 0.2 x 2 um of GatPoly over Activ
(0.4 um2), joined by a contact on field poly to a Metal1 wire 0.5 um wide:
  - a 180 um wire, ratio about 225: over the allowance of 220 (layout 'bad' only);
  - the same wire with an n diffusion of 2.2 um2 contacted to it: no ratio;
  - a 166 um wire, ratio about 208: over 200, within the allowance;
  - a 100 um wire, ratio about 125: within the limit.
"""
import sys

import klayout.db as db


def gate(cell, layer, x, wire_length, diode):
    def box(number, x0, y0, x1, y1):
        cell.shapes(layer(number)).insert(db.DBox(x0, y0, x1, y1))
    box(1, x, 0, x + 1, 2)                          # Activ
    box(5, x + 0.4, -0.5, x + 0.6, 3.5)             # GatPoly across it
    box(5, x + 0.2, 3.0, x + 0.8, 3.6)              # poly landing on field
    box(6, x + 0.42, 3.22, x + 0.58, 3.38)          # contact
    box(8, x + 0.2, 3.1, x + 0.8, 3.5)              # Metal1 landing
    box(8, x + 0.2, 3.1, x + 0.7, 3.1 + wire_length)
    if diode:
        box(1, x - 1.5, 5, x + 0.7, 6)              # n diffusion under the wire
        box(6, x + 0.42, 5.42, x + 0.58, 5.58)


def main():
    kind, path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('probe')
    layers = {}
    def layer(number):
        if number not in layers:
            layers[number] = layout.layer(number, 0)
        return layers[number]
    if kind == 'bad':
        gate(cell, layer, 0, 180, False)
    gate(cell, layer, 10, 180, True)
    gate(cell, layer, 20, 166, False)
    gate(cell, layer, 30, 100, False)
    layout.write(path)


if __name__ == '__main__':
    main()
