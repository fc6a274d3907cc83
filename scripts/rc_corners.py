#!/usr/bin/env python3
# ============================================================================
# rc_corners.py : extraction rules with one model per RC corner
# ============================================================================
import argparse
import re
import sys

MODEL_START = re.compile(r'^DensityModel\s+0\s*$')
MODEL_END = re.compile(r'^END DensityModel\s+0\s*$')
SECTION = re.compile(r'^Metal\s+\d+\s+(\w+)')
RATE = re.compile(r'^DensityRate\s')


def parse_corner(text):
    try:
        name, cap, res = text.split(':')
        return name, float(cap), float(res)
    except ValueError:
        raise argparse.ArgumentTypeError(f'corner {text!r} is not NAME:CAP:RES')


def scale_line(line, section, cap, res):
    fields = line.split()
    if len(fields) != 4:
        return line
    try:
        values = [float(field) for field in fields]
    except ValueError:
        return line
    if section != 'RESOVER':
        values[1] *= cap
        values[2] *= cap
    values[3] *= res
    return ' '.join(f'{value:.6g}' for value in values) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Write extraction rules with one model per RC corner.')
    parser.add_argument('--rules', required=True, help='kit rules with one model')
    parser.add_argument('--corner', action='append', type=parse_corner, required=True,
                        help='NAME:CAP:RES, once per model; model N is the Nth corner given')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.rules) as file:
        lines = file.readlines()

    starts = [index for index, line in enumerate(lines) if MODEL_START.match(line)]
    ends = [index for index, line in enumerate(lines) if MODEL_END.match(line)]
    rates = [index for index, line in enumerate(lines) if RATE.match(line)]
    if len(starts) != 1 or len(ends) != 1 or len(rates) != 1 or ends[0] < starts[0]:
        sys.exit(f'rc_corners: {args.rules} does not hold exactly one model')
    if any(line.startswith('DensityModel') for line in lines[starts[0] + 1:ends[0]]):
        sys.exit(f'rc_corners: {args.rules} has a nested model')

    head = lines[:starts[0]]
    body = lines[starts[0] + 1:ends[0]]
    tail = lines[ends[0] + 1:]
    count = len(args.corner)
    head[rates[0]] = f'DensityRate {count} ' + ' '.join(['0'] * count) + '\n'

    output = list(head)
    for index, (name, cap, res) in enumerate(args.corner):
        output.append(f'DensityModel {index}\n')
        section = None
        scaled = 0
        for line in body:
            match = SECTION.match(line)
            if match:
                section = match.group(1)
            new = scale_line(line, section, cap, res)
            scaled += new is not line
            output.append(new)
        output.append(f'END DensityModel {index}\n')
        if scaled == 0:
            sys.exit('rc_corners: no table line was scaled')
        print(f'rc_corners: model {index} {name:8s} capacitance x{cap:.3f} '
              f'resistance x{res:.3f}, {scaled} table lines')
    output.extend(tail)

    with open(args.out, 'w') as file:
        file.writelines(output)


if __name__ == '__main__':
    main()
