#!/usr/bin/env python3
# ============================================================================
# equiv_setup.py : inputs and job of one equivalence step
# ============================================================================
import argparse
import fnmatch
import re
import shutil
import sys
from pathlib import Path
from string import Template


def fail(message):
    sys.exit(f"equiv_setup: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ----------------------------------------------------------------------------
# Claims
# ----------------------------------------------------------------------------
# Synthesis: memories of the RTL become flops under other names, so the
# registers are left free and the search follows the stages of the same
# synthesis run.
SYNTHESIS_CLAIM = """\
mode: replace
coarse_cells: true"""

# Layout: every flop keeps its synthesis name, so registers are paired one to
# one and each cone is compared on its own. Cones that the layout repair built
# anew stay small this way.
LAYOUT_CLAIM = "registers: paired"


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def hide_ports(text, top, ports):
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"no port {port} on {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    # A hidden output stays as a wire, so its drivers remain in the netlist.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", re.M)
        text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
    return text


def tie_open_pins(text, rules):
    instance = re.compile(r"^(\s*)(\S+)(\s+(?:\\\S+|\S+)\s*\()(.*?)\);", re.M | re.S)
    tied = {rule: 0 for rule in rules}

    def tie(match):
        cell = match.group(2)
        for rule in rules:
            pattern, pin = rule.split(":")
            if fnmatch.fnmatch(cell, pattern) and f".{pin}(" not in match.group(4):
                tied[rule] += 1
                return f"{match.group(0)[:-2]},\n    .{pin}(1'b0));"
        return match.group(0)

    return instance.sub(tie, text), tied


def copy_netlist(source, target, top, ports, rules):
    text = Path(source).read_text()
    text = hide_ports(text, top, ports)
    text, tied = tie_open_pins(text, rules)
    target.write_text(text)
    return tied


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def write_job(args, path, golden, candidate, claim, hints):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    fields = {
        "golden":    quoted(golden),
        "candidate": quoted(candidate),
        "top":       args.top,
        "libraries": quoted(args.lib),
        "claim":     claim,
        "clocks":    quoted(args.clock),
        "constants": "{" + constants + "}",
        "hints":     quoted(hints),
        "threads":   args.threads,
        "budget":    args.budget,
    }
    path.write_text(Template(Path(args.template).read_text()).substitute(fields))


def main():
    parser = argparse.ArgumentParser()
    golden = parser.add_mutually_exclusive_group(required=True)
    golden.add_argument("--reference", help="RTL reference of gatesyn ref, with its .boxes file")
    golden.add_argument("--golden", help="netlist that the candidate is compared with")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hide-port", action="append", default=[])
    parser.add_argument("--tie-open", action="append", default=[], metavar="CELLS:PIN")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    # eqcheck reads its inputs from a folder below the one it runs in.
    work = Path(args.work)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (work / "out").mkdir(exist_ok=True)

    if args.reference:
        if not args.hints:
            fail("a proof against the reference needs the stages of synthesis")
        boxes = Path(args.reference + ".boxes")
        shutil.copyfile(args.reference, inputs / "ref.v")
        shutil.copyfile(boxes, inputs / "ref.v.boxes")
        golden = ["in/ref.v", "in/ref.v.boxes"]
        candidate = ["in/net.v", "in/ref.v.boxes"]
        claim = SYNTHESIS_CLAIM
        hints = [str(Path(args.hints).resolve())]
    else:
        copy_netlist(args.golden, inputs / "golden.v", args.top, args.hide_port, [])
        golden = ["in/golden.v"]
        candidate = ["in/net.v"]
        claim = LAYOUT_CLAIM
        hints = []

    tied = copy_netlist(args.candidate, inputs / "net.v", args.top, args.hide_port, args.tie_open)
    write_job(args, work / "job.yaml", golden, candidate, claim, hints)

    print(f"hidden ports: {' '.join(args.hide_port) or 'none'}")
    for rule, count in tied.items():
        print(f"open pins tied low ({rule}): {count}")


if __name__ == "__main__":
    main()
