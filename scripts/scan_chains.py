#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the table that the shift bench reads."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"(^|[./])first_stage(\$|\[|$)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)$")


def base_cell(cell):
    return THRESHOLD.sub("_ASAP7_75t_R", cell)


# Verilog reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("%s: unexpected end of file" % self.path)
        if expected is not None and value != expected:
            raise ValueError("%s: expected '%s', found '%s'" % (self.path, expected, value))
        self.position += 1
        return value

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                found.append(self.module())
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    raise ValueError("%s: port declarations in the header are not read" % self.path)
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError("%s: assign of unequal widths in %s" % (self.path, module.name))
                module.assigns.extend(zip(left, right))
            elif self.peek()[0] in ("name", "escaped") or self.peek()[1] == "#":
                self.instance(module, word)
            else:
                raise ValueError("%s: cannot read '%s' in %s" % (self.path, word, module.name))
        self.take("endmodule")
        return module

    def declaration(self, module, word):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if word != "wire":
                module.directions[name] = word
            if self.take() == ";":
                break

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise ValueError("%s: parameterized instance of %s" % (self.path, cell))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)


def constant_bits(text):
    if "'" not in text:
        raise ValueError("unsized constant %s in a connection" % text)
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    digits = digits.zfill(int(width))[-int(width):]
    return ["<const%s>" % digit for digit in digits]


def read_models(paths):
    """Pin directions of every cell model, by module name."""
    directions = {}
    header = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
    port = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[[^\]]*\]\s*)?"
                      r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in header.finditer(text):
            pins = {}
            for declaration in port.finditer(match.group(2)):
                for name in declaration.group(2).split(","):
                    pins[name.strip()] = declaration.group(1)
            directions.setdefault(match.group(1), pins)
    return directions


# Flat view

class Design:
    def __init__(self, modules, top, models):
        self.modules = modules
        self.models = models
        self.parent = {}
        self.cells = []
        self.problems = []
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.drivers = {}
        for bit in self.port_bits("input"):
            self.drivers[self.find(bit)] = ("port", bit)
        for value in "01":
            self.drivers[self.find("<const%s>" % value)] = ("const", value)
        for index, (cell, name, pins) in enumerate(self.cells):
            outputs = self.models[base_cell(cell)]
            for pin, bits in pins.items():
                if outputs.get(pin) == "output":
                    for bit in bits:
                        net = self.find(bit)
                        if net in self.drivers:
                            self.problems.append("net %s has two drivers" % bit)
                        self.drivers[net] = ("cell", index, pin)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<const"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, outside):
        def local(bit):
            if bit.startswith("<const"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                inner = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    port_bits = inner.bits(pin)
                    if len(port_bits) != len(bits):
                        self.problems.append("%s%s.%s: %d bits for a %d-bit port"
                                             % (prefix, name, pin, len(bits), len(port_bits)))
                        continue
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = local(bit)
                self.flatten(inner, prefix + name + "/", mapping)
            elif base_cell(cell) in self.models:
                self.cells.append((cell, prefix + name, {pin: [local(bit) for bit in bits]
                                                         for pin, bits in pins.items()}))
            else:
                self.problems.append("no model for cell %s (%s%s)" % (cell, prefix, name))

    def port_bits(self, direction):
        bits = []
        for port in self.top.ports:
            if self.top.directions.get(port) == direction:
                bits.extend(self.top.bits(port))
        return bits

    def driver(self, bit):
        return self.drivers.get(self.find(bit))

    def through_buffers(self, bit, clock=False):
        """Follow a net back through buffers, inverters and, for a clock, clock gates."""
        inverted = 0
        seen = set()
        while True:
            source = self.driver(bit)
            if source is None or source[0] != "cell" or source[1] in seen:
                return source, inverted
            seen.add(source[1])
            cell, name, pins = self.cells[source[1]]
            kind = base_cell(cell)
            if BUFFER.match(kind):
                bit = pins["A"][0]
            elif INVERTER.match(kind):
                bit = pins["A"][0]
                inverted ^= 1
            elif clock and CLOCK_GATE.match(kind) and source[2] == "GCLK":
                bit = pins["CLK"][0]
            else:
                return source, inverted


def port_index(bit):
    match = re.match(r"^(\w+)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


def trace_chains(design):
    problems = list(design.problems)
    chains = []
    for bit in design.port_bits("output"):
        name, index = port_index(bit)
        if name != "scan_out":
            continue
        flops = []
        inverted = 0
        net = bit
        start = None
        while start is None:
            source, flips = design.through_buffers(net)
            inverted ^= flips
            if source is None:
                problems.append("%s: chain breaks at an undriven net" % bit)
                break
            if source[0] == "port":
                start = source[1]
                break
            if source[0] == "const":
                problems.append("%s: chain ends on a constant %s" % (bit, source[1]))
                break
            cell, flop, pins = design.cells[source[1]]
            if not SCAN_FLOP.match(base_cell(cell)):
                problems.append("%s: chain passes through %s (%s), which is no scan flop" % (bit, flop, cell))
                break
            if flop in flops:
                problems.append("%s: chain loops at %s" % (bit, flop))
                break
            flops.append(flop)
            if source[2] == "QN":
                inverted ^= 1
            net = pins["SI"][0]
        if start is None:
            continue
        if start != "scan_in[%d]" % index:
            problems.append("%s: chain starts at %s" % (bit, start))
        flops.reverse()
        chains.append({"index": index, "flops": flops, "inverted": inverted})
    if not chains:
        problems.append("no scan_out port reaches a chain")
    return chains, problems


def check_chains(design, chains, clocks, spare_prefix=None):
    problems = []
    spares = 0
    by_name = {name: (cell, pins) for cell, name, pins in design.cells}
    owners = {}
    for chain in chains:
        for flop in chain["flops"]:
            owners.setdefault(flop, []).append(chain["index"])

    for cell, name, pins in design.cells:
        kind = base_cell(cell)
        if SCAN_FLOP.match(kind):
            found = owners.get(name, [])
            if spare_prefix and name.rpartition("/")[2].startswith(spare_prefix):
                spares += 1
                if found:
                    problems.append("spare flop %s is on chain %s" % (name, ", ".join(str(index) for index in found)))
                continue
            if len(found) != 1:
                problems.append("%s is on %d chains %s" % (name, len(found), found))
            source, _ = design.through_buffers(pins["SE"][0])
            if source != ("port", "scan_en"):
                problems.append("%s: SE is not driven from scan_en" % name)
        elif PLAIN_FLOP.match(kind):
            problems.append("%s (%s) has no scan input" % (name, cell))

    for chain in chains:
        domains = {}
        for flop in chain["flops"]:
            source, inverted = design.through_buffers(by_name[flop][1]["CLK"][0], clock=True)
            root = source[1] if source and source[0] == "port" else "no port"
            if inverted:
                root += " (inverted)"
            domains.setdefault(root, []).append(flop)
        chain["domain"] = ", ".join(sorted(domains))
        if len(domains) != 1 or "no port" in domains:
            detail = "; ".join("%s: %d flops, first %s" % (root, len(flops), flops[0])
                               for root, flops in sorted(domains.items()))
            problems.append("chain %d spans clock domains (%s)" % (chain["index"], detail))
        elif chain["flops"]:
            expected = clocks.get(chain["index"], clocks.get(None))
            if expected and chain["domain"] != expected:
                problems.append("chain %d is clocked by %s, not %s" % (chain["index"], chain["domain"], expected))
        if chain["flops"] and SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            problems.append("chain %d ends on a synchronizer's first stage %s"
                            % (chain["index"], chain["flops"][-1]))
    return problems, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; give each hardened block's too")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port of every chain (PORT) or of one (INDEX=PORT)")
    parser.add_argument("--table", help="chain table for the shift bench")
    parser.add_argument("--list", help="every chain's flops in shift order")
    parser.add_argument("--spare-prefix",
                        help="leaf name prefix of spare flops, which must be on no chain and need no scan_en")
    arguments = parser.parse_args()

    clocks = {}
    for item in arguments.clock:
        index, _, port = item.rpartition("=")
        clocks[int(index) if index else None] = port

    try:
        modules = {}
        for path in arguments.netlist:
            for module in Parser(open(path).read(), path).modules():
                modules[module.name] = module
        if arguments.top not in modules:
            raise ValueError("no module %s in the netlists" % arguments.top)
        design = Design(modules, arguments.top, read_models(arguments.models))
        chains, problems = trace_chains(design)
        chain_problems, spares = check_chains(design, chains, clocks, arguments.spare_prefix)
        problems += chain_problems
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("SCAN CHAINS FAIL: %s" % error)
        return 1

    if len(chains) != arguments.chains:
        problems.append("%d chains traced, %d expected" % (len(chains), arguments.chains))

    chains.sort(key=lambda chain: chain["index"])
    print("%-6s %7s %9s  %s" % ("chain", "length", "inverted", "clock"))
    for chain in chains:
        print("%-6d %7d %9d  %s" % (chain["index"], len(chain["flops"]), chain["inverted"], chain["domain"]))
    flop_count = sum(len(chain["flops"]) for chain in chains)
    print("scan flops on chains: %d" % flop_count)
    if arguments.spare_prefix:
        print("spare flops left out (%s): %d" % (arguments.spare_prefix, spares))

    if arguments.table:
        with open(arguments.table, "w") as table:
            for chain in chains:
                table.write("%d %d %d\n" % (chain["index"], len(chain["flops"]), chain["inverted"]))
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for chain in chains:
                for flop in chain["flops"]:
                    listing.write("%d %s\n" % (chain["index"], flop))

    for problem in problems[:50]:
        print("error: %s" % problem)
    if len(problems) > 50:
        print("error: %d more" % (len(problems) - 50))
    if problems:
        print("SCAN CHAINS FAIL: %d problems" % len(problems))
        return 1
    print("SCAN CHAINS PASS: %d chains, %d flops" % (len(chains), flop_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
