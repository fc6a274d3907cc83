#!/usr/bin/env python3
# ============================================================================
# make_bad.py : views folder with planted hand-off faults
# ============================================================================
"""Links a good views folder into a new one with these faults: the GDS cut
short, the Metal1 obstruction over the whole die, no VSS pin in the
abstract, no min-RC SPEF, the project's own SDC in place of the slow
stand-alone one, and the typical SDC without the reason of its reset
bound. The make target adds a slow timing model written on the min-RC
SPEF."""

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--good', required=True)
    parser.add_argument('--bad', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--project-sdc', required=True)
    args = parser.parse_args()

    top = args.top
    if os.path.isdir(args.bad):
        shutil.rmtree(args.bad)
    os.makedirs(args.bad)
    planted = {f'{top}.gds', f'{top}.lef', f'{top}_rc_min.spef', f'{top}_slow.lib',
               f'{top}_func_slow.sdc', f'{top}_func_typ.sdc'}
    for name in sorted(os.listdir(args.good)):
        if name not in planted:
            os.symlink(os.path.abspath(os.path.join(args.good, name)), os.path.join(args.bad, name))

    with open(os.path.join(args.good, f'{top}.gds'), 'rb') as source:
        head = source.read(1 << 20)
    with open(os.path.join(args.bad, f'{top}.gds'), 'wb') as target:
        target.write(head)

    with open(os.path.join(args.good, f'{top}.lef')) as file:
        lef = file.read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', lef, re.M)
    metal1 = re.search(r'(LAYER Metal1 ;\n)((?:\s*RECT[^\n]*\n)+)', lef[lef.index('  OBS'):])
    vss = re.search(r'^  PIN VSS\n.*?^  END VSS\n', lef, re.M | re.S)
    if not (size and metal1 and vss):
        sys.exit('make_bad: the abstract has no size, Metal1 obstruction or VSS pin')
    start = lef.index('  OBS') + metal1.start(2)
    end = lef.index('  OBS') + metal1.end(2)
    lef = lef[:start] + f'     RECT  0 0 {size.group(1)} {size.group(2)} ;\n' + lef[end:]
    lef = lef.replace(vss.group(0), '')
    with open(os.path.join(args.bad, f'{top}.lef'), 'w') as file:
        file.write(lef)

    shutil.copyfile(args.project_sdc, os.path.join(args.bad, f'{top}_func_slow.sdc'))

    with open(os.path.join(args.good, f'{top}_func_typ.sdc')) as file:
        lines = file.read().splitlines()
    bound = next((index for index, line in enumerate(lines)
                  if line.startswith('set_max_delay') and 'get_ports' in line), None)
    if bound is None:
        sys.exit('make_bad: the typical SDC has no reset bound')
    first = bound
    while first > 0 and lines[first - 1].startswith('#') and not lines[first - 1].startswith('# ---'):
        first -= 1
    if first == bound:
        sys.exit('make_bad: the reset bound has no comment to remove')
    del lines[first:bound]
    with open(os.path.join(args.bad, f'{top}_func_typ.sdc'), 'w') as file:
        file.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
