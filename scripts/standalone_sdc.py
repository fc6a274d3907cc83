#!/usr/bin/env python3
# ============================================================================
# standalone_sdc.py : mode constraints with port delays as numbers
# ============================================================================
import argparse
import os
import re
import sys

SOURCE_LOCAL = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$')
SOURCE_ANY = re.compile(r'^\s*source\s+(\S+)\s*$')
EDGE_SET = re.compile(r'^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
EDGE_USE = re.compile(r'\{\*\}(?:\$(\w+)|\[at_mean_arrival\s+(\w+)\])')
PORT_DELAY = re.compile(r'^(\s*set_(input|output)_delay\s+)(.*)$')
BOUND = re.compile(r'-(max|min)\s+(-?[0-9.]+)')
BANNER = re.compile(r'^#\s*=+\s*$')
HELPER_WORDS = ('at_mean_arrival', 'mean_clock_arrival', 'clock_arrival::')


def read_arrivals(path, mode):
    """{clock: (mean, early, late, reference pin)} of one mode"""
    arrivals = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ['mode', 'clock', 'mean_ns', 'early_ns', 'late_ns', 'reference']:
            sys.exit(f'standalone_sdc: {path} has no arrival header')
        for number, line in enumerate(file, 2):
            fields = line.split()
            if not fields:
                continue
            try:
                line_mode, clock, mean, early, late, reference = fields
                values = (float(mean), float(early), float(late), reference)
            except ValueError:
                sys.exit(f'standalone_sdc: {path}:{number} cannot be read: {line.strip()}')
            if line_mode == mode:
                arrivals[clock] = values
    if not arrivals:
        sys.exit(f'standalone_sdc: {path} has no arrivals for mode {mode}')
    return arrivals


def strip_banner(lines):
    if len(lines) >= 3 and BANNER.match(lines[0]) and BANNER.match(lines[2]):
        lines = lines[3:]
        while lines and not lines[0].strip():
            lines = lines[1:]
    return lines


def expand(path, helper_dir):
    """Lines of an SDC with its local sources inlined and the helper's
    source replaced by propagated clocks."""
    with open(path) as file:
        lines = strip_banner(file.read().splitlines())
    result = []
    for line in lines:
        local = SOURCE_LOCAL.match(line)
        other = SOURCE_ANY.match(line)
        if local:
            result.extend(expand(os.path.join(os.path.dirname(path), local.group(1)), helper_dir))
        elif other and os.path.dirname(other.group(1)) == helper_dir.rstrip('/'):
            result.append('# The clock tree is built, so every clock is propagated.')
            result.append('set_propagated_clock [all_clocks]')
        elif other:
            sys.exit(f'standalone_sdc: {path} sources {other.group(1)}, which is not inlined')
        else:
            result.append(line)
    return result


def resolve(lines, arrivals):
    edges = {}
    result = []
    for line in lines:
        edge = EDGE_SET.match(line)
        if edge:
            edges[edge.group(1)] = edge.group(2)
            continue
        delay = PORT_DELAY.match(line)
        use = EDGE_USE.search(line)
        if delay and use:
            clock = edges.get(use.group(1)) if use.group(1) else use.group(2)
            if clock not in arrivals:
                sys.exit(f'standalone_sdc: no arrival of clock {clock!r} for: {line.strip()}')
            mean, early, late, reference = arrivals[clock]
            is_input = delay.group(2) == 'input'
            rest = EDGE_USE.sub(f'-clock {clock}', delay.group(3), count=1)

            def shift(match):
                budget = float(match.group(2))
                if is_input:
                    value = budget + (late if match.group(1) == 'max' else early)
                else:
                    value = budget - (early if match.group(1) == 'max' else late)
                return f'-{match.group(1)} {value:.3f}'

            rest, count = BOUND.subn(shift, rest)
            if count != 1:
                sys.exit(f'standalone_sdc: no single -max or -min bound in: {line.strip()}')
            line = delay.group(1) + rest
        if any(word in line for word in HELPER_WORDS):
            sys.exit(f'standalone_sdc: helper left in: {line.strip()}')
        result.append(line)
    return result


def tidy(lines):
    """Drop a ruled title that has only another title under it, and runs
    of blank lines."""
    rule = re.compile(r'^#\s*-+\s*$')
    result = []
    index = 0
    while index < len(lines):
        if (index + 5 < len(lines) and rule.match(lines[index]) and rule.match(lines[index + 2])
                and rule.match(lines[index + 3]) and rule.match(lines[index + 5])):
            index += 3
            continue
        if lines[index].strip() or (result and result[-1].strip()):
            result.append(lines[index])
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser(description='Write a mode SDC that needs no helper.')
    parser.add_argument('--sdc', required=True, help='project SDC of the mode')
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True, help='corner named in the file, such as slow')
    parser.add_argument('--corner-text', required=True, help='voltage, temperature and RC of the corner')
    parser.add_argument('--arrivals', required=True, help='clock arrivals of the corner')
    parser.add_argument('--helper-dir', required=True, help='folder of the helper that the SDC sources')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals, args.mode)
    body = tidy(resolve(expand(args.sdc, args.helper_dir), arrivals))

    name = os.path.basename(args.out)
    rule = '# ' + '=' * 76
    head = [
        rule,
        f'# {name} : stand-alone {args.mode} constraints, {args.corner} corner',
        rule,
        f'# Generated by scripts/standalone_sdc.py from {args.sdc}; do not edit.',
        '',
        f'# Corner: {args.corner_text}.',
        '#',
        '# The port budgets count from the clock arrival at a reference register',
        '# near the mean arrival of the routed block. Each port delay below is its',
        '# budget moved by the early or the late arrival of that register,',
        '# whichever makes the check tighter: the late one for input -max and',
        '# output -min, the early one for input -min and output -max.',
        '#',
        f'#   {"clock":10s} {"early ns":>9s} {"late ns":>9s}  reference register',
    ]
    head += [f'#   {clock:10s} {arrivals[clock][1]:9.3f} {arrivals[clock][2]:9.3f}  {arrivals[clock][3]}'
             for clock in sorted(arrivals)]
    head.append('')

    with open(args.out, 'w') as file:
        file.write('\n'.join(head + body) + '\n')


if __name__ == '__main__':
    main()
