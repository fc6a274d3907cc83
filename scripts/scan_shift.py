#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict
from functools import cached_property
from pathlib import Path

CHAINS = 16
CHAIN_DOMAINS = {chain: "clk_core" for chain in range(15)} | {15: "clk_reg"}
SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"
CLOCK_PIN = "CLK"
GATED_CLOCK_PIN = "GCLK"


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False

    @cached_property
    def kind(self):
        """buffer, inverter, or None for anything else"""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.sequential:
            return None
        function = next(iter(self.outputs.values())).replace(" ", "").strip('"')
        source = self.inputs[0]
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"({source})'", f"{source}'", f"!({source})"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    bus_re = re.compile(r"^\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)")
    direction_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_re = re.compile(r"^\s*function\s*:\s*(\".*?\"|\S+)\s*;")
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = cell_re.match(line)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line) or bus_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                match = direction_re.match(line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs[pin] = ""
                    continue
                match = function_re.match(line)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
    return cells


# ============================================================================
# Netlist
# ============================================================================
TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[().,;{}\[\]:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def parse_expression(stream, token):
    """Bits of a connection, most significant first."""
    kind, value = token
    if value == "{":
        bits = []
        token = next(stream)
        while token[1] != "}":
            if token[1] != ",":
                part, token = parse_expression(stream, token)
                bits.extend(part)
                continue
            token = next(stream)
        return bits, next(stream)
    if kind == "number":
        width, _, digits = value.partition("'")
        return [f"const:{value}"] * (int(width) if digits else 1), next(stream)
    name = value
    token = next(stream)
    if token[1] == "[":
        index = next(stream)[1]
        token = next(stream)
        if token[1] == ":":
            low = next(stream)[1]
            next(stream)
            step = 1 if int(index) >= int(low) else -1
            return [f"{name}[{bit}]" for bit in range(int(index), int(low) - step, -step)], next(stream)
        return [f"{name}[{index}]"], next(stream)
    return [name], token


def read_netlist(path, cells):
    netlist = Netlist()
    stream = tokens(Path(path).read_text())
    for _, value in stream:
        if value == "module":
            netlist.module = next(stream)[1]
            while next(stream)[1] != ";":
                pass
            break

    token = next(stream)
    while token[1] != "endmodule":
        keyword = token[1]
        if keyword in ("input", "output", "inout", "wire"):
            token = next(stream)
            high = low = None
            if token[1] == "[":
                high = int(next(stream)[1])
                next(stream)
                low = int(next(stream)[1])
                next(stream)
                token = next(stream)
            while token[1] != ";":
                if token[1] != "," and keyword != "wire":
                    netlist.ports[token[1]] = (keyword, high, low)
                token = next(stream)
            token = next(stream)
            continue
        if keyword == "assign":
            left, token = parse_expression(stream, next(stream))
            right, token = parse_expression(stream, next(stream))
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            token = next(stream)
            continue

        master = keyword
        name = next(stream)[1]
        pins = {}
        next(stream)
        token = next(stream)
        while token[1] != ")":
            if token[1] == ",":
                token = next(stream)
                continue
            pin = next(stream)[1]
            next(stream)
            token = next(stream)
            if token[1] == ")":
                bits = []
            else:
                bits, token = parse_expression(stream, token)
            pins[pin] = bits
            token = next(stream)
        next(stream)
        netlist.instances[name] = (master, pins)
        token = next(stream)

    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise SystemExit(f"scan: {name} is a {master}, which no Liberty file holds")
        for pin, bits in pins.items():
            for bit in bits:
                net = netlist.net(bit)
                if pin not in cell.outputs and not net.startswith("const:"):
                    netlist.loads[net].append((name, pin))
    return netlist


def port_bits(netlist, direction, base):
    kind, high, low = netlist.ports[base]
    if kind != direction:
        raise SystemExit(f"scan: port {base} is an {kind}, not an {direction}")
    if high is None:
        return [base]
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


# ============================================================================
# Clock domains
# ============================================================================
def clock_domains(netlist, cells, clock_ports):
    """Clock port of each scan flop, traced through buffers and clock gates."""
    domain = {}
    for port in clock_ports:
        frontier = [netlist.net(port)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads[net]:
                master, pins = netlist.instances[name]
                cell = cells[master]
                if cell.clock_gate:
                    frontier.extend(netlist.net(bit) for bit in pins.get(GATED_CLOCK_PIN, []))
                elif cell.kind is not None:
                    for output in cell.outputs:
                        frontier.extend(netlist.net(bit) for bit in pins.get(output, []))
                elif pin == CLOCK_PIN and SCAN_DATA_PIN in cell.inputs:
                    if domain.setdefault(name, port) != port:
                        domain[name] = "both"
    return domain


# ============================================================================
# Chains
# ============================================================================
def reach(netlist, cells, net, scan_outputs):
    """Scan data pins and scan outputs that a net reaches through buffers and
    inverters, with the number of inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("port", scan_outputs[net], parity))
        for name, pin in netlist.loads[net]:
            master, pins = netlist.instances[name]
            cell = cells[master]
            if pin == SCAN_DATA_PIN and SCAN_DATA_PIN in cell.inputs:
                found.append(("flop", name, parity))
            elif cell.kind is not None:
                for output in cell.outputs:
                    for bit in pins.get(output, []):
                        frontier.append((netlist.net(bit), parity ^ (cell.kind == "inverter")))
    return found


def trace_chains(netlist, cells):
    scan_inputs = port_bits(netlist, "input", "scan_in")
    scan_outputs = {netlist.net(bit): index for index, bit in enumerate(port_bits(netlist, "output", "scan_out"))}
    chains = []
    for index in range(CHAINS):
        flops = []
        parity = 0
        fault = None
        net = netlist.net(scan_inputs[index])
        visited = set()
        while True:
            found = reach(netlist, cells, net, scan_outputs)
            if not found:
                where = f"after {flops[-1]}" if flops else "at scan_in"
                fault = f"ends {where} ({len(flops)} flops) without reaching a scan output"
                break
            if len(found) > 1:
                targets = ", ".join(target for _, target, _ in found[:4])
                fault = f"forks after {len(flops)} flops into {targets}"
                break
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                if target != index:
                    fault = f"ends at scan_out[{target}]"
                break
            if target in visited:
                fault = f"loops back to {target}"
                break
            visited.add(target)
            flops.append(target)
            _, pins = netlist.instances[target]
            outputs = pins.get(SCAN_OUTPUT_PIN, [])
            if not outputs:
                fault = f"ends at {target}, whose {SCAN_OUTPUT_PIN} is open"
                break
            net = netlist.net(outputs[0])
        chains.append({"flops": flops, "invert": parity, "fault": fault})
    return chains


# ============================================================================
# Stitch report
# ============================================================================
def plain(name):
    return name.replace("\\", "")


def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit():
            rows[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]),
                                    "first": plain(fields[3]), "last": plain(fields[4])}
    return rows


# ============================================================================
# Simulation log
# ============================================================================
RESULT_RE = re.compile(r"SCAN chain\s+(\d+)((?:\s+\w+\s+-?\d+)+)")


def read_results(path):
    results = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = RESULT_RE.search(line)
        if match:
            fields = match.group(2).split()
            results[int(match.group(1))] = {key: int(value) for key, value in zip(fields[0::2], fields[1::2])}
    return results


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    parser.add_argument("simulate", nargs=argparse.REMAINDER,
                        help="-- command that simulates: NETLIST TABLE WORK LANES are appended")
    args = parser.parse_args()
    command = [word for word in args.simulate if word != "--"]
    if not command:
        parser.error("no simulation command after --")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    start = time.monotonic()

    # ---- structure ---------------------------------------------------------
    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, cells)
    lanes = len(port_bits(netlist, "input", "smp_valid"))
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if SCAN_DATA_PIN in cells[master].inputs}
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if cells[master].sequential and not cells[master].clock_gate
                         and SCAN_DATA_PIN not in cells[master].inputs)
    domain = clock_domains(netlist, cells, ["clk_core", "clk_reg"])
    chains = trace_chains(netlist, cells)
    report = read_report(args.report)
    print(f"scan: {netlist.module} from {args.netlist}: {len(netlist.instances)} cells, "
          f"{len(scan_flops)} scan flops, {lanes} lane(s), read in {time.monotonic() - start:.0f} s")

    for name in plain_flops[:10]:
        faults.append(f"{name} ({netlist.instances[name][0]}) is not a scan flop")
    if len(plain_flops) > 10:
        faults.append(f"{len(plain_flops) - 10} more flops are not scan flops")

    on_chains = set()
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        on_chains.update(flops)
        if chain["fault"]:
            faults.append(f"chain {index} {chain['fault']}")
        row = report.get(index)
        if row is None:
            faults.append(f"chain {index} is missing from {args.report}")
            continue
        if len(flops) != row["flops"]:
            faults.append(f"chain {index} holds {len(flops)} flops in the netlist, {row['flops']} in the report")
        if flops and (plain(flops[0]) != row["first"] or plain(flops[-1]) != row["last"]):
            faults.append(f"chain {index} runs from {flops[0]} to {flops[-1]}, "
                          f"the report from {row['first']} to {row['last']}")
        clocks = {domain.get(name, "none") for name in flops}
        if clocks - {CHAIN_DOMAINS[index]}:
            faults.append(f"chain {index} holds flops of {', '.join(sorted(clocks))}, "
                          f"not only of {CHAIN_DOMAINS[index]}")
        if row["clock"] != CHAIN_DOMAINS[index]:
            faults.append(f"chain {index} is in {row['clock']} in the report, not {CHAIN_DOMAINS[index]}")
    missing = sorted(scan_flops - on_chains)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")

    # ---- chain table -------------------------------------------------------
    # A chain that the trace could not follow is simulated at the reported
    # length, so the simulation gives its own verdict on it as well.
    table = work / "chains.hex"
    lengths = []
    with open(table, "w") as out:
        for index, chain in enumerate(chains):
            length = len(chain["flops"])
            if chain["fault"] and index in report:
                length = report[index]["flops"]
            lengths.append(length)
            out.write(f"{(chain['invert'] << 16) | length:08x}\n")

    # ---- simulation --------------------------------------------------------
    # The simulation runs in a session of its own, so that a time-out ends the
    # simulator as well as the script that started it.
    log = work / "sim.log"
    sim_start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(command + [args.netlist, str(table), str(work), str(lanes)],
                                   stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    sim_seconds = time.monotonic() - sim_start
    results = read_results(log)
    text = log.read_text(errors="replace")

    if status is None:
        faults.append(f"simulation ran past {args.timeout} s")
    elif status != 0:
        faults.append(f"simulation ended with exit {status} (see {log})")
    if "SCAN PASS" not in text:
        faults.append("simulation gave no pass line")

    print()
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'report':>6} {'measured':>8} {'invert':>6} {'compared':>8} "
          f"{'errors':>6} {'unknown':>7} {'ones':>6} {'zeros':>6}  result")
    for index in range(CHAINS):
        row = report.get(index, {})
        flops = len(chains[index]["flops"])
        result = results.get(index)
        if result is None:
            faults.append(f"chain {index} has no simulation result")
            print(f"{index:>5} {CHAIN_DOMAINS[index]:<9} {flops:>6} {row.get('flops', 0):>6}  not simulated")
            continue
        reasons = []
        if result["length"] != lengths[index]:
            reasons.append(f"simulated at {result['length']} flops, not {lengths[index]}")
        if result["known_from"] != result["length"]:
            reasons.append(f"output known after {result['known_from']} shifts, not {result['length']}")
        if result["errors"]:
            reasons.append(f"{result['errors']} of {result['compared']} bits wrong from shift {result['first_error']}")
        if result["unknown"]:
            reasons.append(f"{result['unknown']} bits unknown")
        if not result["ones"] or not result["zeros"]:
            reasons.append(f"output constant {1 if result['ones'] else 0}")
        if reasons:
            faults.append(f"chain {index} shift: {', '.join(reasons)}")
        print(f"{index:>5} {CHAIN_DOMAINS[index]:<9} {flops:>6} {row.get('flops', 0):>6} {result['known_from']:>8} "
              f"{result['invert']:>6} {result['compared']:>8} {result['errors']:>6} {result['unknown']:>7} "
              f"{result['ones']:>6} {result['zeros']:>6}  {'FAIL' if reasons else 'pass'}")

    print()
    print(f"scan: {sum(len(chain['flops']) for chain in chains)} flops on {CHAINS} chains, "
          f"simulation {sim_seconds:.0f} s, total {time.monotonic() - start:.0f} s")
    for fault in faults:
        print(f"scan: {fault}")
    print("SCAN FAIL" if faults else "SCAN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
