#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views of the cci block
# ============================================================================
import argparse
import filecmp
import os
import re
import sys

EXCEPTIONS = ('set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path',
              'set_case_analysis', 'set_disable_timing', 'set_clock_groups')
HELPER_WORDS = ('at_mean_arrival', 'mean_clock_arrival', 'clock_arrival::')
LIBERTY_CORNERS = {'slow': (1.08, 125.0), 'typ': (1.20, 25.0), 'fast': (1.32, -40.0)}


class Checker:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f'fault: {text}')


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def netlist_ports(path, top):
    """Ports of the top module as {name: (direction, width)} in order."""
    with open(path) as file:
        text = file.read(2_000_000)
    start = re.search(rf'^module\s+{re.escape(top)}\s*\(', text, re.M)
    if not start:
        sys.exit(f'check_views: no module {top} in {path}')
    end = text.find('endmodule', start.end())
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;',
                             text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else None
        ports[name] = (direction, width)
    if not ports:
        sys.exit(f'check_views: module {top} in {path} declares no ports')
    return ports


def bit_names(ports):
    names = {}
    for name, (direction, width) in ports.items():
        if width is None:
            names[name] = direction
        else:
            for bit in range(width):
                names[f'{name}[{bit}]'] = direction
    return names


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    lines = [f'module {args.wrapper_top} ({", ".join(ports)});']
    for name, (direction, width) in ports.items():
        lines.append(f'  {direction} {f"[{width - 1}:0] " if width else ""}{name};')
    connections = ',\n'.join(f'    .{name}({name})' for name in ports)
    lines += [f'  {args.top} u_block (\n{connections}\n  );', 'endmodule', '']
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines))


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path, top):
    with open(path) as file:
        lines = file.read().splitlines()
    macro = {'size': None, 'pins': {}, 'obs': {}}
    inside = False
    pin = None
    layer = None
    section = None
    for line in lines:
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[:2] == ['MACRO', top]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ['END', top]:
            break
        if words[0] == 'SIZE':
            macro['size'] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin, section = words[1], 'pin'
            macro['pins'][pin] = {'use': 'SIGNAL', 'rects': []}
        elif words[0] == 'USE' and section == 'pin':
            macro['pins'][pin]['use'] = words[1]
        elif words[0] == 'OBS':
            section = 'obs'
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            rect = tuple(float(value) for value in words[1:5])
            if section == 'pin':
                macro['pins'][pin]['rects'].append((layer, rect))
            elif section == 'obs':
                macro['obs'].setdefault(layer, []).append(rect)
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            section = None
    return macro


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])))


def report_pins(pins, width, height):
    """Edge, layer and span of the signal pins, as the chip sees them."""
    edges = {}
    for name, pin in pins.items():
        for layer, (x0, y0, x1, y1) in pin['rects'][:1]:
            if x0 <= 0.0:
                edge, along = 'west', (y0 + y1) / 2
            elif x1 >= width:
                edge, along = 'east', (y0 + y1) / 2
            elif y0 <= 0.0:
                edge, along = 'south', (x0 + x1) / 2
            elif y1 >= height:
                edge, along = 'north', (x0 + x1) / 2
            else:
                edge, along = 'inside', (x0 + x1) / 2
            edges.setdefault(edge, []).append((along, name, layer))
    for edge in ('west', 'east', 'north', 'south', 'inside'):
        if edge not in edges:
            continue
        entries = sorted(edges[edge])
        axis = 'y' if edge in ('west', 'east') else 'x'
        layers = ' '.join(sorted({layer for along, name, layer in entries}))
        print(f'pins: {edge:6s} {len(entries):3d} {layers:8s} {axis} {entries[0][0]:.2f}..{entries[-1][0]:.2f}, '
              f'{entries[0][1]} to {entries[-1][1]}')
    for name in ('clk_core', 'clk_reg'):
        for edge, entries in edges.items():
            for along, pin, layer in entries:
                if pin == name:
                    print(f'pins: {name} on the {edge} edge at {along:.2f} um, {layer}')


def check_lef(checker, args, ports):
    macro = read_lef(os.path.join(args.views, f'{args.top}.lef'), args.top)
    if macro['size'] is None:
        checker.fault(f'abstract has no macro {args.top} with a size')
        return
    width, height = macro['size']
    die = (0.0, 0.0, width, height)
    keepout = tuple(float(value) for value in args.keepout_box.split(','))

    signal = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing or extra:
        checker.fault(f'abstract pins differ from the netlist: missing {missing[:5]}, extra {extra[:5]}')
    empty = sorted(name for name, pin in signal.items() if not pin['rects'])
    if empty:
        checker.fault(f'abstract pins without a shape: {empty[:5]}')

    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        pin = macro['pins'].get(net)
        layers = sorted({layer for layer, rect in pin['rects']}) if pin else []
        if not pin or pin['use'] != use or layers != [args.supply_layer]:
            checker.fault(f'supply pin {net} is not a {use} pin on {args.supply_layer} alone '
                          f'(found {pin["use"] if pin else "no pin"} on {layers})')
        else:
            print(f'abstract: {net} {len(pin["rects"])} straps on {args.supply_layer}')

    report_pins(signal, width, height)
    for net in ('VDD', 'VSS'):
        rects = [rect for layer, rect in macro['pins'].get(net, {'rects': []})['rects']]
        crossing = sum(overlap(rect, keepout) > 0 for rect in rects)
        print(f'abstract: {crossing} {net} straps on {args.supply_layer} cross the keep-out')

    for layer in args.keepout_layers:
        rects = macro['obs'].get(layer, [])
        inside = sum(overlap(rect, keepout) for rect in rects)
        covered = sum(overlap(rect, die) for rect in rects)
        expected = area(die) - area(keepout)
        if inside > 0:
            checker.fault(f'{layer} obstruction covers {inside:.0f} um2 of the keep-out')
        elif abs(covered - expected) > 1.0:
            checker.fault(f'{layer} obstruction covers {covered:.0f} um2, the die less the keep-out is '
                          f'{expected:.0f} um2')
        else:
            print(f'abstract: {layer} blocked over the die less the keep-out')
    for layer in args.blocked_layers:
        if not any(overlap(rect, die) >= area(die) - 1.0 for rect in macro['obs'].get(layer, [])):
            checker.fault(f'{layer} is not blocked over the whole die')
    print(f'abstract: {args.top} {width:g} x {height:g} um, {len(signal)} signal pins')


# ----------------------------------------------------------------------------
# Timing models and parasitics
# ----------------------------------------------------------------------------
def check_liberty(checker, args, corner, ports):
    path = os.path.join(args.views, f'{args.top}_{corner}.lib')
    with open(path) as file:
        text = file.read()
    voltage = re.search(r'nom_voltage\s*:\s*([-0-9.]+)', text)
    temperature = re.search(r'nom_temperature\s*:\s*([-0-9.]+)', text)
    cell = re.search(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
    expected = LIBERTY_CORNERS[corner]
    if not (voltage and temperature and cell):
        checker.fault(f'{corner} model has no cell, voltage or temperature')
        return
    if (float(voltage.group(1)), float(temperature.group(1))) != expected or cell.group(1) != args.top:
        checker.fault(f'{corner} model is {cell.group(1)} at {voltage.group(1)} V, '
                      f'{temperature.group(1)} C; {args.top} at {expected[0]} V, {expected[1]} C expected')
    pins = set(re.findall(r'^\s*pin\s*\(\s*"([^"]+)"\s*\)', text, re.M))
    if pins != set(ports):
        checker.fault(f'{corner} model pins differ from the netlist: '
                      f'missing {sorted(set(ports) - pins)[:5]}, extra {sorted(pins - set(ports))[:5]}')
    for clock in args.clocks:
        block = re.search(r'pin\s*\(\s*"%s"\s*\)(.*?)(?=\n    pin\s*\(|\Z)' % re.escape(clock), text, re.S)
        tree = {}
        for kind in ('min', 'max'):
            found = block and re.search(r'timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*'
                                        r'values\("([-0-9.e]+)' % kind, block.group(1))
            tree[kind] = float(found.group(1)) if found else None
        if None in tree.values():
            checker.fault(f'{corner} model has no clock tree path for {clock}')
        else:
            print(f'model: {corner} {clock} insertion {tree["min"]:.3f} to {tree["max"]:.3f} ns '
                  f'at a sharp edge')
    arcs = len(re.findall(r'timing_type\s*:\s*setup_rising', text))
    print(f'model: {corner} {voltage.group(1)} V {temperature.group(1)} C, {len(pins)} pins, '
          f'{arcs} setup arcs')


def spef_total(path):
    nets = 0
    total = 0.0
    design = None
    with open(path) as file:
        for line in file:
            if line.startswith('*D_NET'):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith('*DESIGN ') or line.startswith('*DESIGN\t'):
                design = line.split(None, 1)[1].strip().strip('"')
    return design, nets, total


def check_spef(checker, args):
    figures = {}
    for corner in args.rc_corners:
        design, nets, total = spef_total(os.path.join(args.views, f'{args.top}_rc_{corner}.spef'))
        if design != args.top or nets == 0:
            checker.fault(f'SPEF {corner} holds design {design} with {nets} nets')
        figures[corner] = (nets, total)
        print(f'parasitics: {corner:4s} {nets} nets, {total:.2f} total capacitance')
    if len({nets for nets, total in figures.values()}) > 1:
        checker.fault('the SPEF corners hold different nets')
    if set(figures) >= {'min', 'nom', 'max'}:
        if not figures['min'][1] < figures['nom'][1] < figures['max'][1]:
            checker.fault('SPEF capacitance is not ordered min < nom < max')


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def check_sdc(checker, path):
    name = os.path.basename(path)
    with open(path) as file:
        lines = file.read().splitlines()
    clocks = 0
    for number, line in enumerate(lines, 1):
        code = line.split('#', 1)[0]
        if re.match(r'^\s*source\b', code):
            checker.fault(f'{name}:{number} sources a file: {line.strip()}')
        if any(word in code for word in HELPER_WORDS) or '/opt/' in code:
            checker.fault(f'{name}:{number} needs the sign-off helper: {line.strip()}')
        clocks += code.strip().startswith('create_clock')
        words = code.split()
        if words and words[0] in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above].split() and lines[above].split()[0] in EXCEPTIONS:
                above -= 1
            reason = lines[above].strip() if above >= 0 else ''
            if not reason.startswith('#') or re.match(r'^#\s*[-=]+\s*$', reason):
                checker.fault(f'{name}:{number} exception without a reason: {line.strip()}')
    if clocks == 0:
        checker.fault(f'{name} creates no clock')


# ----------------------------------------------------------------------------
# Port timing of the model against the flat block
# ----------------------------------------------------------------------------
def read_slack(checker, path):
    table = {}
    if not os.path.isfile(path):
        checker.fault(f'port slack table {path} is missing')
        return table
    with open(path) as file:
        header = file.readline().split()
        if header != ['port', 'dir', 'setup_ns', 'hold_ns']:
            checker.fault(f'{path} has no slack header')
            return table
        for number, line in enumerate(file, 2):
            fields = line.split()
            if not fields:
                continue
            try:
                port, direction, setup, hold = fields
                table[port] = (direction,
                               None if setup == 'none' else float(setup),
                               None if hold == 'none' else float(hold))
            except ValueError:
                checker.fault(f'{path}:{number} cannot be read: {line.strip()}')
    return table


def group_of(port, direction):
    return f'{port.split("_")[0].split("[")[0]} {direction}'


def compare_timing(checker, args, corner, reference, what, optimism, pessimism):
    """Rows of worst slack by port group, the reference table against the
    model, with a fault for every port outside the bounds."""
    flat = read_slack(checker, os.path.join(args.timing, f'{reference}_{corner}.txt'))
    model = read_slack(checker, os.path.join(args.timing, f'model_{corner}.txt'))
    skipped = set(args.clocks) | set(args.unclocked)
    ports = sorted(set(flat) - skipped)
    if not ports or sorted(set(model) - skipped) != ports:
        checker.fault(f'{corner}: the model top and the {what} time different ports')
        return []
    groups = {}
    worst = [0.0, 0.0]
    for port in ports:
        direction, *flat_slack = flat[port]
        _, *model_slack = model[port]
        group = groups.setdefault(group_of(port, direction), [[None, None], [None, None], [0.0, 0.0]])
        for check in (0, 1):
            first, second = flat_slack[check], model_slack[check]
            if (first is None) != (second is None):
                checker.fault(f'{corner}: {port} {("setup", "hold")[check]} is timed on one side only '
                              f'({what} {first}, model {second})')
                continue
            if first is None:
                continue
            difference = second - first
            for index, value in ((0, first), (1, second)):
                if group[index][check] is None or value < group[index][check]:
                    group[index][check] = value
            if abs(difference) > abs(group[2][check]):
                group[2][check] = difference
            if abs(difference) > abs(worst[check]):
                worst[check] = difference
            if difference > optimism or -difference > pessimism:
                checker.fault(f'{corner}: {port} {("setup", "hold")[check]} slack {second:.3f} ns through '
                              f'the model, {first:.3f} ns on the {what}, {difference:+.3f} ns apart')
    rows = []
    for group, ((flat_setup, flat_hold), (model_setup, model_hold), (setup_gap, hold_gap)) in sorted(groups.items()):
        if flat_setup is None and flat_hold is None:
            continue
        rows.append((corner, group, flat_setup, model_setup, setup_gap, flat_hold, model_hold, hold_gap))
    print(f'timing: {corner} model against the {what}, largest difference setup {worst[0]:+.4f} ns, '
          f'hold {worst[1]:+.4f} ns')
    if reference == 'flat':
        for port in sorted(set(args.unclocked) & set(flat)):
            print(f'timing: {corner} {port} not compared, setup {text(flat[port][1])} ns on the {what}, '
                  f'{text(model.get(port, (None, None))[1])} ns through the model')
    return rows


def print_rows(rows):
    print(f'{"corner":6s}  {"ports":11s}  {"setup":>7s}  {"model":>7s}  {"gap":>7s}  '
          f'{"hold":>7s}  {"model":>7s}  {"gap":>7s}')
    for corner, group, *values in rows:
        print(f'{corner:6s}  {group:11s}  ' + '  '.join(
            f'{text(value, index in (2, 5)):>7s}' for index, value in enumerate(values)))
    print()


def text(value, sign=False):
    if value is None:
        return '-'
    return f'{value:+.3f}' if sign else f'{value:.3f}'


def run_check(args):
    checker = Checker()
    path = {}
    names = [f'{args.top}.gds', f'{args.top}.lef', f'{args.top}.v']
    names += [f'{args.top}_rc_{corner}.spef' for corner in args.rc_corners]
    names += [f'{args.top}_{corner}.lib' for corner in args.corners]
    names += [f'{args.top}_{mode}_{corner}.sdc' for mode in args.modes for corner in args.corners]
    for name in names:
        full = os.path.join(args.views, name)
        if os.path.isfile(full) and os.path.getsize(full) > 0:
            path[name] = full
        else:
            checker.fault(f'view {name} is missing or empty')

    def present(*wanted):
        return all(name in path for name in wanted)

    gds = f'{args.top}.gds'
    if present(gds):
        if filecmp.cmp(path[gds], args.signed_gds, shallow=False):
            print(f'gds: identical to {args.signed_gds}')
        else:
            checker.fault(f'{gds} differs from the signed-off {args.signed_gds}')

    netlist = f'{args.top}.v'
    if not present(netlist):
        print('VIEWS FAIL, no netlist to check the other views against')
        return 1
    ports = bit_names(netlist_ports(path[netlist], args.top))
    if present(f'{args.top}.lef'):
        check_lef(checker, args, ports)
    for corner in args.corners:
        if present(f'{args.top}_{corner}.lib'):
            check_liberty(checker, args, corner, ports)
    if present(*[f'{args.top}_rc_{corner}.spef' for corner in args.rc_corners]):
        check_spef(checker, args)
    for mode in args.modes:
        for corner in args.corners:
            if present(f'{args.top}_{mode}_{corner}.sdc'):
                check_sdc(checker, path[f'{args.top}_{mode}_{corner}.sdc'])

    flat_rows = []
    alone_rows = []
    for corner in args.corners:
        flat_rows += compare_timing(checker, args, corner, 'flat', 'flat block',
                                    args.optimism, args.pessimism)
        alone_rows += compare_timing(checker, args, corner, 'alone', 'flat block under the stand-alone SDC',
                                     args.model_margin, args.model_margin)
    print()
    print('Worst port slack (ns) of each group, the flat block under the project\'s constraints')
    print('against the model in a top under the stand-alone SDC. The gap is the largest difference')
    print(f'of any port of the group, and the model may be at most {args.optimism:.3f} ns above and')
    print(f'{args.pessimism:.3f} ns below the flat slack.')
    print()
    print_rows(flat_rows)
    print('The same against the flat block under the stand-alone SDC, which leaves the model\'s')
    print(f'own error, at most {args.model_margin:.3f} ns either way.')
    print()
    print_rows(alone_rows)

    if checker.faults:
        print(f'VIEWS FAIL, {len(checker.faults)} faults')
        return 1
    print('VIEWS PASS')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views of a block.')
    commands = parser.add_subparsers(dest='command', required=True)

    wrapper = commands.add_parser('wrapper', help='write a one-instance top for the timing model')
    wrapper.add_argument('--netlist', required=True)
    wrapper.add_argument('--top', required=True)
    wrapper.add_argument('--wrapper-top', required=True)
    wrapper.add_argument('--out', required=True)

    check = commands.add_parser('check', help='check a views folder')
    check.add_argument('--views', required=True)
    check.add_argument('--top', required=True)
    check.add_argument('--timing', required=True, help='folder of the port slack tables')
    check.add_argument('--signed-gds', required=True)
    check.add_argument('--corners', nargs='+', required=True)
    check.add_argument('--rc-corners', nargs='+', required=True)
    check.add_argument('--modes', nargs='+', required=True)
    check.add_argument('--clocks', nargs='+', required=True)
    check.add_argument('--optimism', type=float, required=True,
                       help='most that the model slack may exceed the flat slack (ns)')
    check.add_argument('--pessimism', type=float, required=True,
                       help='most that the model slack may fall below the flat slack (ns)')
    check.add_argument('--model-margin', type=float, required=True,
                       help='most that the model slack may differ from the flat slack under the same SDC (ns)')
    check.add_argument('--unclocked', nargs='*', default=[],
                       help='ports reported but not compared, such as asynchronous resets')
    check.add_argument('--keepout-box', required=True, help='x0,y0,x1,y1 in um')
    check.add_argument('--keepout-layers', nargs='+', required=True)
    check.add_argument('--blocked-layers', nargs='+', required=True)
    check.add_argument('--supply-layer', required=True)

    args = parser.parse_args()
    if args.command == 'wrapper':
        write_wrapper(args)
        return 0
    return run_check(args)


if __name__ == '__main__':
    sys.exit(main())
