#!/usr/bin/env python3
# ============================================================================
# check_drc.py : the kit's whole DRC deck, extra rules included
# ============================================================================
"""Runs the kit's DRC script on a GDS with every rule table, the extra rules
among them, and counts the markers of each rule in its reports. Density is
left to the chip, which fills the block's metal with its own."""
import argparse
import collections
import glob
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def read_report(path):
    counts = collections.Counter()
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path} holds no items section")
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError(f"{path}: an item without a rule")
        counts[category.strip("'")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-script", required=True)
    parser.add_argument("--python", required=True, help="Python with the klayout module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL  run  no GDS at {args.gds}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    for stale in glob.glob(os.path.join(args.work, "*.lyrdb")):
        os.remove(stale)

    began = time.time()
    command = [args.python, args.kit_script, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.work)}", f"--mp={args.parts}", "--run_mode=deep", "--no_density"]
    with open(os.path.join(args.work, "drc.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - began) / 60
    # The kit's script ends with 1 when it finds violations, which the
    # report then holds.
    if result.returncode not in (0, 1):
        print(f"FAIL  run  the kit's DRC script ended with {result.returncode} after {minutes:.1f} min "
              f"(see {args.work}/drc.log)")
        return 1

    reports = sorted(glob.glob(os.path.join(args.work, "*_full.lyrdb")))
    if not reports:
        print(f"FAIL  run  no report in {args.work}")
        return 1
    counts = collections.Counter()
    try:
        for report in reports:
            counts.update(read_report(report))
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  run  {error}")
        return 1

    if result.returncode == 1 and not counts:
        print(f"FAIL  run  the kit's DRC script ended with 1 but its report holds no marker")
        return 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:24s} {count}")
    total = sum(counts.values())
    print(f"reports {len(reports)}, rules violated {len(counts)}, markers {total}, {minutes:.1f} min")
    print("DRC " + ("FAIL" if total else "PASS"))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
