#!/usr/bin/env python3
# ============================================================================
# eco_except.py : the frozen table's except list of an ECO level
# ============================================================================
# Writes the start cells that an ECO removed (the "removed" lines of its
# eco_changes.rpt) into the except list of the [frozen] table of the level's
# sign-off configuration, between the line "except = [" and the next line
# "]". With --check it only compares, and fails where the configuration's
# list differs from the report's.
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_except: {message}")


def removed_cells(report):
    names = []
    counted = None
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "cells_removed":
            counted = int(words[1])
        elif words[0] == "removed":
            if len(words) != 3:
                fail(f"line not read: {line}")
            names.append(words[1])
    if counted is None:
        fail(f"{report} has no cells_removed line")
    if counted != len(names):
        fail(f"{report} counts {counted} removed cells and lists {len(names)}")
    if not names:
        fail(f"{report} lists no removed cell")
    return names


def literal(name):
    if "'" in name or "\n" in name:
        fail(f"name not written as a TOML literal: {name}")
    return f"'{name}'"


def block(names, width=116):
    lines = []
    current = "   "
    for name in names:
        item = " " + literal(name) + ","
        if len(current) + len(item) > width and current.strip():
            lines.append(current)
            current = "   "
        current += item
    if current.strip():
        lines.append(current)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="eco_changes.rpt of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    names = removed_cells(args.report)
    lines = Path(args.config).read_text().splitlines()
    try:
        start = lines.index("except = [")
        end = lines.index("]", start)
    except ValueError:
        fail(f"{args.config} has no 'except = [' ... ']' block")
    present = re.findall(r"'([^']*)'", "\n".join(lines[start + 1:end]))
    if args.check:
        if present != names:
            missing = sorted(set(names) - set(present))
            extra = sorted(set(present) - set(names))
            fail(f"{args.config}: except list differs from {args.report} "
                 f"({len(missing)} missing, {len(extra)} extra, {len(present)} against {len(names)})")
        print(f"eco_except: {args.config} excepts the {len(names)} removed cells of {args.report}")
        return
    lines[start + 1:end] = block(names)
    Path(args.config).write_text("\n".join(lines) + "\n")
    print(f"eco_except: wrote {len(names)} removed cells into {args.config}")


if __name__ == "__main__":
    main()
