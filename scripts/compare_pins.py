#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : kept pin edges of the two outlines
# ============================================================================
"""Compares the signal pins of two layouts. West, east and south pins must
match exactly in layer and position, and north pins must keep their order
and sit on the north edge of each die. Supply pins are the grid's straps,
which follow the outline, and are left out."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_pins(path):
    units, die, pins = None, None, {}
    name, layer = None, None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                break
            if not in_pins:
                continue
            match = PIN.match(line)
            if match:
                name, layer = match.group(1), None
                if "+ SPECIAL" in line or "USE POWER" in line or "USE GROUND" in line:
                    name = None
            match = LAYER.search(line)
            if match:
                layer = match.group(1)
            match = PLACED.search(line)
            if match and name:
                pins[name] = (layer, float(match.group(1)) / units, float(match.group(2)) / units)
                name = None
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    die = tuple(value / units for value in die)
    return die, pins


def side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="DEF of the first outline")
    parser.add_argument("second", help="DEF of the second outline")
    args = parser.parse_args()

    try:
        die_a, pins_a = read_pins(args.first)
        die_b, pins_b = read_pins(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL  run  check could not run: {error}")
        return 1

    faults = []
    if set(pins_a) != set(pins_b):
        faults.append(f"pin sets differ: {sorted(set(pins_a) ^ set(pins_b))[:6]}")
    if not pins_a:
        faults.append("no pins read")
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    north_a, north_b = [], []
    for name in sorted(set(pins_a) & set(pins_b)):
        layer_a, x_a, y_a = pins_a[name]
        layer_b, x_b, y_b = pins_b[name]
        edge_a, edge_b = side(die_a, x_a, y_a), side(die_b, x_b, y_b)
        if edge_a != edge_b:
            faults.append(f"{name} moves from the {edge_a} edge to the {edge_b} edge")
            continue
        counts[edge_a] += 1
        if edge_a == "north":
            if abs(y_a - die_a[3]) > 1 or abs(y_b - die_b[3]) > 1:
                faults.append(f"{name} is not on the north edge of both dies")
            north_a.append((x_a, name))
            north_b.append((x_b, name))
        elif layer_a != layer_b or abs(x_a - x_b) > 1e-3 or abs(y_a - y_b) > 1e-3:
            faults.append(f"{name} moves: {layer_a} ({x_a:.3f}, {y_a:.3f}) to {layer_b} ({x_b:.3f}, {y_b:.3f})")
    if [name for _, name in sorted(north_a)] != [name for _, name in sorted(north_b)]:
        faults.append("north pins change their order")

    print(f"dies   {die_a[2] - die_a[0]:.2f} x {die_a[3] - die_a[1]:.2f} um and "
          f"{die_b[2] - die_b[0]:.2f} x {die_b[3] - die_b[1]:.2f} um")
    print("pins   " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    for fault in faults[:20]:
        print(f"fault: {fault}")
    print("PIN COMPARISON " + ("FAIL" if faults else "PASS") + f", {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
