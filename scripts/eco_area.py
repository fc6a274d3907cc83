#!/usr/bin/env python3
# ============================================================================
# eco_area.py : area of an ECO's added cells by origin and slack
# ============================================================================
"""Sums the area of the cells that an ECO added and removed, by origin (the
name prefix of the ECO stage that made them), and the added area by the
worst setup slack of each cell at sign-off's slow corner."""

import argparse
import collections
import re
import sys

BOUNDS = (0.1, 0.5, 1.0, 2.0)


def origin_of(name, prefix):
    if "$_" in name:
        return "patch registers"
    match = re.match(re.escape(prefix) + r"([a-z_]*?)_?\d+_?$", name)
    if not match:
        return "other"
    return f"{match.group(1) or 'patch'} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="eco_changes.rpt of the ECO")
    parser.add_argument("--slack", required=True, help="cell slack table of the ECO layout")
    parser.add_argument("--prefix", required=True, help="name prefix of the ECO's new cells")
    args = parser.parse_args()

    added, removed = set(), set()
    with open(args.changes) as changes:
        for line in changes:
            fields = line.split()
            if fields and fields[0] in ("added", "removed"):
                (added if fields[0] == "added" else removed).add(fields[1].replace("\\", ""))
    cells = {}
    with open(args.slack) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                print(f"eco_area: {args.slack}:{number}: unreadable line")
                return 1
            slack = None if fields[3] == "none" else float(fields[3])
            cells[fields[0].replace("\\", "")] = (float(fields[2]), slack)
    if not added:
        print(f"eco_area: no added cell in {args.changes}")
        return 1
    missing = [name for name in added if name not in cells]
    if missing:
        print(f"eco_area: {len(missing)} added cells missing from the layout, first {missing[0]}")
        return 1

    # Added cells by origin and slack
    area = collections.Counter()
    count = collections.Counter()
    above = collections.defaultdict(collections.Counter)
    for name in added:
        cell_area, slack = cells[name]
        origin = origin_of(name, args.prefix)
        area[origin] += cell_area
        count[origin] += 1
        for bound in BOUNDS:
            if slack is None or slack > bound:
                above[origin][bound] += cell_area
    header = "".join(f"{'> ' + str(bound) + ' ns':>11}" for bound in BOUNDS)
    print(f"{'added':24} {'cells':>7} {'area um2':>10}{header}")
    for origin in sorted(area, key=lambda key: -area[key]):
        columns = "".join(f"{above[origin][bound]:11.0f}" for bound in BOUNDS)
        print(f"{origin:24} {count[origin]:7d} {area[origin]:10.0f}{columns}")
    columns = "".join(f"{sum(above[origin][bound] for origin in above):11.0f}" for bound in BOUNDS)
    print(f"{'all added':24} {sum(count.values()):7d} {sum(area.values()):10.0f}{columns}")
    print(f"removed: {len(removed)} cells of the start layout (their area is not in this layout)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
