#!/usr/bin/env python3
# ============================================================================
# check_antenna.py : strict antenna deck run on the block GDS
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck counts any diffusion on the net as a diode, so a gate whose
# driver is joined only on a higher metal passes. The copy judges each metal
# level by what is connected up to that level, and never uses the diode rule.
STRICT_EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    's/{ var =>/{ "d" => diode, var =>/',
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]

METAL_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
METAL_RULES  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VALUE        = re.compile(r"\[#(\w+)_ratio\] float: (\S+)")


# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------
def write_strict_deck(kit_deck, strict_deck):
    deck_folder = os.path.dirname(kit_deck)
    edits = []
    for edit in STRICT_EDITS:
        edits += ["-e", edit]
    edits += ["-e", f"s|^ *script_dir = .*|script_dir = '{deck_folder}'|"]
    with open(strict_deck, "w") as output:
        subprocess.run(["sed", *edits, kit_deck], stdout=output, check=True)

    # Each edit must land on exactly one line, or the kit's deck has changed
    # and the copy would check something else without saying so.
    with open(kit_deck) as original, open(strict_deck) as changed:
        before = original.read().splitlines()
        after = changed.read().splitlines()
    changed_lines = sum(1 for old, new in zip(before, after) if old != new)
    if len(before) != len(after) or changed_lines != len(STRICT_EDITS) + 1:
        sys.exit(f"check_antenna: FAIL the strict edits changed {changed_lines} lines of "
                 f"{kit_deck}, expected {len(STRICT_EDITS) + 1}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# A metal marker carries the ratio of each layer on its own, and the rule
# judges their sum up to the marker's layer. Other markers carry no ratio.
def metal_ratio(category, values):
    rule, _, level = category.partition("_")
    if rule != "Ant.b" or level not in METAL_RULES:
        return None
    ratios = {}
    for text in values:
        found = VALUE.search(text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    names = METAL_RATIOS[:METAL_RULES.index(level) + 1]
    return sum(ratios.get(name, 0.0) for name in names)


def read_report(path):
    markers = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((text for text in values if not text.startswith("[#")), "")
        markers.append((category, metal_ratio(category, values), shape))
    return markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerated-ratio", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        sys.exit(f"check_antenna: FAIL no GDS at {arguments.gds}")
    os.makedirs(arguments.work, exist_ok=True)
    strict_deck = os.path.join(arguments.work, "antenna_strict.drc")
    report = os.path.join(arguments.work, "antenna_strict.lyrdb")
    log = os.path.join(arguments.work, "antenna_strict.log")
    write_strict_deck(arguments.kit_deck, strict_deck)
    if os.path.exists(report):
        os.remove(report)

    start = time.time()
    command = [arguments.klayout, "-b", "-r", strict_deck,
               "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}",
               "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"log={os.path.abspath(log)}",
               "-rd", f"threads={arguments.threads}"]
    transcript = os.path.join(arguments.work, "antenna_strict.out")
    with open(transcript, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"check_antenna: FAIL KLayout exited with {status} and "
                 f"{'a' if os.path.isfile(report) else 'no'} report")
    minutes = (time.time() - start) / 60

    # A GDS on the wrong layers would pass with an empty report.
    with open(transcript) as output:
        poly = re.search(r"gatpoly_drw has (\d+) polygons", output.read())
    if poly is None or int(poly.group(1)) == 0:
        sys.exit(f"check_antenna: FAIL the deck found no gate poly in {arguments.gds}")

    # A gate is listed once, at the worst of its markers.
    worst = {}
    hard = collections.Counter()
    for category, ratio, shape in read_report(report):
        if ratio is None:
            hard[category] += 1
            continue
        if ratio > worst.get(shape, (0.0, ""))[0]:
            worst[shape] = (ratio, category)
    over = sorted(((ratio, category, shape) for shape, (ratio, category) in worst.items()
                   if ratio > arguments.tolerated_ratio), reverse=True)
    tolerated = len(worst) - len(over)

    print(f"check_antenna: {arguments.gds} ({minutes:.1f} min)")
    print(f"{'gates over ' + format(arguments.tolerated_ratio, 'g'):<28} {len(over):>6}")
    print(f"{'gates tolerated':<28} {tolerated:>6}")
    for category, count in sorted(hard.items()):
        print(f"{category:<28} {count:>6}")
    for ratio, category, shape in over[:20]:
        print(f"  {ratio:9.1f}  {category:<18} {shape}")

    if over or hard:
        print("check_antenna: FAIL")
        sys.exit(1)
    print("check_antenna: PASS")


if __name__ == "__main__":
    main()
