#!/usr/bin/env python3
# ============================================================================
# clock_report.py : SRAM clock leads and register skew of a stage
# ============================================================================
"""Holds a stage's clock report to the SRAM lead window and the skew bound."""

import argparse
import sys


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def read_report(path):
    clocks = {}
    srams = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "clock":
                first, mean, last, spread = (float(value) for value in fields[2:])
                clocks[fields[1]] = spread
            elif len(fields) == 5 and fields[0] == "sram":
                lead_min, lead_max, read_slack = (float(value) for value in fields[2:])
                srams[fields[1]] = (lead_min, lead_max, read_slack)
    return clocks, srams


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(clocks, srams, args):
    faults = []
    if not clocks:
        faults.append("no register clock in the report")
    if len(srams) != args.srams:
        faults.append(f"{len(srams)} SRAMs in the report, {args.srams} expected")
    for name, spread in sorted(clocks.items()):
        status = "ok"
        if spread > args.skew_limit:
            status = "FAIL"
            faults.append(f"{name}: register skew {spread:.3f} ns over {args.skew_limit:.3f} ns")
        print(f"{status:4}  clock {name:58} skew {spread:7.3f}")
    for name, (lead_min, lead_max, read_slack) in sorted(srams.items()):
        status = "ok"
        if lead_min < args.lead_low or lead_max > args.lead_high:
            status = "FAIL"
            faults.append(f"{name}: lead {lead_min:.3f} to {lead_max:.3f} ns outside "
                          f"{args.lead_low:.2f} to {args.lead_high:.2f} ns")
        print(f"{status:4}  sram  {name:58} lead {lead_min:7.3f} {lead_max:7.3f}"
              f"  read slack {read_slack:7.3f}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of a stage (STAGE_clock.rpt)")
    parser.add_argument("--lead-low", type=float, default=0.4, help="least SRAM lead in ns")
    parser.add_argument("--lead-high", type=float, default=0.6, help="greatest SRAM lead in ns")
    parser.add_argument("--skew-limit", type=float, required=True,
                        help="greatest register arrival spread of a clock in ns")
    parser.add_argument("--srams", type=int, default=19, help="SRAMs the report must list")
    args = parser.parse_args()

    clocks, srams = read_report(args.report)
    faults = check(clocks, srams, args)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"{args.report}: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
