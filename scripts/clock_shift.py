#!/usr/bin/env python3
# ============================================================================
# clock_shift.py : clock arrival shift of an ECO layout by unit
# ============================================================================
"""Compares the clock arrivals of an ECO layout with those of its start
layout, register by register, and sums the shifts up by unit."""

import argparse
import collections
import re
import statistics
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("register", "sram"):
                raise ValueError(f"{path}:{number}: unreadable line")
            arrivals[fields[2]] = (fields[0], fields[1], float(fields[3]))
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def skewed_registers(path, pattern):
    """Instances whose clock pin hangs on a net driven by a useful-skew cell."""
    with open(path) as layout:
        text = layout.read()
    start = text.find("\nNETS ")
    if start < 0:
        raise ValueError(f"{path}: no NETS section")
    registers = set()
    for match in re.finditer(r"\n\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", text[start:]):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        if any(pattern in instance and pin == "X" for instance, pin in pins):
            registers.update(instance.replace("\\", "") for instance, pin in pins if pin == "CLK")
    return registers


def unit_of(pin, depth):
    instance = pin.rsplit("/", 1)[0]
    parts = instance.split(".")
    if len(parts) <= 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="arrivals of the start layout")
    parser.add_argument("--eco", required=True, help="arrivals of the ECO layout")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--def", dest="layout", help="ECO layout, to set the useful-skew registers apart")
    parser.add_argument("--skew-cells", default="_skew_", help="name part of the useful-skew cells")
    args = parser.parse_args()

    try:
        start = read_arrivals(args.start)
        eco = read_arrivals(args.eco)
    except (OSError, ValueError) as error:
        print(f"clock_shift: {error}")
        return 1

    # Registers by unit
    shifts = collections.defaultdict(list)
    added = []
    for pin, (kind, clock, arrival) in eco.items():
        if clock != args.clock or kind != "register":
            continue
        if pin in start:
            shifts[unit_of(pin, args.depth)].append(arrival - start[pin][2])
        else:
            added.append(arrival)
    removed = sum(1 for pin, (kind, clock, _) in start.items()
                  if clock == args.clock and kind == "register" and pin not in eco)
    if not shifts:
        print("clock_shift: no register of both layouts")
        return 1

    everything = [value for values in shifts.values() for value in values]
    print(f"{args.clock}: {len(everything)} registers in both layouts, {len(added)} added, {removed} removed")
    print(f"{'unit':44} {'registers':>9} {'min':>7} {'median':>7} {'max':>7}")
    for unit, values in sorted(shifts.items(), key=lambda item: -len(item[1])):
        print(f"{unit:44} {len(values):9d} {min(values):7.3f} {statistics.median(values):7.3f} {max(values):7.3f}")
    print(f"{'all':44} {len(everything):9d} {min(everything):7.3f} {statistics.median(everything):7.3f} "
          f"{max(everything):7.3f}")
    if added:
        print(f"{'added registers (arrival)':44} {len(added):9d} {min(added):7.3f} {statistics.median(added):7.3f} "
              f"{max(added):7.3f}")

    # Register means
    start_mean = statistics.mean(arrival for kind, clock, arrival in start.values()
                                 if clock == args.clock and kind == "register")
    eco_mean = statistics.mean(arrival for kind, clock, arrival in eco.values()
                               if clock == args.clock and kind == "register")
    print(f"register mean {start_mean:.3f} -> {eco_mean:.3f} ns ({eco_mean - start_mean:+.3f})")

    # Spread without the useful skew
    if args.layout:
        try:
            skewed = skewed_registers(args.layout, args.skew_cells)
        except (OSError, ValueError) as error:
            print(f"clock_shift: {error}")
            return 1
        plain = [arrival for pin, (kind, clock, arrival) in eco.items()
                 if clock == args.clock and kind == "register" and pin.rsplit("/", 1)[0] not in skewed]
        late = [arrival for pin, (kind, clock, arrival) in eco.items()
                if clock == args.clock and kind == "register" and pin.rsplit("/", 1)[0] in skewed]
        if not late:
            print(f"clock_shift: no register behind a cell named *{args.skew_cells}*")
            return 1
        print(f"registers behind useful-skew cells {len(late)}, arrival {min(late):.3f} to {max(late):.3f} ns")
        print(f"spread of the other {len(plain)} registers {max(plain) - min(plain):.3f} ns "
              f"({min(plain):.3f} to {max(plain):.3f})")

    # SRAM pins against their own unit
    print(f"{'SRAM clock pin':60} {'shift':>7} {'unit shift':>10}")
    missing = 0
    for pin, (kind, clock, arrival) in sorted(start.items()):
        if kind != "sram" or clock != args.clock:
            continue
        if pin not in eco:
            print(f"{pin:60} missing in the ECO layout")
            missing += 1
            continue
        unit = unit_of(pin, args.depth)
        unit_shift = statistics.median(shifts[unit]) if shifts.get(unit) else float("nan")
        print(f"{pin:60} {eco[pin][2] - arrival:7.3f} {unit_shift:10.3f}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
