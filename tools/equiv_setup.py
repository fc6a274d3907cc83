#!/usr/bin/env python3
# ============================================================================
# equiv_setup.py : candidate netlist and job of the equivalence check
# ============================================================================
import argparse
import fnmatch
import re
import sys
from pathlib import Path
from string import Template


def fail(message):
    sys.exit(f"equiv_setup: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ----------------------------------------------------------------------------
# Candidate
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


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def write_job(args, path):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    fields = {
        "top":       args.top,
        "libraries": quoted(args.lib),
        "clocks":    quoted(args.clock),
        "constants": "{" + constants + "}",
        "hints":     quoted([args.hints]),
        "threads":   args.threads,
        "budget":    args.budget,
    }
    path.write_text(Template(Path(args.template).read_text()).substitute(fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hide-port", action="append", default=[])
    parser.add_argument("--tie-open", action="append", default=[], metavar="CELLS:PIN")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    work = Path(args.work)
    text = Path(args.netlist).read_text()
    text = hide_ports(text, args.top, args.hide_port)
    text, tied = tie_open_pins(text, args.tie_open)
    (work / "in" / "net.v").write_text(text)
    write_job(args, work / "job.yaml")

    print(f"hidden ports: {' '.join(args.hide_port) or 'none'}")
    for rule, count in tied.items():
        print(f"open pins tied low ({rule}): {count}")


if __name__ == "__main__":
    main()
