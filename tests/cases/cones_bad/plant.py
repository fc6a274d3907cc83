#!/usr/bin/env python3
# ============================================================================
# plant.py : a netlist with one gate of a register's cone changed
# ============================================================================
# Copies a netlist and swaps the cell of the gate that drives the D pin of
# the named register for another with the same pins (NAND2 for XNOR2, NOR2
# for NAND2 and so on), for the bad case of scripts/cone_identity.py.
import re
import sys
from pathlib import Path

SWAPS = {"xor2": "and2", "xnor2": "nand2", "nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
         "nand3": "nor3", "nor3": "nand3", "a21oi": "o21ai", "o21ai": "a21oi"}


def main():
    source, register, target = sys.argv[1:4]
    text = Path(source).read_text()
    start = text.find(register)
    if start < 0:
        sys.exit(f"plant: no {register} in {source}")
    match = re.search(r"\.D\(([^)]+)\)", text[start:start + 2000])
    if not match:
        sys.exit(f"plant: no D pin of {register}")
    net = match.group(1).strip()
    driver = re.search(r"\n\s*sg13g2_(\w+?)_(\d+)\s+(\S+)\s*\((?:[^;]*?)\.[A-Z]+\(" + re.escape(net) + r"\)",
                       text)
    if not driver or driver.group(1) not in SWAPS:
        sys.exit(f"plant: the driver of {net} is no cell that this script swaps")
    old = f"sg13g2_{driver.group(1)}_{driver.group(2)}"
    new = f"sg13g2_{SWAPS[driver.group(1)]}_{driver.group(2)}"
    text = text[:driver.start()] + driver.group(0).replace(old, new, 1) + text[driver.end():]
    Path(target).write_text(text)
    print(f"plant: {driver.group(3)} {old} -> {new}")


if __name__ == "__main__":
    main()
