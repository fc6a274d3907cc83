#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones between two synthesized netlists
# ============================================================================
import argparse
import hashlib
import random
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_cones: {message}")


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------
def read_lef_pins(paths):
    """Direction and width of every pin of every macro in the LEF files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                base, bit = split_bit(pin)
                entry = cells[cell].setdefault(base, {"dir": words[1], "width": 0})
                if bit is not None:
                    entry["width"] = max(entry["width"], bit + 1)
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return cells


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top, pins):
        self.insts = {}
        self.driver = {}
        self.inputs = []
        self.outputs = []
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(rf"module\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
        if not match:
            fail(f"no module {top} in {path}")
        body = match.group(1)
        header_end = body.index(";")
        for statement in split_statements(body[header_end + 1:]):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.read_port(words[0], words[1])
            elif words[0] in ("wire", "assign", "reg"):
                if words[0] == "assign":
                    fail(f"assign statements are not handled: {statement[:80]}")
                continue
            else:
                self.read_instance(statement, pins)
        for bit in self.inputs:
            self.driver[bit] = ("<port>", bit)

    def read_port(self, direction, text):
        match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*", text)
        if not match:
            fail(f"port declaration not read: {text}")
        name = match.group(3)
        if match.group(1) is None:
            bits = [name]
        else:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
        (self.inputs if direction == "input" else self.outputs).extend(bits)

    def read_instance(self, statement, pins):
        cell, rest = statement.split(None, 1)
        name, rest = take_name(rest)
        rest = rest.strip()
        if not rest.startswith("(") or not rest.endswith(")"):
            fail(f"instance not read: {statement[:80]}")
        if cell not in pins:
            fail(f"cell {cell} of {name} is in no LEF")
        connections = {}
        for pin, expression in pin_expressions(rest[1:-1]):
            nets = expression_bits(expression)
            info = pins[cell].get(pin)
            if info is None:
                fail(f"{cell} has no pin {pin}")
            if info["width"] == 0:
                if len(nets) != 1:
                    fail(f"{name}.{pin} takes {len(nets)} bits")
                connections[pin] = nets[0]
            else:
                if len(nets) != info["width"]:
                    fail(f"{name}.{pin} takes {len(nets)} of {info['width']} bits")
                for index, net in enumerate(nets):
                    connections[f"{pin}[{info['width'] - 1 - index}]"] = net
        self.insts[name] = (cell, connections)
        for pin, net in connections.items():
            base, _ = split_bit(pin)
            if pins[cell][base]["dir"] == "OUTPUT":
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (name, pin)


def split_statements(text):
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


def take_name(text):
    text = text.lstrip()
    if text.startswith("\\"):
        end = 1
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[1:end], text[end:]
    match = re.match(r"[A-Za-z_][\w$]*", text)
    if not match:
        fail(f"no name in {text[:40]}")
    return match.group(0), text[match.end():]


def pin_expressions(text):
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            fail(f"pin not read: {text[start:start + 40]}")
        position = start + match.end()
        depth = 1
        begin = position
        while depth:
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        yield match.group(1), text[begin:position - 1].strip()
        index = position


def expression_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"concatenation not read: {expression[:40]}")
        items = []
        rest = expression[1:-1]
        while rest.strip():
            rest = rest.strip()
            if rest.startswith("\\"):
                name, rest = take_name(rest)
            else:
                match = re.match(r"[^,\s]+", rest)
                name, rest = match.group(0), rest[match.end():]
            items.append(plain_bit(name))
            rest = rest.strip()
            if rest.startswith(","):
                rest = rest[1:]
        return items
    if expression.startswith("\\"):
        name, _ = take_name(expression)
        return [name]
    if expression == "":
        return [None]
    return [plain_bit(expression)]


def plain_bit(name):
    if re.fullmatch(r"1'b[01]", name):
        return name
    return name.replace(" ", "")


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def read_functions(paths):
    """Python expression of each combinational output, from Liberty."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*(state_)?function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(2)
    compiled = {}
    for cell, outputs in functions.items():
        if not outputs or any(re.search(r"IQ|int_", text) for text in outputs.values()):
            continue
        compiled[cell] = {}
        for pin, text in outputs.items():
            expression = re.sub(r"[A-Za-z_]\w*", lambda word: f"v['{word.group(0)}']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            if expression.strip() == "1":
                expression = "mask"
            compiled[cell][pin] = eval(f"lambda v, mask: ({expression}) & mask")
    return compiled


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Both netlists are simulated on the same random words at their boundary:
# register and clock gate outputs, macro outputs and input ports, each drawn
# from its own name. Nets that agree on every pattern are taken as equal,
# which the equivalence proof of the final netlist confirms.
BIASES = [(1, True), (1, True), (2, True), (2, False), (3, True), (3, False), (4, True), (4, False)]


class Simulation:
    def __init__(self, netlist, pins, functions, width, alias=None):
        self.netlist = netlist
        self.pins = pins
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        # register of this netlist -> register of the other whose random
        # words it takes, for a register that synthesis only renamed
        self.alias = alias or {}

    def is_state(self, name):
        cell = self.netlist.insts[name][0]
        return cell not in self.functions

    def inputs_of(self, name):
        cell, connections = self.netlist.insts[name]
        return [(pin, net) for pin, net in sorted(connections.items())
                if self.pins[cell][split_bit(pin)[0]]["dir"] != "OUTPUT" and net is not None]

    def boundary(self, net):
        """Descriptor of a net at the edge of a cone, or None inside one."""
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
        if self.is_state(inst):
            return ("pin", inst, pin)
        return None

    def random_word(self, key):
        """Eight parts of equal width, with ones at 1/2, 1/4, 3/4 ... 15/16,
        so that long carries and wide products also turn over."""
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        draw = random.Random(seed)
        part = self.width // 8
        word = 0
        for index, (depth, ones) in enumerate(BIASES):
            bits = draw.getrandbits(part)
            for _ in range(depth - 1):
                bits = (bits | draw.getrandbits(part)) if ones else (bits & draw.getrandbits(part))
            word |= bits << (index * part)
        return word

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                if edge[0] == "const":
                    self.values[current] = self.mask if edge[1] == "1" else 0
                elif edge[0] in ("open", "undriven"):
                    self.values[current] = 0
                elif edge[0] == "pin":
                    owner = self.alias.get(edge[1], edge[1])
                    self.values[current] = self.random_word(f"pin:{owner}:{edge[2]}")
                else:
                    self.values[current] = self.random_word(":".join(edge))
                stack.pop()
                continue
            inst, out_pin = self.netlist.driver[current]
            pending = [net_in for _, net_in in self.inputs_of(inst) if net_in not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell, connections = self.netlist.insts[inst]
            inputs = {pin: self.values[net_in] for pin, net_in in self.inputs_of(inst)}
            self.values[current] = self.functions[cell][out_pin](inputs, self.mask)
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--hide-port", action="append", default=[],
                        help="output that the layout drives otherwise, such as the scan outputs")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--rebuild", action="append", default=[],
                        help="registers (* is the only wildcard) whose cones are rebuilt from the new netlist "
                             "even where their function is unchanged, with no layout net taken inside them")
    parser.add_argument("--rebuild-anchors", type=int, choices=(0, 1), default=1,
                        help="1: a rebuilt cone takes its anchored nets from the layout; 0: none")
    parser.add_argument("--fresh", action="append", default=[],
                        help="registers (* is the only wildcard) whose next state a new gate drives, where the "
                             "layout net that carried it on every pattern proved unequal; its inputs are "
                             "taken as usual")
    parser.add_argument("--bare", action="append", default=[],
                        help="registers (* is the only wildcard) whose cones are rebuilt from the new netlist "
                             "with no layout net inside them, where a net taken by value proved unequal")
    parser.add_argument("--hints", help="file of first sites: each new cell of a rebuilt cone whose output "
                             "carries the value of a layout gate's output, or its complement, on every "
                             "pattern, with that gate, whose place it may take once the sweep removed it")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    layout = Netlist(args.layout, args.top, pins)
    new = Netlist(args.new, args.top, pins)
    if sorted(layout.inputs) != sorted(new.inputs) or sorted(layout.outputs) != sorted(new.outputs):
        fail("the ports differ")
    old_sim = Simulation(layout, pins, functions, args.patterns)
    probe = Simulation(new, pins, functions, args.patterns)

    # ---- changed, added and removed registers ------------------------------
    layout_state = {name for name in layout.insts if layout.insts[name][1] and old_sim.is_state(name)}
    new_state = {name for name in new.insts if probe.is_state(name)}
    added = sorted(new_state - layout_state)
    removed = sorted(name for name in layout_state - new_state
                     if re.fullmatch(r"sg13g2_s?df\w*", layout.insts[name][0]))

    # A register that the patch only moved into another name (a field of a
    # wider pipeline word, say) keeps its flop in the layout: an added
    # register whose clock, reset and next state equal those of a removed
    # one on every pattern takes that flop, and reads its random words.
    # Passes repeat while a match makes further ones visible.
    alias = {}
    while True:
        probe = Simulation(new, pins, functions, args.patterns, alias)
        found = {}
        for old_name in removed:
            if old_name in alias.values():
                continue
            old_pins = layout.insts[old_name][1]
            old_inputs = {pin: old_sim.value(old_pins[pin]) for pin in ("D", "CLK", "RESET_B", "SET_B")
                          if old_pins.get(pin) is not None}
            for name in added:
                if name in alias or name in found:
                    continue
                new_inputs = {pin: probe.value(net) for pin, net in probe.inputs_of(name)}
                if new_inputs == old_inputs:
                    found[name] = old_name
                    break
        if not found:
            break
        alias.update(found)
    added = [name for name in added if name not in alias]
    removed = [name for name in removed if name not in alias.values()]
    new_sim = Simulation(new, pins, functions, args.patterns, alias)
    for name in added:
        if not re.fullmatch(r"sg13g2_df\w*", new.insts[name][0]):
            fail(f"{name} ({new.insts[name][0]}) is added, and only flops may be")
    extra = layout_state - new_state - set(removed) - set(alias.values())
    if extra:
        fail(f"state cells of the layout missing from synthesis: {sorted(extra)[:5]}")

    def glob(pattern):
        return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))

    rebuild = [glob(pattern) for pattern in args.rebuild + args.bare]
    fresh = [glob(pattern) for pattern in args.fresh]
    fresh_nets = set()
    for pattern, text in zip(fresh, args.fresh):
        names = [name for name in new_state if pattern.fullmatch(register_base(name))]
        if not names:
            fail(f"--fresh {text} names no register")
        for name in names:
            net = new.insts[name][1]["D"]
            if probe.boundary(net) is not None:
                fail(f"--fresh {text}: the next state of {name} comes from no gate")
            fresh_nets.add(net)
    bare = [glob(pattern) for pattern in args.bare]
    rebuilt = set()
    rebuilt_bare = set()
    changed = []
    pairs = [(name, name) for name in sorted(new_state & layout_state)] + sorted(alias.items())
    for name, layout_name in pairs:
        layout_pins = layout.insts[layout_name][1]
        forced = any(pattern.fullmatch(register_base(name)) for pattern in rebuild + fresh)
        for pin, net in new_sim.inputs_of(name):
            if new_sim.value(net) != old_sim.value(layout_pins.get(pin)):
                changed.append((layout_name, pin))
            elif forced and pin == "D":
                changed.append((layout_name, pin))
            if forced and pin == "D" and not any(pattern.fullmatch(register_base(name)) for pattern in fresh):
                rebuilt.add(layout_name)
                if any(pattern.fullmatch(register_base(name)) for pattern in bare):
                    rebuilt_bare.add(layout_name)
    for pattern, text in zip(rebuild, args.rebuild + args.bare):
        if not any(pattern.fullmatch(register_base(name)) for name in new_state):
            fail(f"--rebuild or --bare {text} names no register")
    for bit in new.outputs:
        if split_bit(bit)[0] in args.hide_port:
            continue
        if new_sim.value(bit) != old_sim.value(bit):
            changed.append(("<port>", bit))
    for inst, pin in changed:
        if inst == "<port>":
            fail(f"output {pin} changes, which the patch does not handle")
        if split_bit(pin)[0] in ("CLK", "RESET_B", "SET_B", "GATE", "SCE"):
            fail(f"{inst}/{pin} changes its clock, reset or gate, which the patch does not handle")

    # Renamed registers take the chain place of the flop of the same bit.
    removed_by_base = {register_base(name): name for name in removed}
    replaces = [[name, removed_by_base[register_base(name)]] for name in added
                if register_base(name) in removed_by_base]

    # ---- nets of the layout by value ---------------------------------------
    # A net of the new cone whose value a layout net already carries is taken
    # from the layout. Words with few ones or few zeros are left out, because
    # unrelated narrow functions can agree on every pattern.
    least = args.patterns // 64
    by_value = {}
    for net, driver in layout.driver.items():
        inst, pin = driver
        if inst == "<port>":
            rank = 3
        elif old_sim.boundary(net) is not None:
            rank = 0
        elif BUFFER.fullmatch(layout.insts[inst][0]):
            rank = 2
        else:
            rank = 1
        word = old_sim.value(net)
        ones = bin(word).count("1")
        if ones < least or args.patterns - ones < least:
            continue
        by_value.setdefault(word, []).append((rank, net))
    for candidates in by_value.values():
        candidates.sort()

    # Loads that the patch adds to a layout net stay within the fanout limit,
    # taken from another net of the same value where one has room.
    layout_loads = {}
    for name, (cell, connections) in layout.insts.items():
        for pin, net in connections.items():
            if net is not None and pins[cell][split_bit(pin)[0]]["dir"] != "OUTPUT":
                layout_loads[net] = layout_loads.get(net, 0) + 1

    def take_layout_net(word):
        for _, net in by_value.get(word, []):
            if layout_loads.get(net, 0) < args.max_fanout:
                layout_loads[net] = layout_loads.get(net, 0) + 1
                return net
        return None

    # Pins of added flops that an unchanged flop has on the same net take
    # that flop's net in the layout, which is the nearest leaf of its clock
    # or reset tree rather than the root.
    changed_pins = set(changed)
    sharable = {}
    for name in sorted(new_state & layout_state):
        for pin, net in new_sim.inputs_of(name):
            if (name, pin) not in changed_pins:
                sharable.setdefault((pin, net), []).append(name)

    cells = {}
    reused = {}

    # A rebuilt cone takes from the layout only its anchored nets: a net is
    # anchored where a layout net carries its value and every input of its
    # gate is a register, port or anchored net. A proof then pairs each such
    # net with the layout's over a cone of one gate, and the rest of the cone
    # comes out as the new netlist builds it, gate for gate.
    new_name_of = {old_name: name for name, old_name in alias.items()}
    least_ones = args.patterns // 64
    layout_words = {old_sim.value(net) for net in layout.driver}
    anchored = {}

    def is_anchored(net):
        todo = [net]
        while todo:
            current = todo[-1]
            if current in anchored:
                todo.pop()
                continue
            if new_sim.boundary(current) is not None:
                anchored[current] = True
                todo.pop()
                continue
            inputs = [net_in for _, net_in in new_sim.inputs_of(new.driver[current][0])]
            pending = [net_in for net_in in inputs if net_in not in anchored]
            if pending:
                todo += pending
                continue
            word = new_sim.value(current)
            ones = bin(word).count("1")
            anchored[current] = (all(anchored[net_in] for net_in in inputs) and word in layout_words
                                 and least_ones <= ones <= args.patterns - least_ones)
            todo.pop()
        return anchored[net]

    inside_rebuilt = set()
    for group, anchors in ((rebuilt - rebuilt_bare, args.rebuild_anchors), (rebuilt_bare, 0)):
        stack = [new.insts[new_name_of.get(name, name)][1]["D"] for name in group]
        while stack:
            net = stack.pop()
            if net in inside_rebuilt or new_sim.boundary(net) is not None:
                continue
            if not anchors or not is_anchored(net):
                inside_rebuilt.add(net)
                stack += [net_in for _, net_in in new_sim.inputs_of(new.driver[net][0])]

    def describe(net, pin=None, owner=None):
        edge = new_sim.boundary(net)
        if owner is not None and (pin, net) in sharable:
            siblings = sorted(sharable[(pin, net)], key=lambda name: -common_prefix(name, owner))
            return ["share", pin, net, siblings[:32]]
        if edge is not None and edge[0] == "pin" and edge[1] in added:
            return ["own", net]
        if edge is not None and edge[0] == "const":
            return ["const", edge[1]]
        if edge is not None and edge[0] in ("open", "undriven"):
            fail(f"net {net} of the new netlist is {edge[0]}")
        layout_net = None if net in inside_rebuilt or net in fresh_nets else take_layout_net(new_sim.value(net))
        if layout_net is not None:
            reused[net] = layout_net
            return ["layout", layout_net]
        if edge is not None and edge[0] == "pin":
            return ["pin", alias.get(edge[1], edge[1]), edge[2]]
        if edge is not None:
            return ["port", edge[1]]
        inst, _ = new.driver[net]
        if inst not in cells:
            cells[inst] = None
            stack.append(inst)
        return ["net", args.prefix + net]

    stack = []
    endpoints = []
    for inst, pin in changed:
        endpoints.append([inst, pin, describe(new.insts[new_name_of.get(inst, inst)][1][pin])])
    added_wiring = []
    for name in added:
        cell, connections = new.insts[name]
        wiring = []
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            if pins[cell][split_bit(pin)[0]]["dir"] == "OUTPUT":
                wiring.append([pin, ["own", net]])
            else:
                wiring.append([pin, describe(net, pin, name)])
        added_wiring.append([name, cell, wiring])
    while stack:
        inst = stack.pop()
        cell, connections = new.insts[inst]
        wiring = []
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            if pins[cell][split_bit(pin)[0]]["dir"] == "OUTPUT":
                wiring.append([pin, ["net", args.prefix + net]])
            else:
                wiring.append([pin, describe(net)])
        cells[inst] = [args.prefix + inst, cell, wiring]

    # ---- first sites of rebuilt cones ---------------------------------------
    # A new gate inside a rebuilt cone whose output equals a layout gate's
    # output, or its complement, on every pattern does that gate's work: the
    # flow may start it on that gate's site, which the sweep frees, so that
    # the rebuilt cone keeps the start layout's placement where it can. Each
    # layout gate is hinted at most once.
    hints = []
    if args.hints:
        gates_by_value = {}
        for net, (inst, _) in layout.driver.items():
            if inst == "<port>" or old_sim.boundary(net) is not None or BUFFER.fullmatch(layout.insts[inst][0]):
                continue
            word = old_sim.value(net)
            ones = bin(word).count("1")
            if ones < least or args.patterns - ones < least:
                continue
            gates_by_value.setdefault(word, []).append(inst)
        used = set()
        for inst in sorted(cells):
            net = next(net for pin, net in new.insts[inst][1].items()
                       if net is not None and pins[new.insts[inst][0]][split_bit(pin)[0]]["dir"] == "OUTPUT")
            if net not in inside_rebuilt:
                continue
            word = new_sim.value(net)
            for candidate in gates_by_value.get(word, []) + gates_by_value.get(word ^ new_sim.mask, []):
                if candidate not in used:
                    used.add(candidate)
                    hints.append((args.prefix + inst, candidate))
                    break
        Path(args.hints).write_text("".join(f"{tcl(new_name)} {tcl(old_name)}\n" for new_name, old_name in hints))

    lines = ["# cone patch of scripts/eco_cones.py", ""]
    lines.append(f"set eco_prefix {args.prefix}")
    lines.append("set eco_cells {")
    lines += ["  " + tcl(cells[inst]) for inst in sorted(cells)]
    lines.append("}")
    lines.append("set eco_added {")
    lines += ["  " + tcl(entry) for entry in added_wiring]
    lines.append("}")
    lines.append("set eco_endpoints {")
    lines += ["  " + tcl(entry) for entry in endpoints]
    lines.append("}")
    lines.append("set eco_removed " + tcl(removed))
    lines.append("set eco_replaces " + tcl(replaces))
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # ---- report ------------------------------------------------------------
    changed_registers = sorted({inst for inst, _ in changed})
    report = [
        f"{'registers_changed':<26} {len(changed_registers)}",
        f"{'registers_added':<26} {len(added)}",
        f"{'registers_removed':<26} {len(removed)}",
        f"{'registers_renamed':<26} {len(replaces)}",
        f"{'registers_matched':<26} {len(alias)}",
        f"{'registers_rebuilt':<26} {len(rebuilt)}",
        f"{'pins_changed':<26} {len(changed)}",
        f"{'cone_cells':<26} {len(cells)}",
        f"{'nets_taken_from_layout':<26} {len(reused)}",
        f"{'first_sites_hinted':<26} {len(hints)}",
        f"{'patterns':<26} {args.patterns}",
        "",
    ]
    report += [f"changed  {inst}/{pin}" for inst, pin in changed]
    report += [f"added    {name}" for name in added]
    report += [f"removed  {name}" for name in removed]
    report += [f"renamed  {old_name} -> {new_name}" for new_name, old_name in replaces]
    report += [f"matched  {old_name} = {name}" for name, old_name in sorted(alias.items())]
    report += [f"rebuilt  {name}" for name in sorted(rebuilt)]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
