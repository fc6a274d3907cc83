#!/usr/bin/env python3
# ============================================================================
# equiv_mutant.py : netlist copy with one gate function changed
# ============================================================================
import re
import sys

PRODUCT = "u_victim.dfe_re["
SWAP    = {"nand2": "nor2", "nor2": "nand2"}

original, target = sys.argv[1:3]
text = open(original).read()

# The first NAND or NOR that reads a feedback product register becomes the
# other gate. The fault lies between registers, deep in the feedback sum, so
# only a register-level comparison of that cone can find it.
gate = re.compile(r"^(\s*)sg13g2_(nand2|nor2)_(\d+)(\s+(?:\\\S+|\S+)\s*\()(.*?)\);", re.M | re.S)
for match in gate.finditer(text):
    if PRODUCT in match.group(5):
        break
else:
    sys.exit(f"equiv_mutant: no NAND or NOR reads {PRODUCT}")

kind, drive = match.group(2), match.group(3)
mutant = f"{match.group(1)}sg13g2_{SWAP[kind]}_{drive}{match.group(4)}{match.group(5)});"
text = text[:match.start()] + mutant + text[match.end():]
open(target, "w").write(text)

name = match.group(4).strip().rstrip("(").strip()
print(f"{name}: sg13g2_{kind}_{drive} -> sg13g2_{SWAP[kind]}_{drive}")
