#!/usr/bin/env python3
# ============================================================================
# rc_corners.py : extraction rules of one RC corner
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
    parser = argparse.ArgumentParser(description='Write the extraction rules of one RC corner.')
    parser.add_argument('--rules', required=True, help='kit rules with one model')
    parser.add_argument('--corner', required=True, type=parse_corner, help='NAME:CAP:RES')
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

    # The output keeps the kit's single model, because OpenROAD's extraction
    # misreads a file with several models and gives half the capacitance.
    name, cap, res = args.corner
    output = list(lines)
    section = None
    scaled = 0
    for index in range(starts[0] + 1, ends[0]):
        match = SECTION.match(lines[index])
        if match:
            section = match.group(1)
        output[index] = scale_line(lines[index], section, cap, res)
        scaled += output[index] is not lines[index]
    if scaled == 0:
        sys.exit('rc_corners: no table line was scaled')
    print(f'rc_corners: {name} capacitance x{cap:.3f} resistance x{res:.3f}, {scaled} table lines')

    with open(args.out, 'w') as file:
        file.writelines(output)


if __name__ == '__main__':
    main()
