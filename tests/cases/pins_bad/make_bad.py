#!/usr/bin/env python3
# ============================================================================
# make_bad.py : second-outline DEF with moved and reordered pins
# ============================================================================
"""Copies a DEF with three planted pin faults: smp_data[5] 10 um higher on
the west edge, soft_valid on Metal2 in place of Metal3, and mac_data[0]
and mac_data[1] swapped on the north edge."""

import re
import sys

PLACED = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def main(source, target):
    lines = open(source).read().split("\n")
    places = {}
    name = None
    in_pins = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        if not in_pins:
            continue
        if words[:1] == ["-"]:
            name = words[1]
        if name and PLACED.search(line):
            places[name] = index
            name = None
    for pin in ("smp_data[5]", "soft_valid", "mac_data[0]", "mac_data[1]"):
        if pin not in places:
            raise SystemExit(f"make_bad: {pin} not found in {source}")

    def shift(index, dy):
        lines[index] = PLACED.sub(lambda m: f"{m.group(1)}{m.group(2)}{m.group(3)}{int(m.group(4)) + dy}{m.group(5)}",
                                  lines[index])

    shift(places["smp_data[5]"], 10000)
    first, second = places["mac_data[0]"], places["mac_data[1]"]
    place_first = PLACED.search(lines[first]).group(0)
    place_second = PLACED.search(lines[second]).group(0)
    lines[first] = lines[first].replace(place_first, place_second)
    lines[second] = lines[second].replace(place_second, place_first)
    for index in range(places["soft_valid"] - 3, places["soft_valid"] + 1):
        lines[index] = lines[index].replace("LAYER Metal3", "LAYER Metal2")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
