#!/usr/bin/env python3
# ============================================================================
# cone_identity.py : are register cones of two netlists the same gates?
# ============================================================================
# Traces the combinational cone of the D pin of each named register, back to
# registers, macros, ports and constants, in a start netlist and in an ECO
# netlist, and passes only if both cones hold the same gates by instance
# name, with the same logic cell (drive strength aside) and the same
# connections. Buffers, delay cells and pairs of inverters that a repair put
# on a wire are read through. Inputs of a gate that its function lets swap
# (the inputs of a NAND, the A pins of an A21OI) may be swapped.
#
# Where the cones are the same gates, the registers compute the same next
# state in both netlists from the same register values, so a proof of the
# start netlist carries over to the ECO netlist for them.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, read_lef_pins, split_bit  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
SYMMETRIC = re.compile(r"sg13g2_(nand|nor|and|or|xor|xnor)\d+_\d+")
PAIRED = re.compile(r"sg13g2_[ao]\d+[a-z]*_\d+")


def fail(message):
    sys.exit(f"cone_identity: {message}")


def logic_cell(cell):
    """The cell without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


def is_state(cell):
    return re.fullmatch(r"sg13g2_(s?df|dl|slgcp)\w*", cell) is not None or not cell.startswith("sg13g2_")


class Cones:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.pins = pins

    def inputs(self, inst):
        cell, connections = self.netlist.insts[inst]
        return {pin: net for pin, net in connections.items()
                if net is not None and self.pins[cell][split_bit(pin)[0]]["dir"] != "OUTPUT"}

    def source(self, net):
        """What drives a net, through buffers and inverter pairs."""
        while True:
            if net is None:
                return ("open",)
            if re.fullmatch(r"1'b[01]", net):
                return ("const", net[-1])
            driver = self.netlist.driver.get(net)
            if driver is None:
                return ("undriven", net)
            inst, pin = driver
            if inst == "<port>":
                return ("port", pin)
            cell = self.netlist.insts[inst][0]
            if BUFFER.fullmatch(cell):
                net = self.inputs(inst)["A"]
                continue
            if INVERTER.fullmatch(cell):
                inner = self.netlist.driver.get(self.inputs(inst)["A"])
                if inner is not None and inner[0] != "<port>" and INVERTER.fullmatch(self.netlist.insts[inner[0]][0]):
                    net = self.inputs(inner[0])["A"]
                    continue
            if is_state(cell):
                return ("state", inst, pin)
            return ("gate", inst, pin)


def groups(cell, pins):
    """Input pins that the cell's function lets swap, as sorted groups."""
    if SYMMETRIC.fullmatch(cell):
        return [sorted(pins)]
    if PAIRED.fullmatch(cell):
        by_letter = {}
        for pin in pins:
            by_letter.setdefault(re.sub(r"\d+$", "", pin), []).append(pin)
        return [sorted(group) for group in by_letter.values()]
    return [[pin] for pin in sorted(pins)]


def compare(start, eco, register, pin, faults, seen):
    """Walks both cones from one register pin; counts gates compared."""
    start_inst = start.netlist.insts.get(register)
    eco_inst = eco.netlist.insts.get(register)
    if start_inst is None or eco_inst is None:
        faults.append(f"{register}: not in both netlists")
        return 0
    todo = [(start.source(start_inst[1].get(pin)), eco.source(eco_inst[1].get(pin)), f"{register}/{pin}")]
    gates = 0
    while todo:
        left, right, where = todo.pop()
        if left[0] != right[0] or left[1:] != right[1:]:
            faults.append(f"{where}: {left} in the start netlist, {right} in the ECO netlist")
            continue
        if left[0] != "gate" or left[1] in seen:
            continue
        seen.add(left[1])
        gates += 1
        start_cell = start.netlist.insts[left[1]][0]
        eco_cell = eco.netlist.insts[right[1]][0]
        if logic_cell(start_cell) != logic_cell(eco_cell):
            faults.append(f"{left[1]}: {start_cell} in the start netlist, {eco_cell} in the ECO netlist")
            continue
        start_inputs = start.inputs(left[1])
        eco_inputs = eco.inputs(right[1])
        if sorted(start_inputs) != sorted(eco_inputs):
            faults.append(f"{left[1]}: pins {sorted(start_inputs)} against {sorted(eco_inputs)}")
            continue
        for group in groups(start_cell, list(start_inputs)):
            left_sources = [start.source(start_inputs[name]) for name in group]
            right_sources = [eco.source(eco_inputs[name]) for name in group]
            if len(group) > 1 and sorted(left_sources) == sorted(right_sources):
                right_sources = list(left_sources)
            for name, a, b in zip(group, left_sources, right_sources):
                todo.append((a, b, f"{left[1]}/{name}"))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="registers whose D cones must be the same gates (* is the only wildcard)")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    start = Cones(Netlist(args.start, args.top, pins), pins)
    eco = Cones(Netlist(args.eco, args.top, pins), pins)

    faults = []
    registers = []
    for pattern in args.register:
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        matched = sorted(name for name, (cell, _) in eco.netlist.insts.items()
                         if is_state(cell) and regex.fullmatch(re.sub(r"\$_\w+_$", "", name)))
        if not matched:
            fail(f"--register {pattern} names no register of the ECO netlist")
        registers += matched
    seen = set()
    gates = 0
    for register in registers:
        gates += compare(start, eco, register, "D", faults, seen)
    print(f"cone_identity: {len(registers)} registers, {gates} gates compared")
    for fault in faults[:20]:
        print(f"  differs  {fault}")
    if faults:
        print(f"CONE IDENTITY FAIL ({len(faults)} differences)")
        sys.exit(1)
    if gates == 0:
        fail("no gate was compared")
    print("CONE IDENTITY PASS")


if __name__ == "__main__":
    main()
