#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF merged with kit cell layouts into GDS
# ============================================================================
import argparse
import collections
import os
import sys
import time

import klayout.db as kdb


ROUTE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
AFTER_POINT = ("(", "+", ";", "NEW", "RECT", "VIRTUAL", "MASK")


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_tech_lef(path):
    layer_types = {}
    via_cuts = {}
    layer = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            words[0] = words[0].upper()
            if words[0] == "LAYER" and via is None and len(words) > 1 and words[1] != ";":
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                layer_types[layer] = words[1]
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                via_cuts[via] = collections.Counter()
            elif words[0] == "LAYER" and via is not None:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and via is not None:
                if layer_types.get(layer) == "CUT":
                    via_cuts[via][layer] += 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                layer = None
    return layer_types, via_cuts


# ----------------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------------
class DefCounts:
    def __init__(self):
        self.design = None
        self.masters = collections.Counter()
        self.pins = set()
        self.pin_shapes = collections.Counter()
        self.segments = collections.Counter()
        self.rects = collections.Counter()
        self.vias = collections.Counter()
        self.cuts = collections.Counter()
        self.unknown_vias = collections.Counter()


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[0].startswith("END"):
            return


def parse_vias(words, layer_types, via_cuts):
    name = words[1]
    cuts = collections.Counter()
    rows = columns = 1
    cut_layer = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYERS":
            cut_layer = words[index + 2]
        elif word == "ROWCOL":
            rows = int(words[index + 1])
            columns = int(words[index + 2])
        elif word == "PATTERN":
            raise SystemExit(f"merge_gds: via {name} has a cut pattern, which is not counted")
        elif word in ("RECT", "POLYGON") and layer_types.get(words[index + 1]) == "CUT":
            cuts[words[index + 1]] += 1
        index += 1
    if cut_layer is not None:
        cuts[cut_layer] += rows * columns
    via_cuts[name] = cuts


def parse_route(words, counts, via_cuts, special):
    layer = None
    run = 0
    index = 0
    previous = None
    while index < len(words):
        word = words[index]
        if word in ROUTE_START:
            layer = words[index + 1]
            run = 0
            index += 2
            if special and index < len(words) and words[index].lstrip("-").isdigit():
                index += 1
            previous = None
            continue
        if word == "(" and layer is not None:
            end = words.index(")", index)
            run += 1
            if run > 1:
                counts.segments[layer] += 1
            index = end + 1
            previous = ")"
            continue
        if word == "VIRTUAL":
            run = 0
        elif word == "MASK":
            index += 2
            continue
        elif word in ("RECT", "POLYGON") and previous == "+":
            counts.rects[words[index + 1]] += 1
            layer = None
        elif word == "RECT" and layer is not None:
            counts.rects[layer] += 1
            index = words.index(")", index) + 1
            previous = ")"
            continue
        elif word in via_cuts and previous == ")":
            copies = 1
            if index + 4 < len(words) and words[index + 1] == "DO":
                copies = int(words[index + 2]) * int(words[index + 4])
            counts.vias[word] += copies
            for cut_layer, cuts in via_cuts[word].items():
                counts.cuts[cut_layer] += cuts * copies
        elif word == "VIA" and previous == "+" and special:
            raise SystemExit("merge_gds: special via statements are not counted")
        elif previous == ")" and layer is not None and word not in AFTER_POINT:
            counts.unknown_vias[word] += 1
        previous = word
        index += 1


def parse_pin(words, counts):
    counts.pins.add(words[1])
    placed = "PLACED" in words or "FIXED" in words or "COVER" in words
    for index, word in enumerate(words):
        if word in ("LAYER", "POLYGON") and words[index - 1] == "+" and placed:
            counts.pin_shapes[words[index + 1]] += 1


def read_def(path, layer_types, via_cuts):
    counts = DefCounts()
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            section = words[0]
            if section == "DESIGN":
                counts.design = words[1]
            elif section == "VIAS":
                for statement in statements(design):
                    parse_vias(statement, layer_types, via_cuts)
            elif section == "COMPONENTS":
                for statement in statements(design):
                    counts.masters[statement[2]] += 1
            elif section == "PINS":
                for statement in statements(design):
                    parse_pin(statement, counts)
            elif section in ("NETS", "SPECIALNETS"):
                for statement in statements(design):
                    parse_route(statement, counts, via_cuts, section == "SPECIALNETS")
    return counts


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
def read_layer_map(path):
    wires = {}
    cuts = {}
    labels = set()
    with open(path) as mapping:
        for line in mapping:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            purposes = words[1].split(",")
            target = (int(words[2]), int(words[3]))
            if "NET" in purposes:
                wires[words[0]] = target
            if "VIA" in purposes:
                cuts[words[0]] = target
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                labels.add(target)
    return wires, cuts, labels


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
def load_layout(arguments):
    technology = kdb.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names no LEF and resolves relative paths from the
    # DEF's folder, where a missing via LEF only warns. Every path is given
    # here in full instead.
    config.map_file = os.path.abspath(arguments.layer_map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    # Masters come from the kit's layouts alone, never from LEF geometry.
    config.macro_resolution_mode = 2
    libraries = []
    for path in arguments.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    return layout


def shape_count(layout, cell, target):
    index = layout.find_layer(kdb.LayerInfo(*target))
    if index is None:
        return 0
    return cell.shapes(index).size()


def cut_count(layout, cell, target):
    index = layout.find_layer(kdb.LayerInfo(*target))
    if index is None:
        return 0
    total = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        total += 1
        shapes.next()
    return total


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_masters(layout, top, counts):
    faults = []
    placed = collections.Counter()
    for instance in top.each_inst():
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] += copies
    for master, expected in sorted(counts.masters.items()):
        cell = layout.cell(master)
        if cell is None or cell.is_empty():
            faults.append(f"master {master} has no layout ({expected} instances)")
        elif placed[master] != expected:
            faults.append(f"master {master}: {placed[master]} instances in GDS, {expected} in DEF")
    return faults, placed


# Vias are cells of their own, placed in the top cell beside the masters.
def check_cuts(layout, top, counts, cut_layers, placed):
    faults = []
    rows = []
    routing_cells = [name for name in placed if name not in counts.masters]
    for cut_layer, expected in sorted(counts.cuts.items()):
        target = cut_layers.get(cut_layer)
        if target is None:
            faults.append(f"cut layer {cut_layer} has no GDS layer in the map")
            continue
        found = shape_count(layout, top, target)
        for name in routing_cells:
            found += cut_count(layout, layout.cell(name), target) * placed[name]
        rows.append((cut_layer, expected, found))
        if found != expected:
            faults.append(f"{cut_layer}: {found} cuts in GDS, {expected} in DEF")
    return faults, rows


# The reader draws one shape for every wire segment, patch and pin
# rectangle of the DEF, so the counts must be equal.
def check_wires(layout, top, counts, wire_layers):
    faults = []
    rows = []
    layers = set(counts.segments) | set(counts.rects) | set(counts.pin_shapes)
    for layer in sorted(layers):
        target = wire_layers.get(layer)
        if target is None:
            faults.append(f"layer {layer} has no GDS layer in the map")
            continue
        expected = counts.segments[layer] + counts.rects[layer] + counts.pin_shapes[layer]
        found = shape_count(layout, top, target)
        rows.append((layer, expected, found))
        if found != expected:
            faults.append(f"{layer}: {found} shapes in GDS, {expected} wires, patches and pins in DEF")
    return faults, rows


# The LVS deck finds ports by their text on each metal's label layer.
def check_labels(top, counts, label_layers):
    labels = set()
    for target in label_layers:
        index = top.layout().find_layer(kdb.LayerInfo(*target))
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text_string)
    missing = sorted(counts.pins - labels)
    return [f"pin {name} has no label" for name in missing[:20]] + (
        [f"and {len(missing) - 20} more pins without a label"] if len(missing) > 20 else [])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    layer_types, via_cuts = read_tech_lef(arguments.lef[0])
    counts = read_def(arguments.def_file, layer_types, via_cuts)
    wire_layers, cut_layers, label_layers = read_layer_map(arguments.layer_map)
    print(f"merge_gds: DEF {counts.design}, {sum(counts.masters.values())} instances of "
          f"{len(counts.masters)} masters, {sum(counts.vias.values())} vias ({time.time() - start:.0f} s)")

    layout = load_layout(arguments)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"merge_gds: layout read ({time.time() - start:.0f} s)")

    faults, placed = check_masters(layout, top, counts)
    cut_faults, cut_rows = check_cuts(layout, top, counts, cut_layers, placed)
    wire_faults, wire_rows = check_wires(layout, top, counts, wire_layers)
    faults += cut_faults + wire_faults + check_labels(top, counts, label_layers)
    for name, uses in sorted(counts.unknown_vias.items()):
        faults.append(f"via {name} is defined in neither the DEF nor the technology LEF ({uses} uses)")

    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        faults.append(f"cells outside {arguments.top}: {' '.join(others[:10])}")

    print(f"{'layer':<12} {'DEF':>10} {'GDS':>10}")
    for layer, expected, found in cut_rows + wire_rows:
        print(f"{layer:<12} {expected:>10} {found:>10}")

    if faults:
        for fault in faults:
            print(f"merge_gds: FAIL {fault}")
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    size = os.path.getsize(arguments.out) / 1e6
    print(f"merge_gds: wrote {arguments.out}, top {arguments.top}, {size:.0f} MB "
          f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
