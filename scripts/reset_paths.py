#!/usr/bin/env python3
# ============================================================================
# reset_paths.py : reset-domain paths of the elaborated RTL
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
CLEAR_PORTS = ("ARST", "AL", "CLR", "SET")
DATA_PORTS = {"D": "D", "AD": "D", "SRST": "D", "EN": "EN"}
PASS_THROUGH = {"$not", "$pos", "$buf", "$logic_not"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the flops that each asynchronous reset clears and the "
                                                 "flops of other reset domains that they reach within a cycle.")
    parser.add_argument("--files", required=True, help="file list, one source a line, models included")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules read but not elaborated")
    parser.add_argument("--hold-low", nargs="*", default=[], help="input ports held at 0 (test controls)")
    parser.add_argument("--accepted", required=True, help="paths taken with a written reason")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def elaborate(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [os.path.expandvars(line.strip()) for line in Path(args.files).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    netlist = work / "netlist.json"
    netlist.unlink(missing_ok=True)
    held = " ".join(f"{args.top}/{port}" for port in args.hold_low)
    commands = [
        "read_slang " + " ".join(sources) + f" --top {args.top} "
        + " ".join(f"--blackboxed-module {module}" for module in args.blackbox),
        f"hierarchy -top {args.top}",
        "proc",
        "flatten",
    ]
    if held:
        commands += [f"delete -port {held}", "setundef -undriven -zero"]
    commands += ["opt", f"write_json {netlist}"]
    script = work / "elaborate.ys"
    script.write_text("\n".join(commands) + "\n")
    log = work / "elaborate.log"
    with log.open("w") as handle:
        result = subprocess.run([args.yosys, "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"fault: elaboration failed, see {log}")
    return json.loads(netlist.read_text())


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = defaultdict(list)
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                best = self.names.get(bit)
                if best is None or (name.count("."), len(name)) < (best[0].count("."), len(best[0])):
                    self.names[bit] = (name, label)
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.driver[bit] = ("port", port)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = ("cell", cell_name, port)
                    else:
                        self.readers[bit].append((cell_name, port))

    def label(self, bit):
        return self.names.get(bit, (f"net{bit}", f"net{bit}"))[1]

    def is_flop(self, cell_name):
        return self.cells[cell_name]["type"] in FLOP_TYPES

    def is_macro(self, cell_name):
        return not self.cells[cell_name]["type"].startswith("$")

    def flop_name(self, cell_name):
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        return bus(self.label(self.cells[cell_name]["connections"]["Q"][0]))

    def clear_source(self, cell_name):
        # The net that clears the flop, traced back through inverters to a
        # flop output or an input port.
        cell = self.cells[cell_name]
        for port in CLEAR_PORTS:
            bits = cell["connections"].get(port)
            if not bits or isinstance(bits[0], str):
                continue
            bit = bits[0]
            while True:
                source = self.driver.get(bit)
                if source is None:
                    return ("none", f"net{bit}")
                if source[0] == "port":
                    return ("port", source[1])
                driver = self.cells[source[1]]
                if driver["type"] in PASS_THROUGH:
                    bit = driver["connections"]["A"][0]
                    continue
                if self.is_flop(source[1]):
                    return ("flop", source[1])
                return ("logic", source[1])
        return None

    def reached(self, bit):
        # Flop data and enable pins and macro inputs that a net reaches
        # through logic alone, within one cycle.
        found = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell_name, port in self.readers.get(current, []):
                cell = self.cells[cell_name]
                if self.is_flop(cell_name):
                    if port in DATA_PORTS:
                        found.append((cell_name, DATA_PORTS[port]))
                elif self.is_macro(cell_name):
                    found.append((cell_name, "macro"))
                else:
                    for out_port, direction in cell.get("port_directions", {}).items():
                        if direction == "output":
                            stack.extend(b for b in cell["connections"][out_port] if not isinstance(b, str))
        return found


def bus(label):
    return re.sub(r"\[\d+\]$", "", label)


# ----------------------------------------------------------------------------
# Reset domains
# ----------------------------------------------------------------------------
def domains(design):
    # Each flop's reset: the pin, or the synchronizer flop, that clears it.
    # A reset from a flop without a clear of its own changes only at that
    # flop's clock edges.
    reset_of = {}
    for cell_name in design.cells:
        if not design.is_flop(cell_name):
            continue
        source = design.clear_source(cell_name)
        if source is None:
            reset_of[cell_name] = None
            continue
        kind, where = source
        if kind == "port":
            reset_of[cell_name] = ("async", where, where)
        elif kind == "flop":
            pin = design.clear_source(where)
            name = design.flop_name(where).rsplit(".", 1)[0]
            if pin and pin[0] == "port":
                reset_of[cell_name] = ("async", f"{pin[1]} via {name}", pin[1])
            else:
                reset_of[cell_name] = ("edge", f"{name}", None)
        else:
            reset_of[cell_name] = ("async", f"logic {where}", None)
    return reset_of


def domain_text(reset):
    if reset is None:
        return "no reset"
    kind, name, _ = reset
    return name if kind == "async" else f"{name}, at clk edges"


def load_accepted(path):
    entries = tomllib.loads(Path(path).read_text()).get("path", [])
    for entry in entries:
        for key in ("reset", "to", "via", "reason"):
            if not entry.get(key):
                sys.exit(f"fault: accepted path without {key}: {entry}")
    return entries


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def accepted_reason(entries, reset_pin, target, via):
    for entry in entries:
        if entry["reset"] == reset_pin and entry["via"] == via and matches(entry["to"], target):
            entry["used"] = True
            return entry["reason"]
    return None


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
def main():
    args = parse_arguments()
    accepted = load_accepted(args.accepted)
    netlist = elaborate(args)
    design = Design(netlist["modules"][args.top])
    reset_of = domains(design)

    cleared = defaultdict(list)
    for cell_name, reset in reset_of.items():
        if reset is not None:
            cleared[(reset[0], reset[1])].append(cell_name)

    faults = 0
    lines = []
    if not any(kind == "async" for kind, _ in cleared):
        lines.append("fault: no flop is cleared by an asynchronous reset")
        faults += 1
    for (kind, name), flops in sorted(cleared.items()):
        buses = sorted({design.flop_name(cell) for cell in flops})
        mode = "asynchronously" if kind == "async" else "at clk edges"
        lines.append(f"reset {name}")
        lines.append(f"  cleared {mode:<14} {len(flops):5d} flops in {len(buses)} registers")
        if kind != "async":
            continue
        reset_pin = reset_of[flops[0]][2]
        paths = defaultdict(set)
        for cell_name in flops:
            q_bits = design.cells[cell_name]["connections"]["Q"]
            for target, via in design.reached(q_bits[0]):
                if design.is_flop(target):
                    if reset_of[target] is not None and reset_of[target][:2] == (kind, name):
                        continue
                    target_name = design.flop_name(target)
                    target_domain = domain_text(reset_of[target])
                else:
                    target_name = target
                    target_domain = design.cells[target]["type"]
                paths[(target_name, target_domain, via)].add(design.flop_name(cell_name))
        for (target_name, target_domain, via), sources in sorted(paths.items()):
            if target_name.endswith(".stage1"):
                verdict = "synchronizer"
            else:
                reason = accepted_reason(accepted, reset_pin, target_name, via)
                if reason is None:
                    verdict = "FAULT"
                    faults += 1
                else:
                    verdict = "accepted"
            shown = ", ".join(sorted(sources)[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
            lines.append(f"  {verdict:<12} {via:<5} {target_name:<40} {target_domain:<32} from {shown}")

    for entry in accepted:
        if not entry.get("used"):
            lines.append(f"fault: accepted path {entry['to']} {entry['via']} from {entry['reset']} matches nothing")
            faults += 1

    pins = sorted({reset[2] for reset in reset_of.values() if reset is not None and reset[2]})
    for pin in pins:
        for bit in design.ports[pin]["bits"]:
            for target, via in design.reached(bit):
                name = design.flop_name(target) if design.is_flop(target) else target
                verdict = "synchronizer" if name.endswith(".stage1") else "FAULT"
                faults += verdict == "FAULT"
                lines.append(f"pin {pin}: {verdict:<12} {via:<5} {name}")

    print("\n".join(lines))
    print(f"cross-domain paths without a scheme: {faults}")
    print("RESET PATHS PASS" if faults == 0 else "RESET PATHS FAIL")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
