#!/usr/bin/env python3
# ============================================================================
# make_bad.py : gates on long wires for the antenna check
# ============================================================================
import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

GATE_LENGTH = 0.13
GATE_WIDTH = 1.0
WIRE_WIDTH = 0.2


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def box(cell, layer, left, bottom, right, top):
    index = cell.layout().layer(*layer)
    cell.shapes(index).insert(kdb.DBox(left, bottom, right, top))


def gate_with_wire(cell, x, y, wire_length):
    """Transistor gate at (x, y) whose poly contact feeds a Metal1 wire to the east."""
    box(cell, ACTIV, x - 0.5, y, x + 0.5 + GATE_LENGTH, y + GATE_WIDTH)
    box(cell, GATPOLY, x, y - 0.2, x + GATE_LENGTH, y + GATE_WIDTH + 0.6)
    pad_bottom = y + GATE_WIDTH + 0.2
    box(cell, GATPOLY, x - 0.05, pad_bottom, x + 0.25, pad_bottom + 0.3)
    box(cell, CONT, x + 0.02, pad_bottom + 0.07, x + 0.18, pad_bottom + 0.23)
    box(cell, METAL1, x - 0.05, pad_bottom, x + 0.25 + wire_length, pad_bottom + WIRE_WIDTH)
    return x + 0.25 + wire_length, pad_bottom


def diode_on_metal2(cell, wire_end, pad_bottom):
    """n diffusion joined to the wire end through Metal2 only."""
    x = wire_end
    box(cell, VIA1, x - 0.2, pad_bottom + 0.01, x - 0.01, pad_bottom + 0.19)
    box(cell, METAL2, x - 0.25, pad_bottom - 0.05, x + 3.0, pad_bottom + 0.25)
    box(cell, VIA1, x + 2.75, pad_bottom + 0.01, x + 2.94, pad_bottom + 0.19)
    box(cell, METAL1, x + 2.7, pad_bottom - 1.5, x + 3.0, pad_bottom + 0.25)
    box(cell, CONT, x + 2.77, pad_bottom - 1.3, x + 2.93, pad_bottom - 1.14)
    box(cell, ACTIV, x + 2.35, pad_bottom - 1.7, x + 3.35, pad_bottom - 0.7)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each wire length sets the Metal1 to gate area ratio: metal area over the
# gate area of 0.13 um2.
def main():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "antenna_bad")
    gate_area = GATE_LENGTH * GATE_WIDTH

    # far over the limit, no diode
    gate_with_wire(top, 0.0, 0.0, 1000 * gate_area / WIRE_WIDTH)

    # over the deck's 200, under the tolerated 220
    gate_with_wire(top, 0.0, 10.0, 210 * gate_area / WIRE_WIDTH)

    # diode reached only through Metal2, which the kit's deck accepts
    end, pad_bottom = gate_with_wire(top, 0.0, 20.0, 1000 * gate_area / WIRE_WIDTH)
    diode_on_metal2(top, end, pad_bottom)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
