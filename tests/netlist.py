#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

Instance = namedtuple("Instance", "cell name pins")
Connection = namedtuple("Connection", "bits start end")

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"__(s|se|e)?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]+_\d+$")

# ports that the testbenches drive themselves
OWN_INPUTS = ("clk", "stream_clk", "reg_clk", "rst_n", "reg_rst_n", "scan_mode", "scan_en", "scan_in")
CONTROL_OUTPUT = re.compile(r"(valid|ready|last|id|resp|ack)$")
CHAINS = 8
TOP = "tou"
BACKSLASH = "\\"


# a bit is named as Verilog writes it, so that it can be written back: an escaped
# name keeps its backslash and is followed by a space before any bit select
def select(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    separator = " " if name.startswith("\\") else ""
    return [f"{name}{separator}[{index}]" for index in range(msb, lsb + step, step)]


def bit_text(bit):
    return bit + " " if bit.startswith("\\") and " " not in bit else bit


def constant(text):
    width, quote, rest = text.partition("'")
    if not quote:
        return [f"1'b{(int(text) >> index) & 1}" for index in reversed(range(32))]
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if base == "d":
        binary = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        binary = "".join("x" * size if digit in "xXzZ?" else format(int(digit, 16), f"0{size}b")
                         for digit in digits)
    width = int(width or 32)
    binary = binary.rjust(width, "x" if binary[0] == "x" else "0")[-width:]
    return [f"1'b{value}" for value in binary]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start(), match.end())
                       for match in TOKEN.finditer(self.text) if match.lastgroup != "space"]
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            sys.exit(f"{self.path}: expected '{expected}', found '{token[1]}' at offset {token[2]}")
        self.position += 1
        return token

    def parse(self):
        while True:
            while self.peek() != "module":
                self.take()
            self.take("module")
            self.module = self.take()[1]
            if self.module == TOP:
                break
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                kind, text, _, _ = self.take()
                if kind in ("name", "escaped"):
                    self.ports.append([text, None])
            self.take(")")
        self.take(";")

        directions = {}
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(directions)
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        for port in self.ports:
            port[1] = directions.get(port[0])

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, directions):
        word = self.take()[1]
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()[1]
            if word in ("input", "output", "inout"):
                directions[name] = word
            if bounds is not None:
                self.ranges[name] = bounds
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        return select(name, msb, lsb)

    def expression(self):
        kind, text, _, _ = self.take()
        if text == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant(text)
        if self.peek() == "[":
            msb, lsb = self.range()
            return select(text, msb, lsb)
        return self.bits(text)

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell = self.take()[1]
        if self.peek() == "#":
            sys.exit(f"{self.path}: parameters on {cell} are not expected in a netlist")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.position][2]
            bits = self.expression() if self.peek() != ")" else []
            end = self.tokens[self.position - 1][3] if bits else start
            self.take(")")
            pins[pin] = Connection(bits, start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(Instance(cell, name, pins))

    def port_bits(self, direction):
        return [bit for name, kind in self.ports if kind == direction for bit in self.bits(name)]


# output pins of every cell and macro, from their Verilog models
def output_pins(paths):
    outputs = {}
    module = re.compile(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", re.DOTALL)
    output = re.compile(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
    for path in paths:
        with open(path) as handle:
            for match in module.finditer(handle.read()):
                outputs.setdefault(match.group(1), set()).update(output.findall(match.group(2)))
    return outputs


def drivers(netlist, outputs):
    driver = {}
    for bit in netlist.port_bits("input"):
        driver[bit] = ("port", bit)
    for left, right in netlist.assigns:
        driver[left] = ("assign", right)
    for inst in netlist.instances:
        if inst.cell not in outputs:
            sys.exit(f"{netlist.path}: no model gives the pins of {inst.cell}")
        for pin, connection in inst.pins.items():
            if pin in outputs[inst.cell]:
                for bit in connection.bits:
                    driver[bit] = ("pin", inst, pin)
    return driver


# the first source of a bit that is not a buffer, an inverter or, on a clock, a clock gate
def through_buffers(driver, bit, clock=False):
    inversions = 0
    for _ in range(10000):
        if bit.startswith("1'b"):
            return ("constant", bit), inversions
        source = driver.get(bit)
        if source is None:
            return ("undriven", bit), inversions
        if source[0] == "assign":
            bit = source[1]
            continue
        if source[0] == "port":
            return source, inversions
        inst = source[1]
        if BUFFER.search(inst.cell):
            bit = inst.pins["A"].bits[0]
        elif INVERTER.search(inst.cell):
            bit = inst.pins["A"].bits[0]
            inversions += 1
        elif clock and CLOCK_GATE.search(inst.cell):
            bit = inst.pins["CLK"].bits[0]
        else:
            return source, inversions
    sys.exit(f"loop of buffers at {bit}")


# each chain from scan_out[i] back to scan_in[i], with its flops in shift order
def trace_chains(netlist, driver):
    chains = []
    faults = []
    on_chain = {}
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        bit = f"scan_out[{chain}]"
        while True:
            source, count = through_buffers(driver, bit)
            inversions += count
            if source == ("port", f"scan_in[{chain}]"):
                break
            if source[0] != "pin" or not SCAN_FLOP.search(source[1].cell) or source[2] not in ("Q", "Q_N"):
                where = source[1] if source[0] != "pin" else f"{source[1].name} ({source[1].cell}/{source[2]})"
                faults.append(f"chain {chain} is broken after {len(flops)} flops from its output: reached {where}")
                break
            inst = source[1]
            if inst.name in on_chain:
                faults.append(f"chain {chain} reaches {inst.name} of chain {on_chain[inst.name]} again")
                break
            on_chain[inst.name] = chain
            inversions += source[2] == "Q_N"
            flops.append(inst)
            bit = inst.pins["SCD"].bits[0]
        flops.reverse()
        chains.append((flops, inversions))

    flops = [inst for inst in netlist.instances if FLOP.search(inst.cell)]
    plain = [inst.name for inst in flops if not SCAN_FLOP.search(inst.cell)]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, the first {plain[0]}")
    unchained = [inst.name for inst in flops if SCAN_FLOP.search(inst.cell) and inst.name not in on_chain]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, the first {unchained[0]}")
    return chains, faults


def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                lengths[int(fields[1])] = (fields[2], int(fields[3]))
    return lengths


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    driver = drivers(netlist, output_pins(arguments.models))
    chains, faults = trace_chains(netlist, driver)

    clocks_of = []
    with open(arguments.out, "w") as report:
        for chain, (flops, inversions) in enumerate(chains):
            clocks = set()
            for inst in flops:
                source, _ = through_buffers(driver, inst.pins["CLK"].bits[0], clock=True)
                clocks.add(source[1] if source[0] == "port" else "?")
            clock = "/".join(sorted(clocks)) or "-"
            if len(clocks) > 1:
                faults.append(f"chain {chain} mixes clocks: {clock}")
            print(f"chain {chain}: {len(flops)} flops on {clock}, {inversions} inversions")
            clocks_of.append(clock)
            report.write(f"chain {chain} {clock} {len(flops)}\n")
            for inst in flops:
                report.write(f"  {inst.name.lstrip(BACKSLASH)}\n")

    lengths = [len(flops) for flops, _ in chains]
    if arguments.expect:
        expected = read_chain_report(arguments.expect)
        print(f"expected lengths from {arguments.expect}")
        for chain in range(CHAINS):
            if chain not in expected:
                faults.append(f"chain {chain} is missing from {arguments.expect}")
            elif expected[chain] != (clocks_of[chain], lengths[chain]):
                faults.append(f"chain {chain} holds {lengths[chain]} flops on {clocks_of[chain]}, "
                              f"{expected[chain][1]} on {expected[chain][0]} expected")
        lengths = [expected.get(chain, ("", 0))[1] for chain in range(CHAINS)]
    else:
        print("expected lengths traced from the netlist")

    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write(" ".join(f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    for fault in faults:
        print(f"trace: {fault}")
    return 1 if faults else 0


def command_ports(arguments):
    netlist = Netlist(arguments.netlist)
    lines = []
    for name, direction in netlist.ports:
        bounds = netlist.ranges.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire '}{width} {name};")
    lines.append("")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _ in netlist.ports))
    lines.append("  );")

    inputs = [(name, netlist.ranges.get(name)) for name, direction in netlist.ports
              if direction == "input" and name not in OWN_INPUTS]
    lines.append("")
    lines.append("  task automatic hold_idle;")
    for name, bounds in inputs:
        lines.append(f"    {name} = '{1 if name.endswith('ready') else 0};")
    lines.append("  endtask")

    lines.append("")
    lines.append("  task automatic drive_random;")
    for name, bounds in inputs:
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        words = ", ".join(["$random"] * ((width + 31) // 32))
        lines.append(f"    {name} = {{{words}}};")
    lines.append("  endtask")

    outputs = [name for name, direction in netlist.ports if direction == "output"]
    lines.append("")
    lines.append(f"  localparam int OUTPUTS = {len(outputs)};")
    lines.append("  bit seen_unknown [OUTPUTS];")
    lines.append("")
    lines.append("  task automatic check_known(inout int unknown);")
    for index, name in enumerate(outputs):
        kind = "control" if CONTROL_OUTPUT.search(name) else "data"
        lines.append(f"    if ((^{name}) === 1'bx && !seen_unknown[{index}]) begin")
        lines.append(f"      $display(\"reset-x: {kind} output {name} is %b at %0.1f ns\", {name}, $realtime);")
        lines.append(f"      seen_unknown[{index}] = 1;")
        lines.append("      unknown++;")
        lines.append("    end")
    lines.append("  endtask")

    # the first change of each output shows that the design came out of reset
    lines.append("")
    for index, name in enumerate(outputs):
        bounds = netlist.ranges.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  logic{width} last_{index};")
    lines.append("  bit seen_change [OUTPUTS];")
    lines.append("")
    lines.append("  task automatic note_changes(input bit first, inout int changed);")
    for index, name in enumerate(outputs):
        lines.append(f"    if (!first && {name} !== last_{index} && !seen_change[{index}]) begin")
        lines.append(f"      $display(\"reset-x: {name} changes to %b at %0.1f ns\", {name}, $realtime);")
        lines.append(f"      seen_change[{index}] = 1;")
        lines.append("      changed++;")
        lines.append("    end")
        lines.append(f"    last_{index} = {name};")
    lines.append("  endtask")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(netlist.ports)} ports, {len(inputs)} driven by the tasks, {len(outputs)} outputs checked")
    return 0


def write_with(netlist, connection, replacement, path):
    with open(path, "w") as handle:
        handle.write(netlist.text[:connection.start] + replacement + netlist.text[connection.end:])


def command_skip_flop(arguments):
    netlist = Netlist(arguments.netlist)
    driver = drivers(netlist, output_pins(arguments.models))
    chains, faults = trace_chains(netlist, driver)
    if faults:
        for fault in faults:
            print(f"trace: {fault}")
        sys.exit("the good netlist must trace cleanly before a flop is cut out")
    flops, _ = chains[arguments.chain]
    middle = len(flops) // 2
    skipped = flops[middle]
    follower = flops[middle + 1]
    connection = follower.pins["SCD"]
    source = skipped.pins["SCD"].bits[0]
    write_with(netlist, connection, bit_text(source), arguments.out)
    print(f"chain {arguments.chain}: {follower.name} now shifts from the scan input of {skipped.name}, "
          f"which leaves the chain ({len(flops) - 1} flops)")
    return 0


def command_drop_reset(arguments):
    netlist = Netlist(arguments.netlist)
    driver = drivers(netlist, output_pins(arguments.models))
    source, _ = through_buffers(driver, arguments.output)
    if source[0] != "pin" or not FLOP.search(source[1].cell):
        sys.exit(f"{arguments.output} is not driven by a flop through buffers: {source}")
    inst = source[1]
    for pin, inactive in (("RESET_B", "1'b1"), ("SET_B", "1'b1"), ("RESET", "1'b0"), ("SET", "1'b0")):
        if pin in inst.pins:
            write_with(netlist, inst.pins[pin], inactive, arguments.out)
            print(f"{arguments.output}: {pin} of {inst.name} ({inst.cell}) tied to {inactive}")
            return 0
    sys.exit(f"{inst.name} ({inst.cell}), which drives {arguments.output}, has no reset")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("--models", nargs="+", required=True)
    chains.add_argument("--expect")
    chains.add_argument("--out", required=True)
    chains.add_argument("--plusargs", required=True)
    chains.set_defaults(run=command_chains)

    ports = commands.add_parser("ports")
    ports.add_argument("netlist")
    ports.add_argument("--out", required=True)
    ports.set_defaults(run=command_ports)

    skip = commands.add_parser("skip-flop")
    skip.add_argument("netlist")
    skip.add_argument("--models", nargs="+", required=True)
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--out", required=True)
    skip.set_defaults(run=command_skip_flop)

    drop = commands.add_parser("drop-reset")
    drop.add_argument("netlist")
    drop.add_argument("--models", nargs="+", required=True)
    drop.add_argument("--output", required=True)
    drop.add_argument("--out", required=True)
    drop.set_defaults(run=command_drop_reset)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
