#!/usr/bin/env python3
# ============================================================================
# make_bad.py : small GDS with a Metal1 spacing fault
# ============================================================================
"""Writes a cell with two Metal1 bars 0.10 um apart, below the kit's
0.18 um spacing, for the DRC check to reject."""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 2:
        print("usage: make_bad.py OUT.gds", file=sys.stderr)
        return 1
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_bad")
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(db.Box(0, 0, 2000, 300))
    top.shapes(metal1).insert(db.Box(0, 400, 2000, 700))
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
