#!/usr/bin/env python3
# ============================================================================
# make_bad.py : gates on long wires for the antenna check
# ============================================================================
import sys

import klayout.db as kdb

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)

GATE_LENGTH = 0.13
GATE_WIDTH  = 1.0
WIRE_WIDTH  = 0.2


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def box(cell, layer, left, bottom, right, top):
    index = cell.layout().layer(*layer)
    cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))


# Gate at (x, y) whose poly contact feeds a Metal1 wire to the east
def gate_with_wire(cell, x, y, wire_length):
    box(cell, ACTIV, x - 0.5, y, x + 0.5 + GATE_LENGTH, y + GATE_WIDTH)
    box(cell, GATPOLY, x, y - 0.2, x + GATE_LENGTH, y + GATE_WIDTH + 0.6)
    pad = y + GATE_WIDTH + 0.2
    box(cell, GATPOLY, x - 0.05, pad, x + 0.25, pad + 0.3)
    box(cell, CONT, x + 0.02, pad + 0.07, x + 0.18, pad + 0.23)
    box(cell, METAL1, x - 0.05, pad, x + 0.25 + wire_length, pad + WIRE_WIDTH)
    return x + 0.25 + wire_length, pad


# n diffusion of 1 um2 joined to the wire end through Metal2 only
def diode_on_metal2(cell, x, pad):
    box(cell, VIA1, x - 0.2, pad + 0.01, x - 0.01, pad + 0.19)
    box(cell, METAL2, x - 0.25, pad - 0.05, x + 3.0, pad + 0.25)
    box(cell, VIA1, x + 2.75, pad + 0.01, x + 2.94, pad + 0.19)
    box(cell, METAL1, x + 2.7, pad - 1.5, x + 3.0, pad + 0.25)
    box(cell, CONT, x + 2.77, pad - 1.3, x + 2.93, pad - 1.14)
    box(cell, ACTIV, x + 2.35, pad - 1.7, x + 3.35, pad - 0.7)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each wire length is chosen for a Metal1 to gate area ratio.
def main():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2])
    gate_area = GATE_LENGTH * GATE_WIDTH

    # ratio 1000 without a diode
    gate_with_wire(top, 0.0, 0.0, 1000 * gate_area / WIRE_WIDTH)

    # ratio 210, over the rule and under the tolerated bound
    gate_with_wire(top, 0.0, 10.0, 210 * gate_area / WIRE_WIDTH)

    # ratio 1000 with a diode that the kit's own deck credits
    end, pad = gate_with_wire(top, 0.0, 20.0, 1000 * gate_area / WIRE_WIDTH)
    diode_on_metal2(top, end, pad)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
