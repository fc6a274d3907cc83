#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed DEF
# ============================================================================
"""Holds a placed cci DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

SETTINGS = [
    "DIE_WIDTH", "DIE_HEIGHT", "CORE_MARGIN", "STRIP_SHARE", "KEEPOUT_SIZE", "KEEPOUT_LAYERS",
    "CHANNEL_WIDTH", "BACK_GAP", "WEST_PIN_LOW", "WEST_PIN_HIGH", "NORTH_PIN_LEFT",
    "NORTH_PIN_RIGHT", "SOUTH_PIN_LEFT", "SOUTH_PIN_RIGHT", "SIDE_LAYER", "END_LAYER",
    "SIGNAL_LAYERS", "SCAN_ENABLE", "TARGET_UTILIZATION", "TARGET_ASPECT", "SCAN_CHAINS",
    "OUTLINE", "STRIP_UTILIZATION",
    "TECH_LEF", "CELL_LEF", "SRAM_LEFS",
]

SIGNAL_RANGE = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
TOLERANCE = 0.5


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "supply_pins": {}, "blockages": [], "rows": [], "nets": {},
              "special_layers": set(), "wire_layers": set(), "units": None, "die": None}
    section = None
    buffer = []
    with open(path) as def_file:
        for raw in def_file:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.append(line)
            if not line.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            parse_statement(design, section, statement)
    if design["units"] is None or design["die"] is None or len(design["die"]) != 4:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    design["die"] = [value / design["units"] for value in design["die"]]
    return design


def parse_statement(design, section, statement):
    scale = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unparsed component: {statement[:120]}")
        name, master = match.groups()
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4))
        design["components"][name] = (master, location)
    elif section == "PINS":
        match = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not match:
            raise ValueError(f"unparsed pin: {statement[:120]}")
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            design["supply_pins"][match.group(1)] = set(re.findall(r"\+\s+LAYER\s+(\S+)", statement))
            return
        design["pins"][match.group(1)] = (layer.group(1) if layer else None, location)
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else None)
        if not rect or kind is None:
            raise ValueError(f"unparsed blockage: {statement[:120]}")
        design["blockages"].append((kind, [int(value) / scale for value in rect.groups()]))
    elif section == "NETS":
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise ValueError(f"unparsed net: {statement[:120]}")
        head = statement.split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["wire_layers"].add(layer)
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)\s+\d", statement):
            design["special_layers"].add(layer)


def read_settings():
    missing = [name for name in SETTINGS if name not in os.environ]
    if missing:
        raise KeyError("settings not given: " + " ".join(missing))
    return {name: os.environ[name] for name in SETTINGS}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.results = []

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] + 1e-6 and box[1] <= other[1] + 1e-6 and \
        box[2] >= other[2] - 1e-6 and box[3] >= other[3] - 1e-6


def macro_box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_range(text):
    first, _, last = text.partition("-")
    last = last or first
    if first not in SIGNAL_RANGE or last not in SIGNAL_RANGE:
        return None
    return SIGNAL_RANGE[SIGNAL_RANGE.index(first):SIGNAL_RANGE.index(last) + 1]


def expected_side(port):
    name = port.split("[")[0]
    if name.startswith("smp_"):
        return "west"
    if name.startswith("soft_"):
        return "east"
    if name.startswith("mac_") or name.startswith("reg_"):
        return "north"
    if name in ("clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "scan_en",
                "scan_in", "scan_out"):
        return "south"
    return None


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def lane_of(port):
    name = port.split("[")[0]
    width = {"smp_data": 64, "smp_carrier": 2, "smp_clip": 2, "soft_data": 30, "soft_carrier": 2}
    return bit_of(port) // width.get(name, 1)


def side_of(location, die):
    x, y = location
    width, height = die[2], die[3]
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def check(design, settings, stage, checker):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = float(settings["CORE_MARGIN"])
    full_height = float(settings["DIE_HEIGHT"])
    strip = round(float(settings["STRIP_SHARE"]) * full_height)
    kept_top = full_height - strip - 2 * margin
    second = settings["OUTLINE"] == "strip"
    expected_height = full_height - strip if second else full_height
    keepout = float(settings["KEEPOUT_SIZE"])
    keepout_box = (0.0, 0.0, keepout, keepout)
    sizes, classes = read_lef_sizes([settings["TECH_LEF"], settings["CELL_LEF"]]
                                    + settings["SRAM_LEFS"].split())

    # ---- outline ----
    # The second outline keeps the first one's width and loses its north strip.
    aspect = die_width / full_height
    target = float(settings["TARGET_ASPECT"])
    checker.record("outline", abs(aspect - target) <= 0.02 * target and
                   die_width == float(settings["DIE_WIDTH"]) and die_height == expected_height,
                   f"die {die_width:.0f} x {die_height:.0f} um, first outline's aspect {aspect:.3f} "
                   f"(target {target})" + (f", north strip of {strip:.0f} um removed" if second else ""))

    # ---- keep-out ----
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    routing = {kind for kind, box in design["blockages"] if kind != "PLACEMENT" and covers(box, keepout_box)}
    missing = [layer for layer in settings["KEEPOUT_LAYERS"].split() if layer not in routing]
    rows_inside = 0
    for row in design["rows"]:
        x, y = float(row[3]) / design["units"], float(row[4]) / design["units"]
        count = int(row[row.index("DO") + 1]) if "DO" in row else 1
        step = float(row[row.index("STEP") + 1]) / design["units"] if "STEP" in row else 0
        site_width, site_height = sizes.get(row[2], (0.48, 3.78))
        box = (x, y, x + max(count * step, site_width), y + site_height)
        if overlaps(box, keepout_box):
            rows_inside += 1
    cells_inside = []
    for name, (master, location) in design["components"].items():
        if location is None or master not in sizes:
            continue
        if overlaps(macro_box(location, sizes[master]), keepout_box):
            cells_inside.append(name)
    checker.record("keepout", any(covers(box, keepout_box) for box in placement) and not missing
                   and rows_inside == 0 and not cells_inside,
                   f"{keepout:.0f} um square, routing blockage missing on {missing or 'none'}, "
                   f"{rows_inside} rows and {len(cells_inside)} cells inside"
                   + (f" ({cells_inside[0]} ...)" if cells_inside else ""))

    # ---- macros ----
    macros = {name: (master, location) for name, (master, location) in design["components"].items()
              if classes.get(master) == "BLOCK"}
    lanes = sorted({lane_of(port) for port in design["pins"] if port.startswith("smp_valid")})
    expected_macros = 9 * len(lanes) + 1
    faults = []
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            faults.append(f"{name} unplaced")
            continue
        box = macro_box(location, sizes[master])
        boxes[name] = box
        if location[2] not in ("N", "FS"):
            faults.append(f"{name} turned {ORIENT_NAMES.get(location[2], location[2])}")
        if box[0] < margin - TOLERANCE or box[1] < margin - TOLERANCE or \
                box[2] > die_width - margin + TOLERANCE or box[3] > die_height - margin + TOLERANCE:
            faults.append(f"{name} outside the core")
        if box[3] > kept_top + 1e-6:
            faults.append(f"{name} top {box[3]:.2f} above {kept_top:.0f}")
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(boxes[name], boxes[other]):
                faults.append(f"{name} overlaps {other}")
    checker.record("macros", len(macros) == expected_macros and not faults,
                   f"{len(macros)} of {expected_macros} macros; " + ("; ".join(faults[:4]) or "all R0 or MX, inside the kept area"))

    # ---- buffer banks ----
    channel = float(settings["CHANNEL_WIDTH"])
    back_gap = float(settings["BACK_GAP"])
    faults = []
    banks = {}
    for name in macros:
        match = re.search(r"lane\W*(\d+)\W.*u_buffer\W+u_(victim|aggr)_ram(\d+)\W+u_macro$", name)
        if match:
            banks.setdefault(int(match.group(1)), {})[(match.group(2), int(match.group(3)))] = name
    for lane in lanes:
        bank = banks.get(lane, {})
        if len(bank) != 8:
            faults.append(f"lane {lane} has {len(bank)} buffer macros")
            continue
        stack = []
        for first in (0, 2):
            for kind in ("victim", "aggr"):
                lower, upper = bank[(kind, first)], bank[(kind, first + 1)]
                if lower not in boxes or upper not in boxes:
                    faults.append(f"lane {lane} {kind} pair {first} unplaced")
                    continue
                if macros[lower][1][2] != "FS" or macros[upper][1][2] != "N":
                    faults.append(f"lane {lane} {kind} pair {first} does not face its channel")
                gap = boxes[upper][1] - boxes[lower][3]
                if abs(gap - channel) > TOLERANCE or abs(boxes[upper][0] - boxes[lower][0]) > TOLERANCE:
                    faults.append(f"lane {lane} {kind} pair {first} channel {gap:.2f} um")
                stack.append((boxes[lower], boxes[upper]))
        for below, above in zip(stack, stack[1:]):
            gap = above[0][1] - below[1][3]
            if abs(gap - back_gap) > TOLERANCE or abs(above[0][0] - below[0][0]) > TOLERANCE:
                faults.append(f"lane {lane} back gap {gap:.2f} um")
    checker.record("banks", not faults, "; ".join(faults[:4]) or
                   f"{len(lanes)} bank of one column, channels {channel:.0f} um, back gaps {back_gap:.0f} um")

    # ---- pins ----
    faults = []
    sides = {}
    for port, (layer, location) in design["pins"].items():
        side = expected_side(port)
        if side is None:
            faults.append(f"{port} has no edge")
            continue
        if location is None:
            faults.append(f"{port} unplaced")
            continue
        found = side_of(location, die)
        if found != side:
            faults.append(f"{port} on the {found} edge")
        wanted = settings["SIDE_LAYER"] if side in ("west", "east") else settings["END_LAYER"]
        if layer != wanted:
            faults.append(f"{port} on {layer}")
        if side in ("west", "east") and location[1] > kept_top:
            faults.append(f"{port} at y {location[1]:.1f}")
        sides.setdefault(side, []).append((port, location))
    west_low, west_high = float(settings["WEST_PIN_LOW"]), float(settings["WEST_PIN_HIGH"])
    for port, location in sides.get("west", []):
        if not west_low - TOLERANCE <= location[1] <= west_high + TOLERANCE:
            faults.append(f"{port} at y {location[1]:.1f}")
    lane_tops = {}
    for port, location in sides.get("west", []):
        lane = lane_of(port)
        low, high = lane_tops.get(lane, (1e9, -1e9))
        lane_tops[lane] = (min(low, location[1]), max(high, location[1]))
    if 0 in lane_tops and 1 in lane_tops and lane_tops[0][1] >= lane_tops[1][0]:
        faults.append("lane 0 samples not below lane 1")
    for side, low, high in (("north", "NORTH_PIN_LEFT", "NORTH_PIN_RIGHT"), ("south", "SOUTH_PIN_LEFT", "SOUTH_PIN_RIGHT")):
        for port, location in sides.get(side, []):
            if not float(settings[low]) - TOLERANCE <= location[0] <= float(settings[high]) + TOLERANCE:
                faults.append(f"{port} at x {location[0]:.1f}")
    south = sorted(sides.get("south", []), key=lambda item: item[1][0])
    if south and south[0][0] != "clk_core":
        faults.append(f"{south[0][0]} west of clk_core")
    expected = len(lanes) * (70 + 34) + 77 + 38
    if len(design["pins"]) != expected:
        faults.append(f"{len(design['pins'])} pins, {expected} expected")
    checker.record("pins", not faults, "; ".join(faults[:4]) or
                   f"{len(design['pins'])} pins on their edges and layers")

    # ---- routing layers ----
    layers = layer_range(settings["SIGNAL_LAYERS"])
    faults = []
    if layers is None:
        faults.append(f"signal layers {settings['SIGNAL_LAYERS']} outside Metal1 to Metal5")
    stray = sorted(layer for layer in design["wire_layers"] if layer not in (layers or []))
    if stray:
        faults.append(f"signal wires on {' '.join(stray)}")
    if "TopMetal2" in design["special_layers"]:
        faults.append("supply wires on TopMetal2")
    for net in ("VDD", "VSS"):
        if design["supply_pins"].get(net) != {"TopMetal1"}:
            faults.append(f"{net} pins on {sorted(design['supply_pins'].get(net, [])) or 'no layer'}")
    checker.record("layers", not faults, "; ".join(faults) or
                   f"signals on {settings['SIGNAL_LAYERS']}, supply pins on TopMetal1, nothing on TopMetal2")

    # ---- utilization ----
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            raise KeyError(f"{master} of {name} is in no LEF")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += width * height
        if location is None:
            unplaced += 1
    core_width = die_width - 2 * margin
    core_height = die_height - 2 * margin
    keepout_core = max(0.0, keepout - margin) ** 2
    free = core_width * core_height - macro_area - keepout_core
    utilization = 100.0 * cell_area / free
    limit = float(settings["STRIP_UTILIZATION" if second else "TARGET_UTILIZATION"])
    checker.record("utilization", utilization <= limit and unplaced == 0,
                   f"{utilization:.1f}% of {free / 1e6:.3f} mm2 (target {limit:.0f}%), {unplaced} cells unplaced")

    # ---- scan ----
    check_scan(design, settings, stage, checker)


def check_scan(design, settings, stage, checker):
    components = design["components"]
    plain = [name for name, (master, _) in components.items() if re.match(r"sg13g2_dfrbp", master)]
    scan = {name for name, (master, _) in components.items() if re.match(r"sg13g2_sdf", master)}

    # Pins by instance, through the scan enable's buffer tree
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    # Repair builds the tree from buffers and inverter pairs, so the polarity
    # of each net is followed and only true copies of the enable count.
    polarity = {}
    frontier = [(settings["SCAN_ENABLE"], 0)]
    while frontier:
        net, inverted = frontier.pop()
        if net in polarity or net not in design["nets"]:
            continue
        polarity[net] = inverted
        for instance, pin in design["nets"][net]:
            master = components.get(instance, (None, None))[0]
            if master and re.match(r"sg13g2_buf_", master) and pin == "A":
                frontier.append((pin_net.get((instance, "X")), inverted))
            if master and re.match(r"sg13g2_inv_", master) and pin == "A":
                frontier.append((pin_net.get((instance, "Y")), 1 - inverted))
    enable_nets = {net for net, inverted in polarity.items() if not inverted}
    unenabled = [name for name in scan if pin_net.get((name, "SCE")) not in enable_nets]
    checker.record("scan_flops", scan and not plain and not unenabled,
                   f"{len(scan)} scan flops, {len(plain)} plain flops, {len(unenabled)} without {settings['SCAN_ENABLE']} on SE")

    stitched = [name for name in scan if (name, "SCD") in pin_net]
    if stage == "place":
        checker.record("scan_chains", True, f"{len(stitched)} SI pins joined; chains are stitched after placement")
        return
    # Port buffers and repair buffers may sit on any chain link, so each link
    # is followed through buffers and inverter pairs to its true copies.
    def copies(start):
        found = {start: 0}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, (None, None))[0]
                if not master or pin != "A":
                    continue
                if re.match(r"sg13g2_buf_", master):
                    output, flip = pin_net.get((instance, "X")), 0
                elif re.match(r"sg13g2_inv_", master):
                    output, flip = pin_net.get((instance, "Y")), 1
                else:
                    continue
                if output is not None and output not in found:
                    found[output] = found[net] ^ flip
                    frontier.append(output)
        return [net for net, inverted in found.items() if not inverted]

    chains = 0
    seen = set()
    for index in range(int(settings["SCAN_CHAINS"])):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        while net is not None:
            reach = copies(net)
            if any(instance == "PIN" and pin == f"scan_out[{index}]"
                   for link in reach for instance, pin in design["nets"].get(link, [])):
                chains += 1
                break
            nexts = [instance for link in reach for instance, pin in design["nets"].get(link, [])
                     if pin == "SCD" and instance in scan]
            if len(nexts) != 1 or nexts[0] in seen:
                break
            seen.add(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
    checker.record("scan_chains", chains == int(settings["SCAN_CHAINS"]) and len(seen) == len(scan),
                   f"{chains} of {settings['SCAN_CHAINS']} chains, {len(seen)} of {len(scan)} flops on them")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["place", "stitched"], required=True)
    parser.add_argument("--expect-faults", help="file naming exactly the checks that must fail")
    parser.add_argument("--pending", help="list of open items; a failed check listed there as "
                        "OUTLINE_CHECK is reported open")
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings()
        design = read_def(args.def_file)
        check(design, settings, args.stage, checker)
    except (OSError, KeyError, ValueError, IndexError) as error:
        checker.record("run", False, f"check could not run: {error}")

    failed = sorted(name for name, passed, _ in checker.results if not passed)
    passed = len(checker.results) - len(failed)
    if args.expect_faults:
        with open(args.expect_faults) as listing:
            expected = sorted(line.split("#")[0].strip() for line in listing if line.split("#")[0].strip())
        verdict = failed == expected and bool(expected)
        print(f"expected faults {' '.join(expected)}; found {' '.join(failed) or 'none'}")
        print(f"{1 if verdict else 0} passed, {0 if verdict else 1} failed")
        return 0 if verdict else 1
    listed = set()
    if args.pending:
        try:
            listed = pending_keys(args.pending)
        except OSError as error:
            print(f"FAIL  run  pending list could not be read: {error}")
            return 1
    outline = "cci_strip" if os.environ.get("OUTLINE") == "strip" else "cci"
    still = [name for name in failed if f"{outline}_{name}" not in listed]
    for name in failed:
        if name not in still:
            print(f"OPEN  {name:22s} listed as {outline}_{name} in {args.pending}")
    print(f"{passed} passed, {len(failed) - len(still)} open, {len(still)} failed")
    return 1 if still else 0


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
