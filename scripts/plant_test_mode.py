#!/usr/bin/env python3
# ============================================================================
# plant_test_mode.py : tie off the test-mode reset bypass in a netlist copy
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Tie the test-mode input of the core reset mux high.")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
cell = re.compile(r"(sg13g2_mux2_\d+\s+\S+\s*\(\.A0\(\\u_core_reset\.stage2 \),\s*\.A1\()([^)]+)(\),\s*\.S\(test_mode\))")
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"FAIL  {len(found)} core reset bypass muxes found, expected 1")

# With test_mode at 0 the mux still passes the synchronizer, so the change
# shows only where test_mode can be 1.
open(args.out, "w").write(cell.sub(r"\g<1>1'b1\g<3>", text))
print(f"planted: core reset bypass input {found[0][1]} tied to 1")
