#!/usr/bin/env python3
# ============================================================================
# make_bad.py : netlist copy with one scan chain cut
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Tie the scan data pin of the middle flop of one chain low.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = scan_shift.read_liberty(args.liberty)
    netlist = scan_shift.read_netlist(args.netlist, cells)
    chain = scan_shift.trace_chains(netlist, cells)[args.chain]
    if chain["fault"] or len(chain["flops"]) < 3:
        raise SystemExit(f"make_bad: chain {args.chain} of {args.netlist} is not whole to start with")
    position = len(chain["flops"]) // 2
    flop = chain["flops"][position]

    # The instance is found by its name as written, escaped or plain, and only
    # its own SCD connection is replaced.
    text = Path(args.netlist).read_text()
    written = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else re.escape(flop) + r"\s"
    header = re.search(r"^\s*\S+\s+" + written + r"\s*\(", text, re.MULTILINE)
    if header is None:
        raise SystemExit(f"make_bad: {flop} not found in {args.netlist}")
    end = text.index(";", header.end())
    body = text[header.end():end]
    cut, count = re.subn(r"\.SCD\((?:\\\S+\s|[^()\\])*\)", ".SCD(1'b0)", body)
    if count != 1:
        raise SystemExit(f"make_bad: {flop} has {count} SCD connections")
    Path(args.out).write_text(text[:header.end()] + cut + text[end:])
    print(f"make_bad: chain {args.chain} cut at flop {position} of {len(chain['flops'])}, {flop} SCD tied low")


if __name__ == "__main__":
    main()
