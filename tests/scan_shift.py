#!/usr/bin/env python3
import argparse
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
SHIFT_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}
CLOCKS = ("clk", "reg_clk")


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
            return "flop"
        return "logic"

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
        self.parts = []
        self.clocks = set()
        self.enables = set()
        self.errors = []


class Tracer:
    def __init__(self, module, library, part_chains):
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

    def successors(self, net):
        """Chain elements that a net reaches through buffers, inverters and assignments, with their inversion."""
        found = []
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
                for bit, parity in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append((bit, parity))
        return found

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
            found = self.successors(net)
            if len(found) != 1:
                where = ", ".join(str(item[1]) if item[0] != "flop" else self.module.cells[item[1]].name
                                  for item in found[:4])
                chain.errors.append("after %d flops, net %s reaches %d chain elements%s"
                                    % (chain.length, net, len(found), (": " + where) if found else ""))
                return chain
            kind, item, inverted = found[0]
            chain.parity ^= inverted
            if kind == "port":
                chain.end = item
                return chain
            if kind == "flop":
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
                chain.clocks.add(self.root(cell.pins["CLK"][0]))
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


def trace_level(modules, level, library):
    """Chains of a level from its scan inputs, through the parts' own chains."""
    chains_of = {}
    for name in LEVELS[level]["parts"] + (level,):
        tracer = Tracer(modules[name], library, chains_of)
        starts = sorted(modules[name].bits("scan_in"), key=lambda bit: int(bit.split("[")[1].rstrip("]")))
        chains = {bit: tracer.trace(bit) for bit in starts}
        chains_of[name] = chains
        scan_flops = [number for number, cell in enumerate(modules[name].cells)
                      if library.kind(cell.type) == "scan flop"]
        placed = [number for chain in chains.values() for number in chain.flops]
        plain = [cell for cell in modules[name].cells if library.kind(cell.type) == "flop"]
        yield name, chains, scan_flops, placed, plain


def judge_chains(level, chains, scan_flops, placed, problems):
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
    if len(placed) != len(set(placed)):
        problems.append("%s: a flop is on two chains" % level)
    if set(placed) != set(scan_flops):
        problems.append("%s: %d scan flops, %d of them on chains" % (level, len(scan_flops), len(set(placed))))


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


def spoil(path, copy, module, chains):
    """Swap the scan inputs of two flops on different chains, so that each chain takes the other's tail."""
    ordered = [chain for chain in chains.values() if len(chain.flops) > 40]
    first, second = ordered[len(ordered) // 3], ordered[2 * len(ordered) // 3]
    flop_a = module.cells[first.flops[15]]
    flop_b = module.cells[second.flops[30]]
    text = Path(path).read_text()
    text = reconnect(text, flop_a, "SI", flop_b.pins["SI"][0])
    text = reconnect(text, flop_b, "SI", flop_a.pins["SI"][0])
    Path(copy).write_text(text)
    return {first.index, second.index}, "scan inputs of %s (chain %d) and %s (chain %d) swapped" % (
        flop_a.name, first.index, flop_b.name, second.index)


# BENCH
def write_bench(path, module, cycles):
    chains = len(module.bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in CLOCKS:
            value = port
        elif port in SHIFT_INPUTS:
            value = SHIFT_INPUTS[port]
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
    parser.add_argument("--spoil", action="store_true",
                        help="simulate a copy with two chain links swapped, against the chains of the original")
    arguments = parser.parse_args()

    level = arguments.level
    work = Path(arguments.build_dir).resolve() / ("scan_%s%s" % (level, "_spoiled" if arguments.spoil else ""))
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
    for name, chains, scan_flops, placed, plain in trace_level(modules, level, library):
        traced[name] = chains
        judge_chains(name, chains, scan_flops, placed, problems)
        if plain:
            print("%s: %d flops without a scan twin, off every chain: %s" % (
                name, len(plain), ", ".join(sorted(cell.name for cell in plain)[:12])))
    chains = traced[level]
    print("traced %d chains in %.0f s" % (len(chains), time.time() - started))

    spoiled = ""
    if arguments.spoil:
        spoiled_chains, spoiled = spoil(copies[level], work / ("%s_spoiled.v" % level), modules[level], chains)
        copies[level] = work / ("%s_spoiled.v" % level)
        print("spoiled copy: %s" % spoiled)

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
    write_bench(work / "scan_shift_tb.sv", modules[level], cycles)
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
