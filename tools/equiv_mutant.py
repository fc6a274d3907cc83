#!/usr/bin/env python3
# ============================================================================
# equiv_mutant.py : netlist copy with one gate function changed
# ============================================================================
import re
import sys

PORT   = "reg_ack"
MUTANT = "sg13g2_inv_1"

source, target = sys.argv[1:3]
text = open(source).read()

# The output buffer of a port becomes an inverter. A fault behind a flop
# leaves the free register pairing without an answer inside the budget,
# while one at a port is a plain difference of outputs.
buffer = re.compile(rf"^(\s*)(sg13g2_buf_\d+)(\s+\S+\s*\(\.A\([^)]+\),\s*)\.X\({re.escape(PORT)}\)\);",
                    re.M)
match = buffer.search(text)
if not match:
    sys.exit(f"equiv_mutant: no buffer drives {PORT}")

mutant = f"{match.group(1)}{MUTANT}{match.group(3)}.Y({PORT}));"
text = text[:match.start()] + mutant + text[match.end():]
open(target, "w").write(text)
print(f"{PORT}: {match.group(2)} -> {MUTANT}")
