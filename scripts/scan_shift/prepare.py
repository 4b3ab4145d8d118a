#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SCAN_PORTS = ("scan_in", "scan_out")
HELD_PORTS = {"slot_clk", "reg_clk", "slot_rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in"}
BUFFER = {"A": "input", "X": "output"}
INVERTER = {"A": "input", "Y": "output"}
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S))",
    re.S)


class NetlistError(Exception):
    pass


# NETLIST PARSER
class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        if match.lastindex == 1:
            continue
        kind = match.lastindex
        yield kind, match.group(kind), match.start(kind), match.end(kind)


def plain_name(text):
    if text.startswith("\\"):
        name = text[1:]
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            return name
        return text
    return text


# An escaped bus keeps a space before its index, because an escaped scalar
# name can itself end in brackets.
def bit_name(name, index):
    if name.startswith("\\"):
        return f"{name} [{index}]"
    return f"{name}[{index}]"


def bus_name(bit):
    if " [" in bit:
        return bit.split(" [")[0]
    if not bit.startswith("\\") and "[" in bit:
        return bit.split("[")[0]
    return None


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b" + str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if step is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
        bits = bits[-width:] if len(bits) >= width else [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.lookahead = next(self.stream, None)

    def peek(self):
        return self.lookahead[1] if self.lookahead else None

    def take(self):
        token = self.lookahead
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        self.lookahead = next(self.stream, None)
        return token

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            raise NetlistError(f"expected '{text}' at offset {token[2]}, found '{token[1]}'")
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in (2, 3):
            raise NetlistError(f"expected a name at offset {token[2]}, found '{token[1]}'")
        return plain_name(token[1])

    def number(self):
        token = self.take()
        if token[0] != 4:
            raise NetlistError(f"expected a number at offset {token[2]}, found '{token[1]}'")
        return int(token[1])

    def range_(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def modules(self):
        modules = {}
        while self.lookahead is not None:
            if self.peek() == "module":
                self.take()
                module = self.module()
                modules[module.name] = module
            else:
                self.take()
        return modules

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token[0] in (2, 3):
                    module.ports.append(plain_name(token[1]))
            self.take()
        self.expect(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)[0]
                self.expect("=")
                right = self.expression(module)[0]
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        span = None
        if self.peek() == "[":
            span = self.range_()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.peek() == ",":
                self.take()
                continue
            self.expect(";")
            return

    def expression(self, module):
        start = self.lookahead[2]
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module)[0])
                if self.take()[1] == "}":
                    break
            return bits, start
        token = self.take()
        if token[0] == 4:
            return constant_bits(token[1]), start
        if token[0] not in (2, 3):
            raise NetlistError(f"unexpected '{token[1]}' at offset {token[2]}")
        name = plain_name(token[1])
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
        elif name in module.ranges:
            high, low = module.ranges[name]
        else:
            return [name], start
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)], start

    def instance(self, module):
        cell_token = self.take()
        if cell_token[0] not in (2, 3):
            raise NetlistError(f"unexpected '{cell_token[1]}' at offset {cell_token[2]}")
        if self.peek() == "#":
            self.take()
            depth = 0
            while True:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        instance = Instance(plain_name(cell_token[1]), self.identifier())
        self.expect("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            if self.peek() == ")":
                bits = []
                start = self.lookahead[2]
            else:
                bits, start = self.expression(module)
            end = self.expect(")")[2]
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
        self.take()
        self.expect(";")
        module.instances.append(instance)


# KIT CELLS
def kit_cells(path, models):
    cells = {}
    for name in re.findall(r"module\s+(\w+)\s*\(\s*\)\s*;", open(models).read()):
        cells[name] = {}
    text = open(path).read()
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        pins = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
            for name in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", names)):
                pins[name] = direction
        cells[match.group(1)] = pins
    return cells


def macro_directions(path):
    pins = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", open(path).read(), re.M):
        for name in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", "", names)):
            pins[name] = direction
    return pins


# CONNECTIVITY
class Design:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.driver = {}
        unknown = set()
        for instance in module.instances:
            pins = cells.get(instance.cell, macros.get(instance.cell))
            if pins is None:
                unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction == "output":
                    for bit in bits:
                        self.drive(bit, (instance, pin))
        if unknown:
            raise NetlistError("cells without a kit model: " + " ".join(sorted(unknown)))
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.drive(bit, ("port", port))

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise NetlistError(f"a constant is driven by {describe(source)}")
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {describe(self.driver[net])} and {describe(source)}")
        self.driver[net] = source

    def is_scan_flop(self, instance):
        return "SCD" in self.cells.get(instance.cell, {})

    def inputs(self, instance):
        model = self.cells.get(instance.cell, self.macros.get(instance.cell, {}))
        return [pin for pin in instance.pins if model.get(pin) == "input"]

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [bit_name(port, index) for index in range(high, low + step, step)]
        return [port]

    # Driver behind buffers and inverters
    def source(self, net):
        inverted = False
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net), inverted, net
            if net in seen:
                raise NetlistError(f"combinational loop at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted, net
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return driver, inverted, net
            instance = driver[0]
            model = self.cells.get(instance.cell)
            if model in (BUFFER, INVERTER):
                inverted ^= model == INVERTER
                net = (instance.pins.get("A") or [""])[0]
                continue
            return driver, inverted, net

    def clock_port(self, net):
        while True:
            driver, _, net = self.source(net)
            if driver is None or driver[0] == "constant":
                return None
            if driver[0] == "port":
                return net
            if CLOCK_GATE.match(driver[0].cell):
                net = (driver[0].pins.get("CLK") or [""])[0]
                continue
            return None


def describe(source):
    if source is None:
        return "nothing"
    if source[0] in ("port", "constant", "assign"):
        return f"{source[0]} {source[1]}"
    return f"{source[0].name} ({source[0].cell}) pin {source[1]}"


# CHAIN TRACE
# Each chain is walked back from scan_out[i], because every SCD pin has
# exactly one driver. The walk must end at scan_in[i].
def trace(design):
    module = design.module
    for port in SCAN_PORTS:
        if port not in module.directions:
            raise NetlistError(f"no port {port}")
    outputs = design.port_bits("scan_out")
    inputs = set(design.port_bits("scan_in"))
    if len(outputs) != len(inputs):
        raise NetlistError("scan_in and scan_out differ in width")
    chains = []
    on_chain = set()
    for index in range(len(outputs)):
        flops = []
        inverted = False
        net = f"scan_out[{index}]"
        while True:
            driver, flip, net = design.source(net)
            inverted ^= flip
            if driver is None:
                raise NetlistError(f"chain {index} is cut: net {net} has no driver")
            if driver[0] == "port":
                if net != f"scan_in[{index}]":
                    raise NetlistError(f"chain {index} starts at port {net}, not scan_in[{index}]")
                break
            if driver[0] == "constant":
                raise NetlistError(f"chain {index} is cut: it reaches the constant {net}")
            instance, pin = driver
            if not design.is_scan_flop(instance) or pin not in ("Q", "Q_N"):
                raise NetlistError(f"chain {index} reaches {describe(driver)} at net {net}")
            if instance.name in on_chain:
                raise NetlistError(f"chain {index} meets {instance.name} a second time")
            on_chain.add(instance.name)
            inverted ^= pin == "Q_N"
            flops.append(instance)
            net = (instance.pins.get("SCD") or [""])[0]
            if not net:
                raise NetlistError(f"chain {index} is cut: {instance.name} has no SCD connection")
        flops.reverse()
        clocks = {design.clock_port((flop.pins.get("CLK") or [""])[0]) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            raise NetlistError(f"chain {index} has no single clock port ({names or 'none'})")
        chains.append({
            "index": index,
            "length": len(flops),
            "clock": clocks.pop(),
            "inverted": inverted,
            "flops": [flop.name for flop in flops],
        })
    scan_flops = [instance for instance in module.instances if design.is_scan_flop(instance)]
    stranded = [instance.name for instance in scan_flops if instance.name not in on_chain]
    return chains, len(scan_flops), stranded


# SHIFT CONE
# Only cells that can reach a scan flop's clock, scan, reset or set pins (or
# scan_out) are simulated. The D and DE pins of scan flops and the GATE pins
# of clock gates are left open, so they read as X. With scan_en high the kit
# models ignore them, and an X that did get through would fail the check, so
# the cut can never turn a failure into a pass.
def shift_cone(design):
    def followed(instance):
        pins = design.inputs(instance)
        if design.is_scan_flop(instance):
            return [pin for pin in pins if pin not in ("D", "DE")]
        if CLOCK_GATE.match(instance.cell):
            return [pin for pin in pins if pin != "GATE"]
        return pins

    kept = set()
    pending = list(design.port_bits("scan_out"))
    for instance in design.module.instances:
        if design.is_scan_flop(instance):
            kept.add(id(instance))
            for pin in followed(instance):
                pending.extend(instance.pins[pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            pending.append(driver[1])
            continue
        instance = driver[0]
        if id(instance) not in kept:
            kept.add(id(instance))
            for pin in followed(instance):
                pending.extend(instance.pins[pin])
    return kept


# SIMULATION NETLIST
# Cells without an output (taps, fill, decap, diodes) are left out, and so
# are pins that the kit's functional models do not have (power pins).
def write_simulation_netlist(design, path, kept):
    module = design.module
    written = 0
    instances = [instance for instance in module.instances if kept is None or id(instance) in kept]
    with open(path, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        out.write(f"module {module.name} (")
        out.write(", ".join(escape(port) for port in module.ports))
        out.write(");\n")
        declared = set()
        for name, direction in module.directions.items():
            out.write(f"  {direction} {width(module, name)}{escape(name)};\n")
            declared.add(name)
        for name in module.ranges:
            if name not in declared:
                out.write(f"  wire {width(module, name)}{escape(name)};\n")
                declared.add(name)
        nets = set()
        for instance in instances:
            for bits in instance.pins.values():
                nets.update(bit for bit in bits if not bit.startswith("1'b"))
        for net in sorted(nets):
            if net not in declared and bus_name(net) not in declared:
                out.write(f"  wire {escape(net)};\n")
        for left, right in module.assigns:
            out.write(f"  assign {reference(left)} = {reference(right)};\n")
        for instance in instances:
            model = design.cells.get(instance.cell)
            if model is not None and "output" not in model.values():
                continue
            written += 1
            connections = []
            for pin, bits in instance.pins.items():
                if model is not None and pin not in model:
                    continue
                value = ", ".join(reference(bit) for bit in bits)
                if len(bits) > 1:
                    value = "{" + value + "}"
                connections.append(f".{pin}({value})")
            out.write(f"  {instance.cell} {escape(instance.name)} ({', '.join(connections)});\n")
        out.write("endmodule\n")
    return written


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return (name if name.startswith("\\") else "\\" + name) + " "


def reference(bit):
    if bit.startswith("1'b"):
        return bit
    base = bus_name(bit)
    if base is None:
        return escape(bit)
    return escape(base) + bit[len(base):].lstrip()


def width(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        return f"[{high}:{low}] "
    return ""


def write_macro_stubs(design, path):
    pins = {}
    for instance in design.module.instances:
        if instance.cell in design.macros:
            entry = pins.setdefault(instance.cell, {})
            for pin, bits in instance.pins.items():
                entry[pin] = max(entry.get(pin, 0), len(bits))
    with open(path, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        for cell, entry in sorted(pins.items()):
            out.write(f"module {cell} ({', '.join(entry)});\n")
            for pin, count in entry.items():
                direction = design.macros[cell].get(pin, "input")
                span = f"[{count - 1}:0] " if count > 1 else ""
                out.write(f"  {direction} {span}{pin};\n")
            out.write("endmodule\n")
    return sorted(pins)


# TESTBENCH
# A 31-bit maximal-length LFSR feeds each chain, so a stream and the same
# stream shifted by any other count than the chain's length differ within
# 31 bits.
def seed(index):
    value = (0x5A3C96E1 * (index + 1) + 0x1F2E3D4C) & 0x7FFFFFFF
    return value or 1


# slot_clk runs at its functional period rather than the 40 ns of shift
# mode, so that a flop clocked from the wrong port falls out of step with
# its chain.
def write_testbench(design, chains, path, slot_period, reg_period, margin):
    module = design.module
    for port in HELD_PORTS:
        if port not in module.directions:
            raise NetlistError(f"no port {port}")
    periods = {"slot_clk": slot_period, "reg_clk": reg_period}
    for chain in chains:
        if chain["clock"] not in periods:
            raise NetlistError(f"chain {chain['index']} runs on {chain['clock']}, which is not a clock port")
    duration = max((chain["length"] + margin) * periods[chain["clock"]] for chain in chains)
    lines = [
        "`timescale 1ns / 1ps",
        "module ppmrx_scan_shift_tb;",
        "  reg slot_clk = 1'b0;",
        "  reg reg_clk = 1'b0;",
        "  reg slot_rst_n = 1'b1;",
        "  reg reg_rst_n = 1'b1;",
        "  reg scan_en = 1'b1;",
        "  reg test_mode = 1'b1;",
        f"  reg [{len(chains) - 1}:0] scan_in = 0;",
        f"  wire [{len(chains) - 1}:0] scan_out;",
        "  integer length_offset = 0;",
        "",
        "  // CLOCKS",
        f"  always #{slot_period / 2:g} slot_clk = ~slot_clk;",
        "",
        "  // reg_clk starts late so that its edges never meet slot_clk's",
        "  initial begin",
        "    #3.1;",
        f"    forever #{reg_period / 2:g} reg_clk = ~reg_clk;",
        "  end",
        "",
        "  // DUT",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in HELD_PORTS or port == "scan_out":
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({len(design.port_bits(port))}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // CHAINS",
        "  task automatic shift_chain(input integer index, input integer length, input integer cycles,",
        "                             input integer clock, input [30:0] seed, input inverted);",
        "    reg [30:0] source;",
        "    reg [30:0] expected;",
        "    integer cycle;",
        "    integer compared;",
        "    integer mismatches;",
        "    integer unknown;",
        "    reg observed;",
        "    begin",
        "      source = seed;",
        "      expected = seed;",
        "      compared = 0;",
        "      mismatches = 0;",
        "      unknown = 0;",
        "      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin",
        "        if (cycle > 0) begin",
        "          if (clock == 0)",
        "            @(negedge slot_clk);",
        "          else",
        "            @(negedge reg_clk);",
        "        end",
        "        if (cycle >= length) begin",
        "          observed = scan_out[index];",
        "          compared = compared + 1;",
        "          if (observed !== 1'b0 && observed !== 1'b1) begin",
        "            unknown = unknown + 1;",
        "            if (unknown <= 3)",
        "              $display(\"chain %0d: cycle %0d: scan_out is %b\", index, cycle, observed);",
        "          end else if (observed !== (expected[30] ^ inverted)) begin",
        "            mismatches = mismatches + 1;",
        "            if (mismatches <= 3)",
        "              $display(\"chain %0d: cycle %0d: scan_out %b, expected %b\", index, cycle, observed, expected[30] ^ inverted);",
        "          end",
        "          expected = {expected[29:0], expected[30] ^ expected[27]};",
        "        end",
        "        scan_in[index] = source[30];",
        "        source = {source[29:0], source[30] ^ source[27]};",
        "      end",
        "      $display(\"RESULT chain %0d length %0d cycles %0d compared %0d mismatches %0d unknown %0d\",",
        "               index, length, cycles, compared, mismatches, unknown);",
        "    end",
        "  endtask",
        "",
        "  // A plusarg moves every length away from the traced one, to show that",
        "  // the check then fails.",
        "  initial begin",
        "    if ($value$plusargs(\"length_offset=%d\", length_offset))",
        "      $display(\"lengths offset by %0d\", length_offset);",
        "    fork",
    ]
    for chain in chains:
        period = periods[chain["clock"]]
        cycles = int(duration // period)
        chain["cycles"] = cycles
        clock = 0 if chain["clock"] == "slot_clk" else 1
        lines.append(
            f"      shift_chain({chain['index']}, {chain['length']} + length_offset, {cycles}, "
            f"{clock}, 31'h{seed(chain['index']):08x}, 1'b{int(chain['inverted'])});")
    lines += [
        "    join",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# SELF-TEST NETLIST
def break_netlist(text, design, chains, kind, path):
    chain = chains[0]
    name = chain["flops"][chain["length"] // 2]
    instance = next(instance for instance in design.module.instances if instance.name == name)
    pin = "SCE" if kind == "scan-enable" else "SCD"
    start, end = instance.spans[pin]
    with open(path, "w") as out:
        out.write(text[:start])
        out.write("1'b0")
        out.write(text[end:])
    return f"chain 0: {pin} of {name} ({instance.cell}) tied to 1'b0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="ppmrx")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macro-models", required=True)
    parser.add_argument("--slot-period", type=float, default=12.8)
    parser.add_argument("--reg-period", type=float, default=40.0)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--break", dest="break_kind", choices=["scan-enable", "scan-data"])
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        modules = Parser(text).modules()
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        module = modules[arguments.top]
        children = sorted({instance.cell for instance in module.instances if instance.cell in modules})
        if children:
            raise NetlistError("hierarchical netlists are not handled: " + " ".join(children))
        cells = kit_cells(os.path.join(arguments.kit, "sky130_fd_sc_hd__blackbox.v"),
                          os.path.join(arguments.kit, "sky130_fd_sc_hd.v"))
        macros = {}
        for instance in module.instances:
            if instance.cell not in cells and instance.cell not in macros:
                model = os.path.join(arguments.macro_models, instance.cell + ".v")
                if os.path.exists(model):
                    macros[instance.cell] = macro_directions(model)
        design = Design(module, cells, macros)
        chains, scan_flops, stranded = trace(design)

        if arguments.break_kind:
            broken = os.path.join(arguments.work, "broken.v")
            change = break_netlist(text, design, chains, arguments.break_kind, broken)
            print(f"scan_shift: self-test netlist {broken}: {change}")
            text = open(broken).read()
            module = Parser(text).modules()[arguments.top]
            design = Design(module, cells, macros)
            chains, scan_flops, stranded = trace(design)

        for chain in chains:
            polarity = ", inverting" if chain["inverted"] else ""
            print(f"scan_shift: chain {chain['index']}: {chain['length']} flops on {chain['clock']}{polarity}")
        if stranded:
            shown = " ".join(stranded[:5])
            raise NetlistError(f"{len(stranded)} of {scan_flops} scan flops are on no chain: {shown}")
        print(f"scan_shift: every one of {scan_flops} scan flops is on a chain")

        kept = None if arguments.full else shift_cone(design)
        simulated = write_simulation_netlist(design, os.path.join(arguments.work, "netlist.v"), kept)
        stubs = write_macro_stubs(design, os.path.join(arguments.work, "macros.v"))
        write_testbench(design, chains, os.path.join(arguments.work, "testbench.v"),
                        arguments.slot_period, arguments.reg_period, arguments.margin)
        scope = "every cell with logic" if kept is None else "shift cone"
        print(f"scan_shift: simulating {simulated} of {len(module.instances)} instances ({scope}), "
              f"macros as stubs: {' '.join(stubs) or 'none'}")
        with open(os.path.join(arguments.work, "chains.json"), "w") as out:
            json.dump(chains, out, indent=1)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
