#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import shutil
import sys
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import simulate  # noqa: E402

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MACRO_MODELS = ROOT / "tb" / "models"
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CHAIN_LIMIT = 2000
PERIOD_NS = 10

# Chain count and the chains that are not on clk, by level
LEVELS = {
    "warp_slice": {"chains": 8, "clocks": {}, "parts": ()},
    "skoll_warp": {"chains": 69, "clocks": {68: "reg_clk"}, "parts": ("warp_slice",)},
}
SHIFT_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1"}
RESETS = {"asserted": "1'b0", "released": "1'b1"}
RESET_PORTS = ("rst_n", "reg_rst_n")
CLOCKS = ("clk", "reg_clk")

# Scan mux check, one trial per bit of a value
GATES = ("and", "or", "nand", "nor", "xor", "xnor", "buf", "not")
TRIALS = 16
ALL_TRIALS = (1 << TRIALS) - 1


# NETLIST READING
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)", re.S)


class Cell:
    __slots__ = ("type", "name", "pins")

    def __init__(self, type_name, name, pins):
        self.type = type_name
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    else:
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        bits = list(format(number, "b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


def read_netlist(path):
    """Modules of a structural netlist, with every connection as a list of bits, most significant first."""
    tokens = [match.group(1) for match in TOKEN.finditer(Path(path).read_text()) if match.group(1)]
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
            position += 3
            return ["%s[%d]" % (token, high)]
        return module.bits(token)

    def statement_end():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    module = None
    while position < len(tokens):
        token = tokens[position]
        if module is None:
            if token == "module":
                module = Module(tokens[position + 1])
                position += 3
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        module.ports.append(tokens[position])
                    position += 1
                statement_end()
            else:
                position += 1
            continue

        if token == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression(module)
            position += 1
            right = expression(module)
            module.assigns += list(zip(left, right))
            statement_end()
        else:
            type_name = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    position += 1
                else:
                    position += 1
            module.cells.append(Cell(type_name, name, pins))
            statement_end()
    return modules


# CELL MODELS
class Library:
    """The kit's behavioural models, renamed to each threshold flavour that a netlist uses."""

    def __init__(self):
        self.text = {}
        self.directions = {}
        self.function = {}
        self.gates = {}
        self.latches = set()
        self.primitives = []
        for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
            source = path.read_text()
            for match in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?^\s*endmodule", source, re.S | re.M):
                name, body = match.group(1), match.group(0)
                if name in self.text:
                    continue
                self.text[name] = body.strip()
                self.directions[name] = {port.strip(): kind
                                         for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
                                         for port in names.split(",")}
                gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body.split("specify")[0], re.M)
                if len(gates) == 1 and len(self.directions[name]) == 2:
                    self.function[name] = "buffer" if gates[0][0] == "buf" else "inverter"

                # Gates of the function, in evaluation order
                section = re.search(r"//\s*Function(.*?)//\s*Timing", body, re.S)
                if section and re.search(r"\baltos_latch\b", section.group(1)):
                    self.latches.add(name)
                statements = [statement.strip() for statement in section.group(1).split(";")] if section else []
                pending = []
                for statement in statements:
                    if not statement or statement.startswith("wire "):
                        continue
                    match = re.fullmatch(r"(\w+)\s*(?:\w+\s*)?\((.*)\)", statement, re.S)
                    if not match or match.group(1) not in GATES:
                        pending = None
                        break
                    terminals = [terminal.strip() for terminal in match.group(2).split(",")]
                    if match.group(1) in ("buf", "not"):
                        pending.append((match.group(1), terminals[:-1], terminals[-1:]))
                    else:
                        pending.append((match.group(1), terminals[:1], terminals[1:]))
                known = {port for port, kind in self.directions[name].items() if kind == "input"} | {"1'b0", "1'b1"}
                ordered = []
                while pending:
                    ready = [gate for gate in pending if all(operand in known for operand in gate[2])]
                    if not ready:
                        break
                    for gate in ready:
                        known.update(gate[1])
                    ordered += ready
                    pending = [gate for gate in pending if gate not in ready]
                outputs = {port for port, kind in self.directions[name].items() if kind == "output"}
                if pending == [] and outputs <= known:
                    self.gates[name] = ordered
            self.primitives += [match.group(0) for match in
                                re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.S | re.M)
                                if match.group(0) not in self.primitives]
        self.parts = {}

    def kit_name(self, cell):
        match = CELL_NAME.match(cell)
        return match.group(1) + "_ASAP7_75t_R" if match else None

    def add_part(self, module):
        self.parts[module.name] = module
        self.directions[module.name] = dict(module.directions)

    def add_macros(self):
        for path in sorted(MACRO_MODELS.glob("*.v")):
            source = path.read_text()
            name = re.search(r"module\s+(\w+)", source).group(1)
            self.directions[name] = {port.strip(): kind
                                     for kind, names in re.findall(r"^\s*(input|output)\b[^;\n]*?(\w+(?:\s*,\s*\w+)*)\s*;",
                                                                   source, re.M)
                                     for port in names.split(",")}

    def pin_direction(self, cell_type, pin):
        if cell_type in self.directions:
            return self.directions[cell_type].get(pin)
        kit = self.kit_name(cell_type)
        return self.directions.get(kit, {}).get(pin)

    def kind(self, cell_type):
        kit = self.kit_name(cell_type)
        if kit is None:
            return "part" if cell_type in self.parts else "macro"
        if kit in self.function:
            return self.function[kit]
        pins = self.directions.get(kit, {})
        if "SI" in pins:
            return "scan flop"
        if "GCLK" in pins:
            return "clock gate"
        if "CLK" in pins:
            return "latch" if kit in self.latches else "flop"
        return "logic"

    def evaluate(self, cell_type, inputs):
        """Values of a combinational cell's nets, one bit per trial, from the gates of its model."""
        gates = self.gates.get(self.kit_name(cell_type))
        if gates is None:
            raise ValueError("the model of %s has no function that can be read" % cell_type)
        values = dict(inputs, **{"1'b0": 0, "1'b1": ALL_TRIALS})
        for operator, outputs, operands in gates:
            result = values[operands[0]]
            for operand in operands[1:]:
                if operator in ("and", "nand"):
                    result &= values[operand]
                elif operator in ("or", "nor"):
                    result |= values[operand]
                else:
                    result ^= values[operand]
            if operator in ("nand", "nor", "xnor", "not"):
                result ^= ALL_TRIALS
            for output in outputs:
                values[output] = result
        return values

    def write(self, cells, path, leave_out=()):
        """Write models of the given cells and return those that have none."""
        missing = []
        lines = ["`timescale 1ns/10ps"] + self.primitives
        for cell in sorted(cells):
            if cell in leave_out:
                continue
            kit = self.kit_name(cell)
            if kit not in self.text:
                missing.append(cell)
                continue
            lines.append(re.sub(r"\b%s\b" % kit, cell, self.text[kit], count=1))
        Path(path).write_text("\n\n".join(lines) + "\n")
        return missing


def cell_types(modules):
    return {cell.type for module in modules.values() for cell in module.cells}


# CHAIN TRACING
class Chain:
    def __init__(self, start):
        self.index = int(start.split("[")[1].rstrip("]"))
        self.length = 0
        self.parity = 0
        self.end = None
        self.flops = []
        self.muxed = {}
        self.parts = []
        self.clocks = set()
        self.enables = set()
        self.errors = []


class Tracer:
    def __init__(self, module, library, part_chains, seed=1):
        self.module = module
        self.library = library
        self.part_chains = part_chains
        self.loads = {}
        self.drivers = {}
        self.ends = set(module.bits("scan_out"))
        self.inputs = set(module.port_bits("input"))
        for number, cell in enumerate(module.cells):
            part = library.parts.get(cell.type)
            for pin, bits in cell.pins.items():
                names = part.bits(pin) if part else [pin] * len(bits)
                direction = library.pin_direction(cell.type, pin)
                for name, bit in zip(names, bits):
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((number, name))
                    elif direction == "output":
                        self.drivers[bit] = (number, name)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, left))
            self.drivers[left] = (None, right)
        self.roots = {}
        self.generator = random.Random(seed)
        self.targets = None
        self.cones = {}

    def root(self, net):
        """The input port that a clock or scan enable net comes from, through buffers, inverters and clock gates."""
        path = []
        while net not in self.roots:
            path.append(net)
            if net in self.inputs:
                self.roots[net] = net
                break
            number, pin = self.drivers.get(net, (-1, None))
            if number is None:
                net = pin
                continue
            if number < 0 or len(path) > 10000:
                self.roots[net] = "?"
                break
            cell = self.module.cells[number]
            kind = self.library.kind(cell.type)
            if kind in ("buffer", "inverter"):
                net = cell.pins["A"][0]
            elif kind == "clock gate":
                net = cell.pins["CLK"][0]
            else:
                self.roots[net] = "%s (%s)" % (cell.name, cell.type)
                break
        found = self.roots[net]
        for step in path:
            self.roots[step] = found
        return found

    def cone(self, net):
        """Combinational cells and assignments ahead of a net in evaluation order, and the nets where they start."""
        order = []
        ordered = set()
        starts = set()
        done = set()
        path = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                path.discard(current)
                done.add(current)
                number, pin = self.drivers[current]
                step = (current, pin) if number is None else number
                if step not in ordered:
                    ordered.add(step)
                    order.append(step)
                continue
            if current in done:
                continue
            if current in path:
                raise ValueError("a combinational loop runs through %s" % current)
            number, pin = self.drivers.get(current, (-1, None))
            if number is None:
                ahead = [pin]
            elif number >= 0 and self.library.kind(self.module.cells[number].type) in ("buffer", "inverter", "logic"):
                cell = self.module.cells[number]
                ahead = []
                for name, bits in cell.pins.items():
                    if self.library.pin_direction(cell.type, name) == "input":
                        if not bits:
                            raise ValueError("input %s of %s is open" % (name, cell.name))
                        ahead.append(bits[0])
            else:
                starts.add(current)
                done.add(current)
                continue
            path.add(current)
            stack.append((current, True))
            stack += [(bit, False) for bit in ahead if bit not in done]
        return order, starts

    def behind(self):
        """The chain inputs behind each combinational cell: D pins of flops without a scan twin, and any other
        chain input with logic ahead of it."""
        if self.targets is None:
            self.targets = {}
            inputs = [(("pin", bit), bit) for bit in sorted(self.ends)]
            for number, cell in enumerate(self.module.cells):
                kind = self.library.kind(cell.type)
                if kind == "flop" and cell.pins.get("D"):
                    inputs.append((("flop", number), cell.pins["D"][0]))
                elif kind == "scan flop" and cell.pins.get("SI"):
                    inputs.append((("pin", "SI of %s" % cell.name), cell.pins["SI"][0]))
                elif kind == "part":
                    inputs += [(("pin", "%s of %s" % (pin, cell.name)), self.part_net(number, pin))
                               for pin in self.part_chains.get(cell.type, {})]
            for target, net in inputs:
                order, starts = self.cone(net)
                if target[0] == "flop":
                    self.cones[target[1]] = (order, starts)
                for step in order:
                    if isinstance(step, int) and self.library.kind(self.module.cells[step].type) == "logic":
                        self.targets.setdefault(step, []).append(target)
        return self.targets

    def value(self, order, net, values, overrides):
        """A net's value after a cone, one bit per trial, from the values where it starts and at chosen pins."""
        values = dict(values)
        for step in order:
            if isinstance(step, tuple):
                values[step[0]] = values[step[1]]
                continue
            cell = self.module.cells[step]
            inputs = {pin: overrides[step, pin] if (step, pin) in overrides else values[bits[0]]
                      for pin, bits in cell.pins.items() if self.library.pin_direction(cell.type, pin) == "input"}
            results = self.library.evaluate(cell.type, inputs)
            for pin, bits in cell.pins.items():
                if bits and self.library.pin_direction(cell.type, pin) == "output":
                    values[bits[0]] = results[pin]
        return values[net]

    def scan_mux(self, number, entries):
        """Inversion from the chain to the D pin of a flop behind a scan mux, or why the flop is not behind one."""
        order, starts = self.cones[number]
        data = self.module.cells[number].pins["D"][0]

        # Each pin that the chain reaches is tried alone as the mux input, then the pins of each net, then all,
        # since the chain net often feeds the flop's functional logic as well.
        groups = [[entry] for entry in entries]
        for net in sorted({entry[3] for entry in entries}):
            group = [entry for entry in entries if entry[3] == net]
            if 1 < len(group) < len(entries):
                groups.append(group)
        if len(entries) > 1:
            groups.append(entries)

        reason = ""
        for group in groups:
            values = {net: self.generator.getrandbits(TRIALS) for net in starts}
            values.update({net: ALL_TRIALS * (net == "1'b1") for net in starts if net in ("1'b0", "1'b1")})
            values["test_mode"] = ALL_TRIALS
            spare = {entry[:2]: self.generator.getrandbits(TRIALS) for entry in entries if entry not in group}
            results = {}
            for enable in (ALL_TRIALS, 0):
                for chain in (0, ALL_TRIALS):
                    overrides = dict(spare)
                    overrides.update({entry[:2]: chain ^ (ALL_TRIALS * entry[2]) for entry in group})
                    results[enable, chain] = self.value(order, data, dict(values, scan_en=enable), overrides)
            shifted = (results[ALL_TRIALS, 0], results[ALL_TRIALS, ALL_TRIALS])
            if shifted not in ((0, ALL_TRIALS), (ALL_TRIALS, 0)):
                reason = "with scan_en at 1, D follows the chain in %d of %d trials" % (
                    bin(shifted[0] ^ shifted[1]).count("1"), TRIALS)
            elif results[0, 0] != results[0, ALL_TRIALS]:
                reason = "with scan_en at 0, the chain reaches D in %d of %d trials" % (
                    bin(results[0, 0] ^ results[0, ALL_TRIALS]).count("1"), TRIALS)
            else:
                return int(shifted[0] == ALL_TRIALS), ""
        return None, reason

    def successors(self, net):
        """Chain elements that a net reaches through buffers, inverters, assignments and scan muxes, with their
        inversion, and the flops behind its logic that turned out to have no scan mux."""
        found = []
        entries = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            if current in self.ends:
                found.append(("port", current, inverted))
            for number, pin in self.loads.get(current, ()):
                if number is None:
                    following = [(pin, inverted)]
                else:
                    cell = self.module.cells[number]
                    kind = self.library.kind(cell.type)
                    following = []
                    if kind in ("buffer", "inverter"):
                        following = [(cell.pins["Y"][0], inverted ^ (kind == "inverter"))]
                    elif kind == "scan flop" and pin == "SI":
                        found.append(("flop", number, inverted))
                    elif kind == "part" and pin in self.part_chains.get(cell.type, {}):
                        found.append(("part", (number, pin), inverted))
                    elif kind == "logic":
                        entries.append((number, pin, inverted, current))
                for bit, parity in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append((bit, parity))

        # Scan muxes
        reached = {}
        for entry in entries:
            for target in self.behind().get(entry[0], ()):
                reached.setdefault(target, []).append(entry)
        refused = []
        for (kind, item), inputs in sorted(reached.items()):
            if kind == "pin":
                found.append(("logic", item, 0))
                continue
            inverted, reason = self.scan_mux(item, inputs)
            if reason:
                refused.append("%s is not behind a scan mux (%s)" % (self.module.cells[item].name, reason))
            else:
                found.append(("mux", item, inverted))
        return found, refused

    def part_net(self, number, pin):
        cell = self.module.cells[number]
        name = pin.partition("[")[0]
        part = self.library.parts[cell.type]
        return cell.pins[name][part.bits(name).index(pin)]

    def trace(self, start):
        chain = Chain(start)
        net = start
        on_chain = set()
        while True:
            found, refused = self.successors(net)
            through_logic = [item[1] for item in found if item[0] == "logic"]
            if through_logic:
                chain.errors.append("after %d flops, net %s reaches %s through logic"
                                    % (chain.length, net, ", ".join(through_logic[:4])))
                return chain
            if len(found) != 1:
                where = ", ".join(self.module.cells[item[1]].name if item[0] in ("flop", "mux") else str(item[1])
                                  for item in found[:4])
                chain.errors.append("after %d flops, net %s reaches %d chain elements%s%s"
                                    % (chain.length, net, len(found), (": " + where) if found else "",
                                       "; " + "; ".join(refused[:4]) if refused and not found else ""))
                return chain
            kind, item, inverted = found[0]
            chain.parity ^= inverted
            if kind == "port":
                chain.end = item
                return chain
            if kind in ("flop", "mux"):
                if item in on_chain:
                    chain.errors.append("after %d flops the chain loops back to %s"
                                        % (chain.length, self.module.cells[item].name))
                    return chain
                on_chain.add(item)
                cell = self.module.cells[item]
                chain.length += 1
                chain.flops.append(item)
                output = "QN" if "QN" in cell.pins else "Q"
                chain.parity ^= output == "QN"
                clock = self.root(cell.pins["CLK"][0])
                chain.clocks.add(clock)
                if kind == "mux":
                    chain.enables.add("scan_en")
                    chain.muxed[item] = clock
                else:
                    chain.enables.add(self.root(cell.pins["SE"][0]))
                net = cell.pins[output][0]
            else:
                number, pin = item
                inner = self.part_chains[self.module.cells[number].type][pin]
                if inner.errors or inner.end is None:
                    chain.errors.append("runs into the broken chain %s of %s" % (pin, self.module.cells[number].name))
                    return chain
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.parts.append((number, pin))
                chain.clocks |= {self.root(self.part_net(number, clock)) for clock in inner.clocks}
                chain.enables |= {self.root(self.part_net(number, enable)) for enable in inner.enables}
                net = self.part_net(number, inner.end)


def trace_level(modules, level, library, seed):
    """Chains of a level from its scan inputs, through the parts' own chains."""
    chains_of = {}
    for name in LEVELS[level]["parts"] + (level,):
        tracer = Tracer(modules[name], library, chains_of, seed)
        starts = sorted(modules[name].bits("scan_in"), key=lambda bit: int(bit.split("[")[1].rstrip("]")))
        chains = {bit: tracer.trace(bit) for bit in starts}
        chains_of[name] = chains
        flops = [number for number, cell in enumerate(modules[name].cells)
                 if library.kind(cell.type) in ("scan flop", "flop")]
        part_inputs = [(number, pin) for number, cell in enumerate(modules[name].cells)
                       for pin in chains_of.get(cell.type, {}) if cell.type in library.parts]
        yield name, chains, flops, part_inputs


def judge_chains(level, module, chains, flops, part_inputs, problems):
    expected = LEVELS[level]
    if len(chains) != expected["chains"]:
        problems.append("%s: %d scan inputs, not %d" % (level, len(chains), expected["chains"]))
    for chain in chains.values():
        index = chain.index
        clock = expected["clocks"].get(index, "clk")
        for error in chain.errors:
            problems.append("%s chain %d: %s" % (level, index, error))
        if chain.end is not None and chain.end != "scan_out[%d]" % index:
            problems.append("%s chain %d ends on %s" % (level, index, chain.end))
        if chain.length > CHAIN_LIMIT:
            problems.append("%s chain %d holds %d flops, over %d" % (level, index, chain.length, CHAIN_LIMIT))
        if chain.length == 0:
            problems.append("%s chain %d holds no flop" % (level, index))
        if chain.clocks and chain.clocks != {clock}:
            problems.append("%s chain %d is clocked by %s, not %s" % (level, index, ", ".join(sorted(chain.clocks)), clock))
        if chain.enables and chain.enables != {"scan_en"}:
            problems.append("%s chain %d takes its scan enable from %s" % (level, index, ", ".join(sorted(chain.enables))))

    # Every flop and every part chain on one chain
    placed = collections.Counter(number for chain in chains.values() for number in chain.flops)
    used = collections.Counter(part for chain in chains.values() for part in chain.parts)
    misplaced = ["flop %s (%s) is on %s" % (module.cells[number].name, module.cells[number].type,
                                            "%d chains" % placed[number] if placed[number] else "no chain")
                 for number in flops if placed[number] != 1]
    misplaced += ["chain %s of %s is on %s" % (pin, module.cells[number].name,
                                               "%d chains" % used[number, pin] if used[number, pin] else "no chain")
                  for number, pin in part_inputs if used[number, pin] != 1]
    problems += ["%s: %s" % (level, text) for text in misplaced[:20]]
    if len(misplaced) > 20:
        problems.append("%s: %d more flops or part chains are not on exactly one chain" % (level, len(misplaced) - 20))


# SPOILED COPY
def reconnect(text, cell, pin, net):
    """Netlist text with one pin of one cell moved to another net, or left open for an empty net."""
    start = re.search(r"%s\s+%s\s*\(" % (re.escape(cell.type), re.escape(cell.name)), text).start()
    end = text.index(";", start)
    wired = net + " " if net.startswith("\\") else net
    block, count = re.subn(r"\.%s\([^)]*\)" % pin, lambda _: ".%s(%s)" % (pin, wired), text[start:end], count=1)
    if count != 1:
        raise ValueError("%s has no pin %s" % (cell.name, pin))
    return text[:start] + block + text[end:]


def spoil_swap(path, copy, module, chains):
    """Swap the scan inputs of two flops on different chains, so that each chain takes the other's tail."""
    scan_flops = {chain.index: [number for number in chain.flops if "SI" in module.cells[number].pins]
                  for chain in chains.values()}
    ordered = [chain for chain in chains.values() if len(scan_flops[chain.index]) > 40]
    first, second = ordered[len(ordered) // 3], ordered[2 * len(ordered) // 3]
    flop_a = module.cells[scan_flops[first.index][15]]
    flop_b = module.cells[scan_flops[second.index][30]]
    text = Path(path).read_text()
    text = reconnect(text, flop_a, "SI", flop_b.pins["SI"][0])
    text = reconnect(text, flop_b, "SI", flop_a.pins["SI"][0])
    Path(copy).write_text(text)
    return {first.index, second.index}, "scan inputs of %s (chain %d) and %s (chain %d) swapped" % (
        flop_a.name, first.index, flop_b.name, second.index)


def spoil_clear(path, copy, module, chains):
    """Give one flop behind a scan mux the reset port as its clear, which test mode then no longer holds."""
    candidates = [(chain, number) for chain in chains.values() if not chain.errors
                  for number in chain.muxed if "RESETN" in module.cells[number].pins]
    if not candidates:
        raise ValueError("no flop with a clear behind a scan mux on a whole chain")
    chain, number = candidates[len(candidates) // 2]
    flop = module.cells[number]
    reset = "reg_rst_n" if chain.muxed[number] == "reg_clk" else "rst_n"
    if reset not in module.ports:
        raise ValueError("%s has no port %s" % (module.name, reset))
    Path(copy).write_text(reconnect(Path(path).read_text(), flop, "RESETN", reset))
    return {chain.index}, "clear of %s (chain %d) on the port %s" % (flop.name, chain.index, reset)


# BENCH
def write_bench(path, module, cycles, held):
    chains = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in CLOCKS:
            value = port
        elif port in held:
            value = held[port]
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    clocks = [port for port in CLOCKS if port in module.ports]
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  string pattern_file;

  %(top)s dut (
%(connections)s
  );

  always #%(half)g clk = ~clk;
  always #%(half)g reg_clk = ~reg_clk;

  initial begin
    if (!$value$plusargs("pattern=%%s", pattern_file))
      $fatal(1, "no +pattern file");
    $readmemh(pattern_file, pattern);
    scan_in = pattern[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge %(clock)s);
      $display("OUT %%0d %%h", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""" % {"chains": chains, "cycles": cycles, "top": module.name, "connections": ",\n".join(connections),
       "half": PERIOD_NS / 2, "clock": clocks[0]}
    Path(path).write_text(text)


# COMPARISON
def compare(chains, pattern, observed, cycles):
    """Every pattern bit that has reached each scan output, against the traced length and polarity."""
    results = {}
    for chain in chains.values():
        if chain.errors:
            continue
        index = chain.index
        wrong = []
        checked = 0
        for cycle in range(chain.length, cycles):
            if cycle not in observed:
                wrong.append((cycle, None, None))
                continue
            expected = pattern[cycle - chain.length][index] ^ chain.parity
            seen = observed[cycle][index]
            checked += 1
            if seen != expected:
                wrong.append((cycle, expected, seen))
        results[index] = (checked, wrong)
    return results


def explain(index, pattern, observed, cycles, chain_count):
    """The input chain, delay and polarity that best fit a failing output, as a hint."""
    try:
        import numpy
    except ImportError:
        return ""
    out = numpy.array([observed.get(cycle, [0] * chain_count)[index] for cycle in range(cycles)], dtype=numpy.int8)
    best = (0.0, None, None, None)
    inputs = numpy.array(pattern, dtype=numpy.int8)
    for source in range(chain_count):
        stream = inputs[:, source]
        for delay in range(1, cycles - 64):
            agree = numpy.mean(out[delay:] == stream[:cycles - delay])
            for parity, score in ((0, agree), (1, 1 - agree)):
                if score > best[0]:
                    best = (score, source, delay, parity)
    score, source, delay, parity = best
    return "best fit: scan_in[%d] after %d cycles, %s, %.1f%% of bits" % (
        source, delay, "inverted" if parity else "not inverted", 100 * score)


def run_simulation(work, files, top, jobs, pattern, cycles):
    objects = work / "obj"
    log = work / "build.log"
    started = time.time()
    if not simulate.build(files, top, objects, "scan_shift", log, jobs):
        errors = [line for line in log.read_text().splitlines() if "rror" in line][:20]
        return None, time.time() - started, 0.0, "build failed, log %s\n%s" % (log, "\n".join(errors))
    built = time.time() - started

    pattern_file = work / "pattern.hex"
    width = len(pattern[0])
    pattern_file.write_text("".join("%0*x\n" % ((width + 3) // 4, sum(bit << position for position, bit in enumerate(row)))
                                    for row in pattern))
    started = time.time()
    result = subprocess.run([str(objects / "scan_shift"), "+pattern=%s" % pattern_file], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "run.log").write_text(result.stdout)
    ran = time.time() - started
    observed = {}
    for line in result.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, value = line.split()
            number = int(value, 16) if re.fullmatch(r"[0-9a-fA-F]+", value) else None
            if number is not None:
                observed[int(cycle)] = [(number >> position) & 1 for position in range(width)]
    if "SHIFT DONE" not in result.stdout or result.returncode != 0:
        return None, built, ran, "the run ended early (exit %d), log %s" % (result.returncode, work / "run.log")
    return observed, built, ran, ""


def netlist_path(level, given):
    if given:
        return Path(given)
    for stage in ("final.v", "placed.v"):
        path = ROOT / "build" / level / stage
        if path.exists():
            return path
    return ROOT / "build" / level / "final.v"


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    parser.add_argument("--level", choices=tuple(LEVELS), default="warp_slice")
    parser.add_argument("--slice-netlist", help="slice netlist (default build/warp_slice/final.v, else placed.v)")
    parser.add_argument("--top-netlist", help="top netlist (default build/skoll_warp/final.v, else placed.v)")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "netsim"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=100, help="pattern bits beyond the longest chain")
    parser.add_argument("--resets", choices=tuple(RESETS), default="asserted",
                        help="reset ports during shift (asserted: test mode must hold the asynchronous clears)")
    parser.add_argument("--spoil", nargs="?", const="swap", choices=("swap", "clear"),
                        help="simulate a copy with two chain links swapped (swap, the default) or one muxed flop's "
                             "clear on the reset port (clear), against the chains of the original")
    arguments = parser.parse_args()
    if arguments.spoil == "clear" and arguments.resets != "asserted":
        parser.error("--spoil clear is caught only with --resets asserted")

    level = arguments.level
    work = Path(arguments.build_dir).resolve() / ("scan_%s%s" % (
        level, "_spoiled_" + arguments.spoil if arguments.spoil else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    paths = {"warp_slice": netlist_path("warp_slice", arguments.slice_netlist)}
    if level == "skoll_warp":
        paths["skoll_warp"] = netlist_path("skoll_warp", arguments.top_netlist)
    missing = [str(path) for path in paths.values() if not path.exists()]
    if missing:
        print("SCAN FAIL %s: no netlist %s" % (level, ", ".join(missing)))
        return 1

    # Copies, so that a layout run beside this one can't change the netlist under it
    copies = {}
    for name, path in paths.items():
        copies[name] = work / ("%s.v" % name)
        shutil.copyfile(path, copies[name])
        print("netlist %s: %s" % (name, path))

    started = time.time()
    library = Library()
    library.add_macros()
    modules = {}
    for name, copy in copies.items():
        try:
            modules.update(read_netlist(copy))
        except (IndexError, ValueError) as error:
            print("SCAN FAIL %s: %s can't be read (%s)" % (level, paths[name], error))
            return 1
    for name in LEVELS[level]["parts"]:
        library.add_part(modules[name])

    problems = []
    traced = {}
    try:
        for name, chains, flops, part_inputs in trace_level(modules, level, library, arguments.seed):
            traced[name] = chains
            judge_chains(name, modules[name], chains, flops, part_inputs, problems)
            print("%s: %d flops, %d of them behind a scan mux, %d on chains" % (
                name, len(flops), sum(len(chain.muxed) for chain in chains.values()),
                len({number for chain in chains.values() for number in chain.flops})))
    except ValueError as error:
        print("SCAN FAIL %s: the chains can't be traced (%s)" % (level, error))
        return 1
    chains = traced[level]
    print("traced %d chains in %.0f s" % (len(chains), time.time() - started))

    spoiled = ""
    if arguments.spoil:
        copy = work / ("%s_spoiled.v" % level)
        try:
            spoiled_chains, spoiled = {"swap": spoil_swap, "clear": spoil_clear}[arguments.spoil](
                copies[level], copy, modules[level], chains)
        except (IndexError, ValueError) as error:
            print("SCAN FAIL %s: no spoiled copy (%s)" % (level, error))
            return 1
        copies[level] = copy
        print("spoiled copy: %s" % spoiled)

    # Reset ports held through the shift
    held = dict(SHIFT_INPUTS, **{port: RESETS[arguments.resets] for port in RESET_PORTS})
    resets = [port for port in RESET_PORTS if port in modules[level].ports]
    print("resets %s during shift: %s" % (arguments.resets, ", ".join(
        "%s at %s" % (port, held[port][-1]) for port in resets) or "no reset port"))

    # Cell models, with the project's clock gate and macro models in place of the kit's
    gate = work / "clock_gate_cell.sv"
    gate.write_text(simulate.CLOCK_GATE_CELL)
    gate_name = re.search(r"module\s+(\w+)", simulate.CLOCK_GATE_CELL).group(1)
    used = {cell for cell in cell_types(modules) if library.kit_name(cell)}
    no_model = library.write(used, work / "cells.v", leave_out={gate_name})
    if no_model:
        problems.append("no model for the cells %s" % ", ".join(no_model))

    longest = max(chain.length for chain in chains.values())
    cycles = 2 * longest + arguments.extra
    generator = random.Random(arguments.seed)
    width = len(chains)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    write_bench(work / "scan_shift_tb.sv", modules[level], cycles, held)
    files = [work / "cells.v", gate] + sorted(MACRO_MODELS.glob("*.v")) + list(copies.values()) + \
        [work / "scan_shift_tb.sv"]

    observed, built, ran, failure = run_simulation(work, files, "scan_shift_tb", arguments.jobs, pattern, cycles)
    print("build %.0f s, run %.0f s, %d cycles at %d ns" % (built, ran, cycles, PERIOD_NS))
    if failure:
        problems.append(failure)
        observed = {}

    results = compare(chains, pattern, observed, cycles) if observed else {}
    print("%-6s %7s %9s %8s %7s  %s" % ("chain", "flops", "polarity", "clock", "bits", "result"))
    explained = 0
    for chain in chains.values():
        index = chain.index
        checked, wrong = results.get(index, (0, []))
        verdict = "not run" if not observed else "not traced" if chain.errors else "FAIL" if wrong else "pass"
        print("%-6d %7d %9s %8s %7d  %s" % (index, chain.length, "inverted" if chain.parity else "true",
                                           ",".join(sorted(chain.clocks)), checked, verdict))
        if wrong:
            cycle, expected, seen = wrong[0]
            hint = ""
            if explained < 4:
                hint = explain(index, pattern, observed, cycles, width)
                explained += 1
            problems.append("chain %d: %d of %d bits wrong, first at cycle %d (pattern bit %d): expected %s, saw %s%s"
                            % (index, len(wrong), checked, cycle, cycle - chain.length, expected, seen,
                               "; " + hint if hint else ""))

    for problem in problems:
        print("  " + problem)
    failing = {index for index, (checked, wrong) in results.items() if wrong}
    if spoiled and failing == spoiled_chains and len(problems) == len(failing):
        print("SPOIL CAUGHT: chains %s fail and no other" % " and ".join(map(str, sorted(failing))))
    flops = sum(chain.length for chain in chains.values())
    passed = sum(1 for checked, wrong in results.values() if checked and not wrong)
    print("SCAN %s %s: %d of %d chains pass, %d flops, %d bits compared%s" % (
        "FAIL" if problems else "PASS", level, passed, len(chains), flops,
        sum(checked for checked, _ in results.values()), " (spoiled copy)" if spoiled else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
