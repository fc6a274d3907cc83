#!/usr/bin/env python3
# ============================================================================
# drc_compare.py : DRC markers of a layout against a reference run
# ============================================================================
"""Matches every DRC marker of a layout, by rule, cell and shape, with a
marker of a reference run (the kit macros alone, as placed). A marker
without a match fails. A cell's orientation variants count as one cell,
since the deck reports a marker once for each variant that the layout
holds."""

import argparse
import collections
import glob
import sys
import xml.etree.ElementTree as ElementTree


def read_markers(pattern, top):
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise ValueError(f"no report matches {pattern}")
    markers = collections.Counter()
    for path in paths:
        root = ElementTree.parse(path).getroot()
        items = root.find("items")
        if items is None:
            raise ValueError(f"{path} holds no items section")
        for item in items.findall("item"):
            rule = item.findtext("category")
            cell = item.findtext("cell")
            values = item.find("values")
            if rule is None or cell is None or values is None:
                raise ValueError(f"{path}: a marker without rule, cell or shape")
            shapes = tuple(sorted((value.text or "").strip() for value in values.findall("value")))
            if not shapes or not all(shapes):
                raise ValueError(f"{path}: a marker of {rule} without a shape")
            # Markers of the top cell lie in its coordinates, which both
            # layouts share, whatever the top is called.
            cell = cell.split(":")[0]
            cell = "(top)" if cell == top else cell
            markers[(rule.strip("'"), cell, shapes)] += 1
    return markers, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="glob of the layout's marker databases")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="glob of the reference run's marker databases")
    parser.add_argument("--reference-top", required=True)
    args = parser.parse_args()

    try:
        markers, paths = read_markers(args.reports, args.top)
        reference, reference_paths = read_markers(args.reference, args.reference_top)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  run  {error}")
        return 1

    unmatched = collections.Counter({key: count for key, count in markers.items() if key not in reference})
    absent = collections.Counter({key: count for key, count in reference.items() if key not in markers})
    matched = collections.Counter({key: count for key, count in markers.items() if key in reference})
    rules = sorted({key[0] for key in markers} | {key[0] for key in reference})
    print(f"{'rule':24} {'layout':>7} {'matched':>8} {'reference':>10}")
    for rule in rules:
        count = sum(value for key, value in markers.items() if key[0] == rule)
        same = sum(value for key, value in matched.items() if key[0] == rule)
        known = sum(value for key, value in reference.items() if key[0] == rule)
        print(f"{rule:24} {count:7d} {same:8d} {known:10d}")
    cells = collections.Counter()
    for (rule, cell, _), count in matched.items():
        cells[(rule, cell)] += count
    for (rule, cell), count in sorted(cells.items()):
        print(f"matched  {rule:24} {count:5d} in {cell}")
    for (rule, cell, shapes), count in sorted(unmatched.items()):
        print(f"fault: {rule} in {cell} at {shapes[0][:80]} ({count}x) has no reference marker")
    for (rule, cell, shapes), count in sorted(absent.items()):
        print(f"note: reference marker {rule} in {cell} ({count}x) not in the layout")
    total = sum(markers.values())
    print(f"{len(paths)} reports, {total} markers, {sum(matched.values())} matched, "
          f"{sum(unmatched.values())} without a reference marker")
    print("DRC COMPARE PASS" if not unmatched else "DRC COMPARE FAIL")
    return 1 if unmatched else 0


if __name__ == "__main__":
    sys.exit(main())
