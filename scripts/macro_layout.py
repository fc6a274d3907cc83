#!/usr/bin/env python3
# ============================================================================
# macro_layout.py : the block's kit macros alone, as placed
# ============================================================================
"""Writes a GDS that holds only the kit macros of a placed DEF, each at its
own location and orientation, so that the kit's DRC deck can be run on the
macros without the block's cells and wiring."""
import argparse
import re
import sys

import klayout.db as db

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
UNITS = re.compile(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)')

# DEF orientation as rotation in degrees and mirror about the x axis first
ORIENTATIONS = {'N': (0, False), 'S': (180, False), 'W': (90, False), 'E': (270, False),
                'FN': (180, True), 'FS': (0, True), 'FW': (90, True), 'FE': (270, True)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == 'SIZE':
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--gds', action='append', required=True, help="kit macro GDS, once per macro")
    parser.add_argument('--top', default='macros_top')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = db.Layout()
    for path in args.gds:
        layout.read(path)
    top = layout.create_cell(args.top)

    dbu_per_micron = None
    placed = 0
    with open(args.def_file) as file:
        for line in file:
            units = UNITS.match(line)
            if units:
                dbu_per_micron = int(units.group(1))
                continue
            match = COMPONENT.match(line)
            if not match or match.group(2) not in sizes:
                continue
            if dbu_per_micron is None:
                sys.exit('macro_layout: no UNITS line ahead of the components')
            name, master, x, y, orientation = match.groups()
            cell = layout.cell(master)
            if cell is None:
                sys.exit(f'macro_layout: {master} is in no GDS given')

            # DEF places the lower left corner of the turned outline
            rotation, mirror = ORIENTATIONS[orientation]
            turn = db.DCplxTrans(1, rotation, mirror, 0, 0)
            width, height = sizes[master]
            outline = turn * db.DBox(0, 0, width, height)
            origin = db.DPoint(int(x) / dbu_per_micron, int(y) / dbu_per_micron)
            shift = origin - outline.p1
            top.insert(db.DCellInstArray(cell.cell_index(),
                                         db.DCplxTrans(1, rotation, mirror, shift.x, shift.y)))
            placed += 1

    if placed == 0:
        sys.exit(f'macro_layout: no macro of the LEFs given is placed in {args.def_file}')
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()
    layout.write(args.out)
    print(f'macro_layout: {placed} macros in {args.out}, top {args.top}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
