#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  --  functional difference and patch of two top netlists
# ============================================================================
"""Compare the resynthesized netlist with the routed one and derive a patch.

Registers, ports and block pins pair by name. Every net of both netlists
gets a signature, the values it takes over random words on the registers,
input ports and block outputs. A register whose next state differs, a new
or a lost register, an output port or a block input that differs is a
difference. The patch copies the new netlist's logic in front of each
changed or new register, back to the first nets whose signatures the routed
netlist already holds.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 65536
MASK = (1 << WIDTH) - 1

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def liberty_groups(text):
    """Yield (cell name, body) for each cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if opening != -1 and opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def pin_blocks(body):
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth:
            brace = body.find("}", index)
            opening = body.find("{", index)
            if opening != -1 and opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), body[match.end():index - 1]


def read_liberty(paths):
    """Cell name without its threshold suffix -> pins, functions, kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in liberty_groups(text):
            base = re.sub(r"_ASAP7_75t_\w+$", "", name)
            if base in cells:
                continue
            cell = {"inputs": [], "outputs": {}, "kind": "logic"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "clock_gate"
            for pin, pin_body in pin_blocks(body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction.group(1) == "output":
                    cell["outputs"][pin] = function.group(1) if function else None
            cells[base] = cell
    return cells


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# Boolean functions of Liberty: ! and ' negate, * and & and juxtaposition
# are AND, + and | are OR, ^ is XOR.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError("unparsed function: " + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, block_ports):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}      # name -> (master, {pin: [net bits]})
        self.assigns = []        # (left net, right net)
        self.ranges = {}
        self.parse(path, block_ports)

    def expand(self, text, width=None):
        """A connection expression as a list of bit nets, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
        if constant:
            size = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = int(digits, 2 if constant.group(2) == "b" else 16)
            return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(size - 1, -1, -1)]
        if text.startswith("\\"):
            escaped = re.fullmatch(r"(\\\S+)\s*(\[(\d+)\])?", text)
            name = strip_name(escaped.group(1))
            if escaped.group(2):
                return ["%s[%s]" % (name, escaped.group(3))]
            if name in self.ranges:
                high, low = self.ranges[name]
                return ["%s[%d]" % (name, bit) for bit in bit_order(high, low)]
            return [name]
        part = re.fullmatch(r"([\w$]+)\s*\[(\d+)\s*:\s*(\d+)\]", text)
        if part:
            return ["%s[%d]" % (part.group(1), bit) for bit in bit_order(int(part.group(2)), int(part.group(3)))]
        single = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", text)
        if single:
            return ["%s[%s]" % (single.group(1), single.group(2))]
        if text in self.ranges:
            high, low = self.ranges[text]
            return ["%s[%d]" % (text, bit) for bit in bit_order(high, low)]
        return [text]

    def parse(self, path, block_ports):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statements = split_statements(body)
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [strip_name(name) for name in split_top(declaration.group(5))]
                for name in names:
                    if declaration.group(2):
                        self.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    bits = self.expand_declared(name)
                    if declaration.group(1) == "input":
                        self.inputs.extend(bits)
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[6:].split("=", 1)
                left_bits = self.expand(left)
                right_bits = self.expand(right)
                if len(left_bits) != len(right_bits):
                    raise ValueError("assign of unequal widths in %s: %s" % (path, statement))
                self.assigns.extend(zip(left_bits, right_bits))
                continue
            instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ValueError("unparsed statement in %s: %s" % (path, statement[:120]))
            master, name, connections = instance.group(1), strip_name(instance.group(2)), instance.group(3)
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection.strip(), re.S)
                if not pin:
                    raise ValueError("unparsed connection of %s: %s" % (name, connection))
                bits = self.expand(pin.group(2))
                if master in block_ports and pin.group(1) not in block_ports[master]:
                    raise ValueError("%s has no pin %s" % (master, pin.group(1)))
                pins[pin.group(1)] = bits
            self.instances[name] = (master, pins)

    def expand_declared(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return ["%s[%d]" % (name, bit) for bit in bit_order(high, low)]
        return [name]


def bit_order(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


def split_statements(body):
    statements, depth, current = [], 0, []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == ";" and depth == 0:
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement.strip()]


def split_top(text):
    parts, depth, current = [], 0, []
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
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return [part.strip() for part in parts]


def read_block_ports(path):
    """Port directions of a block from its RTL header; widths come from the connections."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text):
        ports[match.group(2)] = match.group(1)
    return ports


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# Half the lanes are uniform, a quarter mostly low and a quarter mostly
# high, so that decodes of wide fields such as an address are reached too.
QUARTER = WIDTH // 4


def random_word():
    uniform = random.getrandbits(2 * QUARTER)
    low = random.getrandbits(QUARTER) & random.getrandbits(QUARTER) & random.getrandbits(QUARTER)
    high = random.getrandbits(QUARTER) | random.getrandbits(QUARTER) | random.getrandbits(QUARTER)
    return uniform | (low << (2 * QUARTER)) | (high << (3 * QUARTER))



class Signatures:
    def __init__(self, netlist, cells, blocks, seeds):
        self.netlist = netlist
        self.cells = cells
        self.blocks = blocks
        self.seeds = seeds
        self.driver = {}
        self.registers = {}
        self.values = {}
        self.alias = {}
        self.trees = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name, (master, pins) in netlist.instances.items():
            if master in blocks:
                for pin, bits in pins.items():
                    if blocks[master][pin] == "output":
                        for offset, net in enumerate(bits):
                            self.driver[net] = ("block", name, "%s[%d]" % (pin, len(bits) - 1 - offset))
                continue
            cell = cells.get(base_name(master))
            if cell is None and not pins:
                continue
            if cell is None:
                raise ValueError("no Liberty function for %s (%s)" % (master, name))
            if cell["kind"] == "flop":
                self.registers[name] = (master, pins)
            for pin, function in cell["outputs"].items():
                if pin in pins and pins[pin] and pins[pin][0] not in ("", None):
                    self.driver[pins[pin][0]] = ("cell", name, pin)

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random_word()
        return self.seeds[key]

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def value(self, net):
        net = self.resolve(net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.seed(("port", current))
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "block":
                self.values[current] = self.seed(("block", name, pin))
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            cell = self.cells[base_name(master)]
            if cell["kind"] != "logic":
                state = self.seed(("register", name))
                function = cell["outputs"][pin] or "IQ"
                if cell["kind"] == "clock_gate":
                    self.values[current] = self.seed(("clock", name))
                elif "IQN" in function or function.strip().startswith("!"):
                    self.values[current] = ~state & MASK
                else:
                    self.values[current] = state
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin in cell["inputs"]:
                bits = pins.get(input_pin)
                input_net = self.resolve(bits[0]) if bits else "1'b0"
                if input_net in ("1'b0", "1'b1"):
                    inputs[input_pin] = MASK if input_net == "1'b1" else 0
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 2000000:
                    raise RuntimeError("combinational loop near %s" % name)
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = compile_function(cell["outputs"][pin])
            self.values[current] = evaluate(self.trees[key], inputs)
            stack.pop()
        return self.values[net]

    def reads(self, register):
        """Registers in the fan-in of a register's next state."""
        master, pins = self.registers[register]
        found, stack, seen = set(), [self.resolve(pins["D"][0])], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] != "cell":
                continue
            name = source[1]
            if name in self.registers:
                found.add(name)
                continue
            cell_pins = self.netlist.instances[name][1]
            for pin in self.cells[base_name(self.netlist.instances[name][0])]["inputs"]:
                if cell_pins.get(pin):
                    stack.append(self.resolve(cell_pins[pin][0]))
        return found

    def next_state(self, register):
        master, pins = self.registers[register]
        return self.value(pins["D"][0])


# ----------------------------------------------------------------------------
# Difference and patch
# ----------------------------------------------------------------------------


def module_of(name):
    return name.split(".")[0]


def register_names(netlist, cells):
    return {name for name, (master, pins) in netlist.instances.items()
            if cells.get(base_name(master), {}).get("kind") == "flop"}


def pair_renamed(netlist, routed, cells):
    """Give a register of the new netlist the routed one's name where only
    the suffix of its mapped cell differs ($_DFF_P_ against $_SDFF_PP0_),
    one to one. Returns the pairs."""
    def key(name):
        return re.sub(r"\$_\w+_$", "", name)
    new, old = register_names(netlist, cells), register_names(routed, cells)
    unpaired_new, unpaired_old = defaultdict(list), defaultdict(list)
    for name in new - old:
        unpaired_new[key(name)].append(name)
    for name in old - new:
        unpaired_old[key(name)].append(name)
    pairs = []
    for base, names in sorted(unpaired_new.items()):
        if len(names) == 1 and len(unpaired_old.get(base, [])) == 1:
            pairs.append((names[0], unpaired_old[base][0]))
    for name, routed_name in pairs:
        netlist.instances[routed_name] = netlist.instances.pop(name)
    return pairs


def pass_cell(cell):
    return cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and \
        next(iter(cell["outputs"].values())) in (cell["inputs"][0], "!" + cell["inputs"][0])


def close_chains(netlist, signatures, lost, removed, rewire, failures):
    """Scan inputs that read a lost register, with the net that each takes.

    The sweep before has taken the clock buffers that drove lost registers
    alone, and the logic that only they read.

    A lost register's output may be read only by swept cells, by scan
    inputs, and by buffers and inverters that lead to scan inputs alone;
    those are swept too. Each scan input then takes the lost register's own
    scan input net, followed back over further lost registers.
    """
    swept = set(removed)
    readers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = signatures.cells.get(base_name(master))
        if cell is None or name in swept:
            continue
        for pin in cell["inputs"]:
            if pins.get(pin) and not (name in rewire and pin == "D"):
                readers[signatures.resolve(pins[pin][0])].append((name, pin))
    ports = set(signatures.resolve(port) for port in netlist.outputs)

    def output_net(name):
        master, pins = netlist.instances[name]
        outputs = [pin for pin in signatures.cells[base_name(master)]["outputs"] if pins.get(pin)]
        return signatures.resolve(pins[outputs[0]][0]) if outputs else None

    # the scan inputs behind a net, and the buffers on the way to them
    def scan_readers(net, owner):
        inputs, cells = [], []
        if net in ports:
            failures.append("lost register %s ends a scan chain at a port" % owner)
        for name, pin in readers[net]:
            if name in lost:
                continue
            master = netlist.instances[name][0]
            cell = signatures.cells[base_name(master)]
            if pin == "SI" and cell["kind"] == "flop":
                inputs.append(name)
            elif pass_cell(cell):
                more_inputs, more_cells = scan_readers(output_net(name), owner)
                inputs.extend(more_inputs)
                cells.extend([name] + more_cells)
            else:
                failures.append("lost register %s is still read by %s/%s" % (owner, name, pin))
        return inputs, cells

    successors = {}
    buffers = set()
    for name in sorted(lost):
        net = output_net(name)
        inputs, cells = scan_readers(net, name) if net else ([], [])
        successors[name] = inputs
        buffers.update(cells)

    def source(net):
        while True:
            driver = signatures.driver.get(net)
            if driver is None or driver[0] != "cell":
                return net
            if driver[1] in lost:
                net = signatures.resolve(netlist.instances[driver[1]][1]["SI"][0])
            elif driver[1] in buffers:
                pins = netlist.instances[driver[1]][1]
                net = signatures.resolve(pins[signatures.cells[base_name(netlist.instances[driver[1]][0])]["inputs"][0]][0])
            else:
                return net

    scan = []
    for name in sorted(lost):
        net = source(signatures.resolve(netlist.instances[name][1]["SI"][0]))
        for successor in successors[name]:
            scan.append((successor, net))
    removed.extend(sorted(buffers))
    return scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--reference", required=True, help="netlist of the released RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=RTL of a black box")
    parser.add_argument("--allowed", nargs="+", required=True, help="instances that may differ")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--input-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--lost", action="store_true", help="registers of the allowed instances may be lost;"
                        " they are swept with the cells that only they read, and their scan chains closed")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the layout tool")
    parser.add_argument("--frozen", help="the sign-off frozen table, with the swept cells as exceptions")
    parser.add_argument("--frozen-start", default="build/irc_top/final/irc_top.def")
    parser.add_argument("--frozen-reason", help="reason of the frozen table, {swept} standing for the count of"
                        " swept cells; without it, the text of release 1.1")
    arguments = parser.parse_args()

    random.seed(20260101)
    cells = read_liberty(arguments.liberty)
    blocks = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        blocks[master] = read_block_ports(path)

    netlists = {label: Netlist(getattr(arguments, label), blocks) for label in ("routed", "synth", "reference")}
    renamed = {label: pair_renamed(netlists[label], netlists["routed"], cells) for label in ("synth", "reference")}
    seeds = {}
    signatures = {label: Signatures(netlist, cells, blocks, seeds) for label, netlist in netlists.items()}
    lines = []
    failures = []

    def difference(old, new, label):
        routed, changed = signatures[old], signatures[new]
        found = {"changed": [], "added": [], "removed": [], "outputs": [], "block_inputs": []}
        # Random words may miss a difference behind a wide decode, so a
        # register that reads a new register is taken as changed as well.
        added = set(changed.registers) - set(routed.registers)
        for register in sorted(changed.registers):
            if register not in routed.registers:
                found["added"].append(register)
            elif changed.next_state(register) != routed.next_state(register):
                found["changed"].append(register)
            elif changed.reads(register) & added:
                found["changed"].append(register)
        found["removed"] = sorted(set(routed.registers) - set(changed.registers))
        for port in netlists[new].outputs:
            if port.startswith("scan_out"):
                continue
            if changed.value(port) != routed.value(port):
                found["outputs"].append(port)
        for name, (master, pins) in netlists[new].instances.items():
            if master not in blocks:
                continue
            routed_pins = netlists[old].instances[name][1]
            for pin, bits in pins.items():
                width = len(bits)
                if blocks[master][pin] != "input" or pin.startswith("scan"):
                    continue
                for offset, net in enumerate(bits):
                    if changed.value(net) != routed.value(routed_pins[pin][offset]):
                        found["block_inputs"].append("%s/%s[%d]" % (name, pin, width - 1 - offset))
        lines.append("%s against %s:" % (new, old))
        for kind in ("changed", "added", "removed", "outputs", "block_inputs"):
            by_module = defaultdict(int)
            for item in found[kind]:
                by_module[module_of(item)] += 1
            lines.append("  %-13s %5d  %s" % (kind, len(found[kind]),
                                             " ".join("%s:%d" % pair for pair in sorted(by_module.items()))))
        return found

    # The released RTL's netlist against the routed one: no difference at all
    released = difference("routed", "reference", "released")
    for kind, items in released.items():
        if items:
            failures.append("the routed netlist differs from the released RTL's in %d %s (%s)"
                            % (len(items), kind, ", ".join(items[:4])))

    for label, pairs in renamed.items():
        if pairs:
            lines.append("%s: %d registers pair by name without the mapped cell's suffix: %s" % (
                label, len(pairs), ", ".join("%s as %s" % pair for pair in pairs[:4])))

    found = difference("routed", "synth", "changed")
    for kind in ("outputs", "block_inputs"):
        if found[kind]:
            failures.append("%d %s differ: %s" % (len(found[kind]), kind, ", ".join(found[kind][:6])))
    for kind in ("changed", "added", "removed"):
        outside = [item for item in found[kind] if module_of(item) not in arguments.allowed]
        if outside:
            failures.append("%d %s registers outside %s: %s"
                            % (len(outside), kind, " ".join(arguments.allowed), ", ".join(outside[:6])))
    if found["removed"] and not arguments.lost:
        failures.append("registers lost: %s" % ", ".join(found["removed"][:6]))

    routed, changed = signatures["routed"], signatures["synth"]

    # the patch: the new netlist's cells between the changed registers and
    # the routed netlist's nets
    patch_cells = {}
    new_nets = {}
    reused = {}

    # A cone is copied whole, back to registers, ports and block outputs,
    # which pair by name. Nets inside the routed netlist's logic are not
    # reused: equal words over random inputs do not prove two nets equal,
    # and one such match broke the read data of a first patch.
    # An input port reaches the patch through an input buffer of its own, so
    # that the patch loads neither the port nor the 1.0 buffer tree behind it.
    def leaf(net, source):
        if source is None:
            if net not in netlists["routed"].inputs:
                raise RuntimeError("net %s of the new netlist has no driver and is no input" % net)
            return net
        kind, name, pin = source
        if kind == "block":
            port, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
            bits = netlists["routed"].instances[name][1][port]
            return bits[len(bits) - 1 - int(bit)]
        if name in routed.registers or name in kept:
            return routed.netlist.instances[name][1][pin][0]
        return None

    # Cells that the RTL instantiates by name (clock gates, reset bypasses)
    # stand in both netlists and are reused, not copied.
    kept = set()
    for name, (master, pins) in netlists["synth"].instances.items():
        if name.startswith("_") or name in changed.registers or master in blocks:
            continue
        routed_cell = routed.cells.get(base_name(netlists["routed"].instances.get(name, ("",))[0]))
        if routed_cell and routed_cell["outputs"] == changed.cells[base_name(master)]["outputs"]:
            kept.add(name)

    def reference(net):
        net = changed.resolve(net)
        if net in ("1'b0", "1'b1"):
            return {"const": int(net == "1'b1")}
        source = changed.driver.get(net)
        if source is None or source[0] == "block" or source[1] in kept or \
                (source[1] in changed.registers and source[1] not in found["added"]):
            old = leaf(net, source)
            if routed.value(old) != changed.value(net):
                raise RuntimeError("net %s of the new netlist and %s of the routed one differ" % (net, old))
            reused[net] = old
            if source is None:
                name = arguments.prefix + "input_" + re.sub(r"\W+", "_", net).strip("_")
                if name not in patch_cells:
                    patch_cells[name] = {"master": arguments.input_buffer, "register": False,
                                         "pins": {"A": {"old": old}, "Y": {"new": name}}}
                    new_nets[name] = name
                return {"new": name}
            return {"old": old}
        add_cell(source[1])
        return {"new": new_nets.setdefault(net, arguments.prefix + "net%d" % len(new_nets))}

    def add_cell(name):
        if name in patch_cells:
            return
        master, pins = changed.netlist.instances[name]
        cell = changed.cells[base_name(master)]
        entry = {"master": master, "pins": {}, "register": cell["kind"] == "flop"}
        patch_cells[name] = entry
        if cell["kind"] == "flop":
            entry["master"] = arguments.scan_flop
        # The layout tool hangs a new register or clock gate on the clock's
        # tree. A gate that both netlists hold is named by the routed output
        # net, and a new gate comes with the patch.
        if cell["kind"] in ("flop", "clock_gate"):
            clock = changed.resolve(pins["CLK"][0])
            gate = changed.driver.get(clock)
            if gate and gate[0] == "cell" and gate[1] in kept:
                clock = routed.resolve(netlists["routed"].instances[gate[1]][1][gate[2]][0])
            elif gate and gate[0] == "cell":
                add_cell(gate[1])
                clock = new_nets.setdefault(clock, arguments.prefix + "net%d" % len(new_nets))
            entry["clock"] = clock
        for pin in cell["outputs"]:
            if pin in pins and pins[pin]:
                net = changed.resolve(pins[pin][0])
                entry["pins"][pin] = {"new": new_nets.setdefault(net, arguments.prefix + "net%d" % len(new_nets))}
        for pin in cell["inputs"]:
            if cell["kind"] in ("flop", "clock_gate") and pin == "CLK":
                continue
            bits = pins.get(pin)
            entry["pins"][pin] = reference(bits[0]) if bits else {"const": 0}

    rewire = {}
    if not failures:
        for register in found["added"]:
            add_cell(register)
        for register in found["changed"]:
            master, pins = changed.registers[register]
            rewire[register] = reference(pins["D"][0])

    # Cells of the routed netlist that read nothing once the changed
    # registers take their new inputs
    lost = set(found["removed"]) if arguments.lost and not failures else set()
    loads = defaultdict(int)
    for name, (master, pins) in netlists["routed"].instances.items():
        if master in blocks:
            for pin, bits in pins.items():
                if blocks[master][pin] == "input":
                    for net in bits:
                        loads[routed.resolve(net)] += 1
            continue
        cell = routed.cells.get(base_name(master))
        if cell is None:
            continue
        for pin in cell["inputs"]:
            if name in lost and pin != "SI":
                continue
            if pins.get(pin) and not (name in rewire and pin == "D"):
                loads[routed.resolve(pins[pin][0])] += 1
    for port in netlists["routed"].outputs:
        loads[routed.resolve(port)] += 1
    for left, right in netlists["routed"].assigns:
        loads[routed.resolve(right)] += 1
    for entry in patch_cells.values():
        for reference_net in entry["pins"].values():
            if "old" in reference_net:
                loads[routed.resolve(reference_net["old"])] += 1
    for reference_net in rewire.values():
        if "old" in reference_net:
            loads[routed.resolve(reference_net["old"])] += 1
    removed = []
    pending = [routed.resolve(routed.registers[name][1]["D"][0]) for name in rewire]
    for name in sorted(lost):
        master, pins = routed.registers[name]
        for pin in routed.cells[base_name(master)]["inputs"]:
            if pin != "SI" and pins.get(pin):
                pending.append(routed.resolve(pins[pin][0]))
    while pending:
        net = pending.pop()
        source = routed.driver.get(net)
        if loads[net] or source is None or source[0] != "cell" or source[1] in routed.registers:
            continue
        name = source[1]
        master, pins = netlists["routed"].instances[name]
        cell = routed.cells[base_name(master)]
        if cell["kind"] != "logic" or name in removed:
            continue
        if any(loads[routed.resolve(pins[pin][0])] for pin in cell["outputs"] if pins.get(pin)):
            continue
        removed.append(name)
        for pin in cell["inputs"]:
            if pins.get(pin):
                input_net = routed.resolve(pins[pin][0])
                loads[input_net] -= 1
                if loads[input_net] == 0:
                    pending.append(input_net)
    scan = close_chains(netlists["routed"], routed, lost, removed, rewire, failures) if lost else []
    removed.extend(sorted(lost))
    outside = [name for name in removed if not name.startswith("_")]
    lines.append("swept: %d cells of the routed netlist read nothing after the change" % len(removed))

    names = {}
    for index, name in enumerate(sorted(patch_cells)):
        entry = patch_cells[name]
        names[name] = name if entry["register"] else arguments.prefix + "cell%d" % index
    patch = {
        "cells": [dict(patch_cells[name], name=names[name], source=name) for name in sorted(patch_cells)],
        "rewire": [{"instance": register, "pin": "D", "net": net} for register, net in sorted(rewire.items())],
        "remove": sorted(removed),
        "scan": [{"instance": name, "pin": "SI", "net": net} for name, net in scan],
        "difference": found,
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)

    if arguments.tcl:
        def net_text(reference_net):
            kind = next(iter(reference_net))
            return "{%s {%s}}" % (kind, reference_net[kind])
        with open(arguments.tcl, "w") as handle:
            handle.write("# Generated by scripts/eco_diff.py from %s and %s\n" % (arguments.synth, arguments.routed))
            handle.write("set patch_remove {\n%s}\n" % "".join("  {%s}\n" % name for name in sorted(removed)))
            handle.write("set patch_cells {\n")
            for name in sorted(patch_cells):
                entry = patch_cells[name]
                handle.write("  {{%s} %s %s {%s}}\n" % (
                    names[name], entry["master"], entry.get("clock", "{}"),
                    " ".join("%s %s" % (pin, net_text(net)) for pin, net in sorted(entry["pins"].items()))))
            handle.write("}\n")
            handle.write("set patch_rewire {\n%s}\n" % "".join(
                "  {{%s} D %s}\n" % (register, net_text(net)) for register, net in sorted(rewire.items())))
            if arguments.lost:
                handle.write("set patch_scan {\n%s}\n" % "".join(
                    "  {{%s} SI {old {%s}}}\n" % (name, net) for name, net in scan))

    if arguments.frozen:
        with open(arguments.frozen, "w") as handle:
            if arguments.frozen_reason is None:
                handle.write("# Generated by scripts/eco_diff.py (make eco-patch): the cells of the 1.0 read-data\n"
                             "# selection that read nothing once the read-data registers take the new\n"
                             "# selection, and are swept.\n\n")
                reason = ("release 1.1 replaces the read-data selection of the register file; "
                          "its %d 1.0 cells are swept" % len(removed))
            else:
                handle.write("# Generated by scripts/eco_diff.py: the cells of the routed netlist that read\n"
                             "# nothing once the changed registers take their new next state, and are swept.\n\n")
                reason = arguments.frozen_reason.format(swept=len(removed))
            handle.write("[frozen]\n")
            handle.write('start  = "%s"\n' % arguments.frozen_start)
            handle.write('keep   = ["ports", "pins", "pin_order", "outline", "placement"]\n')
            handle.write('reason = "%s"\n' % reason)
            handle.write("except = [\n%s]\n" % "".join('  "%s",\n' % name for name in sorted(removed)))

    masters = defaultdict(int)
    for entry in patch_cells.values():
        masters[entry["master"]] += 1
    lines.append("patch: %d cells (%d registers), %d new nets, %d registers rewired, %d nets reused"
                 % (len(patch_cells), sum(entry["register"] for entry in patch_cells.values()),
                    len(new_nets), len(rewire), len(set(reused.values()))))
    lines.append("  " + " ".join("%s:%d" % pair for pair in sorted(masters.items())))
    if arguments.lost:
        lines.append("lost: %d registers, %d scan inputs closed over them" % (len(lost), len(scan)))
    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("eco difference: %s" % ("FAIL" if failures else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
