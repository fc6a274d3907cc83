#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed-layout gate of the CI flow run
# ============================================================================
"""Fails on router or antenna violations, wiring faults, an unconnected
supply net, or negative slack that the pending list does not name."""

import argparse
import sys

COUNTS = ("router_violations", "antenna_violations", "wiring_faults", "supply_nets_failing")
SLACKS = ("setup_slack_slow_ns", "hold_slack_slow_ns", "setup_slack_fast_ns", "hold_slack_fast_ns")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", default="", help="level whose rows are LEVEL_KEY in the pending list")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
        listed = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  run  check could not run: {error}")
        return 1

    failures = 0
    for key in COUNTS + SLACKS:
        if key not in figures:
            print(f"FAIL  {key:24s} missing from {args.summary}")
            failures += 1
            continue
        try:
            value = float(figures[key])
        except ValueError:
            print(f"FAIL  {key:24s} not a number: {figures[key]}")
            failures += 1
            continue
        if key in COUNTS:
            bad = value != 0
        else:
            bad = value < 0
        if not bad:
            print(f"PASS  {key:24s} {figures[key]}")
        elif (f"{args.level}_{key}" if args.level else key) in listed:
            print(f"OPEN  {key:24s} {figures[key]} (listed in {args.pending})")
        else:
            print(f"FAIL  {key:24s} {figures[key]}")
            failures += 1
    print("ROUTE CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
