#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys


class ScanError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def tokenize(text, path):
    result = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ScanError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction)
        self.ranges = {}          # name -> (msb, lsb)
        self.directions = {}
        self.instances = []       # (master, name, {pin: [bits]})
        self.assigns = []         # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])(.+)", text.replace("_", ""))
    if not match:
        value = int(text)
        width = 32
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).lower()
    if base == "d":
        value = int(digits)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    per_digit = 1 if base == "b" else 4
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["constx"] * per_digit
        else:
            value = int(digit, 2 if base == "b" else 16)
            bits += [f"const{(value >> bit) & 1}" for bit in reversed(range(per_digit))]
    bits = bits[-width:]
    return ["const0"] * (width - len(bits)) + bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None, 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.error(f"expected module, found {self.peek()[1]!r}")
            module = self.module()
            if module.name in found:
                self.error(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append([self.identifier(), None])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    self.error(f"assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.error(f"unexpected {keyword!r}")
        self.take("endmodule")
        for port in module.ports:
            if port[0] not in module.directions:
                self.error(f"port {port[0]} of {module.name} has no direction")
            port[1] = module.directions[port[0]]
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.error(f"parameters on {master} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_macro_ports(paths):
    """ANSI headers of the register-file models: name -> {pin: (direction, width)}."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            ports = {}
            body = re.sub(r"//[^\n]*", "", match.group(2))
            for port in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", body):
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                ports[port.group(4)] = (port.group(1), width)
            if not ports:
                raise ScanError(f"{path}: no ports read for {match.group(1)}")
            macros[match.group(1)] = ports
    return macros


# CONNECTIVITY
class Design:
    def __init__(self, modules, cells, macros, scan_in, scan_out, scan_enable):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.views = {}
        self.chain_cache = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    """Drivers of every net of one module, after assigns are merged."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.drivers = {}
        self.pins = {}
        self.conflicts = []
        for port, direction in module.ports:
            if direction == "inout":
                raise ScanError(f"{module.name}: inout port {port} is not handled")
            if direction == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for lhs, rhs in module.assigns:
            for bit in rhs:
                if bit.startswith("const"):
                    self.drive(bit, ("const", bit))
        for master, name, pins in module.instances:
            connected = {}
            outputs = self.pin_bits(master, name, pins, connected)
            self.pins[name] = (master, connected)
            for pin in outputs:
                if connected[pin] is not None:
                    self.drive(connected[pin], ("pin", name, pin))
        if self.conflicts:
            raise ScanError(f"{module.name}: {len(self.conflicts)} nets with two drivers: " + "; ".join(self.conflicts[:20]))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            if b.startswith("const"):
                a, b = b, a
            self.parent[b] = a

    def drive(self, net, driver):
        root = self.find(net)
        if root.startswith("const"):
            if driver[0] == "const":
                return
            raise ScanError(f"{self.module.name}: {driver} drives a constant net {root}")
        if root in self.drivers and self.drivers[root] != driver:
            self.conflicts.append(f"{root} from {self.describe_driver(self.drivers[root])} and {self.describe_driver(driver)}")
        self.drivers[root] = driver

    def describe_driver(self, driver):
        if driver[0] == "pin":
            return f"{self.pins[driver[1]][0]} {driver[1]}/{driver[2]}"
        return " ".join(driver)

    def pin_bits(self, master, name, pins, connected):
        """Splits bus pins to bits and returns the output pin bits."""
        design = self.design
        if master in design.cells:
            entry = design.cells[master]
            known = {pin: ("input", 1) for pin in entry["inputs"]}
            known.update({pin: ("output", 1) for pin in entry["outputs"]})
        elif master in design.macros:
            known = design.macros[master]
        elif master in design.modules:
            sub = design.modules[master]
            known = {port: (direction, len(sub.bits(port))) for port, direction in sub.ports}
        else:
            raise ScanError(f"{self.module.name}: no model for {master} ({name})")
        outputs = []
        for pin, bits in pins.items():
            if pin not in known:
                raise ScanError(f"{self.module.name}: {master} has no pin {pin} ({name})")
            direction, width = known[pin]
            if bits and len(bits) != width:
                raise ScanError(f"{self.module.name}: {name}/{pin} takes {width} bits, {len(bits)} given")
            if master in design.modules:
                names = design.modules[master].bits(pin)
            else:
                names = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
            for index, bit in enumerate(names):
                connected[bit] = bits[index] if bits else None
                if direction == "output":
                    outputs.append(bit)
        return outputs

    def net(self, instance, pin):
        master, connected = self.pins[instance]
        net = connected.get(pin)
        if net is None:
            raise ScanError(f"{self.module.name}: {instance}/{pin} is unconnected")
        return net

    def driver(self, net):
        root = self.find(net)
        if root.startswith("const"):
            return ("const", root)
        return self.drivers.get(root)

    def kind(self, instance):
        master = self.pins[instance][0]
        if master in self.design.cells:
            return self.design.cells[master]["kind"]
        if master in self.design.modules:
            return "block"
        return "macro"


def trace_back(view, net, stop_at_flops):
    """Walks from a net to its source through buffers, inverters and, for chains, scan flops.

    Returns (source, inversions, elements). Elements are scan flops and block segments, last first."""
    inversions = 0
    elements = []
    seen = set()
    while True:
        root = view.find(net)
        if root in seen:
            raise ScanError(f"{view.module.name}: loop through net {root}")
        seen.add(root)
        driver = view.driver(net)
        if driver is None:
            return ("undriven", root), inversions, elements
        if driver[0] in ("port", "const"):
            return driver, inversions, elements
        _, instance, pin = driver
        kind = view.kind(instance)
        if kind == "buffer":
            net = view.net(instance, "A")
        elif kind == "inverter":
            inversions += 1
            net = view.net(instance, "A")
        elif kind == "scan_flop" and not stop_at_flops:
            elements.append(("flop", instance))
            inversions += 1
            net = view.net(instance, "SI")
        elif kind == "block" and not stop_at_flops:
            master = view.pins[instance][0]
            chain = block_chain(view.design, master, pin)
            elements.append(("block", instance, master, chain))
            inversions += chain["inversions"]
            net = view.net(instance, chain["scan_in"])
        else:
            return ("cell", instance, view.pins[instance][0], pin), inversions, elements


def port_index(name, base):
    """Index of a scan port bit, of a bus (scan_in[3]) or of a split port (\\scan_in[3])."""
    match = re.fullmatch(rf"\\?{re.escape(base)}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def scan_bits(module, base, direction):
    bits = {}
    for port, port_direction in module.ports:
        if port_direction != direction:
            continue
        for bit in module.bits(port):
            index = port_index(bit, base)
            if index is not None:
                bits[index] = bit
    return bits


def block_chain(design, master, out_pin):
    key = (master, out_pin)
    if key not in design.chain_cache:
        chains = module_chains(design, master)
        found = [chain for chain in chains if chain["scan_out"] == out_pin]
        if not found:
            raise ScanError(f"{master}/{out_pin} is no scan output")
        design.chain_cache[key] = found[0]
    return design.chain_cache[key]


def describe(source):
    if source[0] == "cell":
        return f"{source[2]} {source[1]}/{source[3]}"
    return " ".join(str(item) for item in source)


def module_chains(design, name):
    """Every chain of a module, each checked to run from scan_in[i] to scan_out[i]."""
    cache_key = ("chains", name)
    if cache_key in design.chain_cache:
        return design.chain_cache[cache_key]
    view = design.view(name)
    module = view.module
    outputs = sorted(scan_bits(module, design.scan_out, "output").items())
    inputs = scan_bits(module, design.scan_in, "input")
    if not outputs:
        raise ScanError(f"{name} has no {design.scan_out} port")
    chains = []
    problems = [f"{name} {bit} has no {design.scan_out} of its own" for index, bit in sorted(inputs.items())
                if index not in dict(outputs)]
    for index, out_bit in outputs:
        source, inversions, elements = trace_back(view, out_bit, stop_at_flops=False)
        elements.reverse()
        length = sum(1 if item[0] == "flop" else item[3]["length"] for item in elements)
        expected = inputs.get(index, f"{design.scan_in}[{index}]")
        if source[0] != "port" or source[1] != expected:
            problems.append(f"{name} {out_bit} does not reach {expected}: after {length} flops it meets {describe(source)}")
            continue
        if not elements:
            problems.append(f"{name} chain {index} holds no flop")
            continue
        chains.append({"index": index, "scan_in": expected, "scan_out": out_bit, "length": length,
                       "inversions": inversions, "elements": elements})
    if problems:
        raise ScanError("\n".join(problems))
    check_coverage(design, view, chains)
    design.chain_cache[cache_key] = chains
    return chains


def check_coverage(design, view, chains):
    used = {}
    for chain in chains:
        for item in chain["elements"]:
            key = item[1] if item[0] == "flop" else (item[1], item[3]["scan_out"])
            if key in used:
                raise ScanError(f"{view.module.name}: {key} lies on chains {used[key]} and {chain['index']}")
            used[key] = chain["index"]
    loose = []
    wrong_enable = []
    for master, instance, _ in view.module.instances:
        kind = view.kind(instance)
        if kind in ("scan_flop", "flop", "sequential") and instance not in used:
            loose.append(f"{master} {instance}")
        if kind == "block":
            for chain in module_chains(design, master):
                if (instance, chain["scan_out"]) not in used:
                    loose.append(f"{instance} chain {chain['index']} ({chain['length']} flops)")
        enable_pin = {"scan_flop": "SE", "block": design.scan_enable}.get(kind)
        if enable_pin:
            source, inversions, _ = trace_back(view, view.net(instance, enable_pin), stop_at_flops=True)
            if source != ("port", design.scan_enable) or inversions % 2:
                wrong_enable.append(f"{instance}/{enable_pin} from {describe(source)}")
    if loose:
        raise ScanError(f"{view.module.name}: {len(loose)} flops or block chains on no chain: " + ", ".join(loose[:20]))
    if wrong_enable:
        raise ScanError(f"{view.module.name}: {len(wrong_enable)} scan flops or blocks not enabled by {design.scan_enable}: "
                        + ", ".join(wrong_enable[:20]))


def clock_ports(design, name, cache=None):
    """Input ports of a module that clock its flops, with the inversion on the way."""
    cache = {} if cache is None else cache
    if name in cache:
        return cache[name]
    view = design.view(name)
    found = {}
    problems = []

    def follow(net, what):
        inversions = 0
        seen = set()
        while True:
            root = view.find(net)
            if root in seen:
                raise ScanError(f"{name}: clock loop at {root}")
            seen.add(root)
            driver = view.driver(net)
            if driver is not None and driver[0] == "port":
                return driver[1], inversions
            if driver is None or driver[0] != "pin":
                problems.append(f"{what} clock from {root} ({driver[0] if driver else 'undriven'})")
                return None, 0
            instance = driver[1]
            kind = view.kind(instance)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = view.net(instance, "A")
            elif kind == "clock_gate":
                net = view.net(instance, "CLK")
            else:
                problems.append(f"{what} clock from {view.pins[instance][0]} {instance}")
                return None, 0

    for master, instance, _ in view.module.instances:
        kind = view.kind(instance)
        targets = []
        if kind in ("scan_flop", "flop"):
            targets = [("CLK", 0)]
        elif kind == "block":
            targets = list(clock_ports(design, master, cache).items())
        for pin, inner in targets:
            port, inversions = follow(view.net(instance, pin), instance)
            if port is not None:
                polarity = (inversions + inner) % 2
                if found.setdefault(port, polarity) != polarity:
                    problems.append(f"{port} clocks flops on both edges")
    if problems:
        raise ScanError(f"{name}: " + "; ".join(problems[:20]))
    cache[name] = found
    return found


# TESTBENCH
def testbench(module, chains, clocks, design, margin, seed):
    rng = random.Random(seed)
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    pattern_length = longest + margin
    cycles = longest + pattern_length + 1
    patterns = [f"{pattern_length}'h{rng.getrandbits(pattern_length):x}" for _ in chains]
    top_index = max(chain["index"] for chain in chains)
    fixed = {design.scan_enable: "1'b1", "test_mode": "1'b1"}
    for clock, polarity in clocks.items():
        if polarity:
            raise ScanError(f"{clock} clocks flops on its falling edge")
    names = [port for port, _ in module.ports]
    for port in fixed:
        if port not in names:
            raise ScanError(f"{module.name} has no {port} port")

    lines = [
        "// Generated by scripts/scan/trace_chains.py; do not edit.",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int PATTERN = {pattern_length};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int INDEX [CHAINS] = '{" + ", ".join(str(chain["index"]) for chain in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};",
        f"  localparam logic [PATTERN-1:0] PATTERNS [CHAINS] = '{{{', '.join(patterns)}}};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{top_index}:0] chain_in;",
        f"  logic [{top_index}:0] chain_out;",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
    ]
    connections = []
    randomized = []
    for number, (port, direction) in enumerate(module.ports):
        bits = module.bits(port)
        span = f"[{module.ranges[port][0]}:{module.ranges[port][1]}]" if port in module.ranges else ""
        scan_base = design.scan_in if direction == "input" else design.scan_out
        scan_signal = "chain_in" if direction == "input" else "chain_out"
        if port in clocks:
            target = "clock"
        elif port in fixed and direction == "input":
            target = fixed[port]
        elif port == scan_base:
            target = f"{scan_signal}{span}"
        elif port_index(port, scan_base) is not None:
            target = f"{scan_signal}[{port_index(port, scan_base)}]"
        elif direction == "input":
            target = f"other_{number}"
            lines.append(f"  logic {'[' + str(len(bits) - 1) + ':0] ' if span else ''}{target};")
            randomized.append((target, len(bits)))
        else:
            target = ""
        connections.append(f".{port} ({target})")

    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    {item}" for item in connections),
        "  );",
        "",
        "  initial begin",
        "    int total;",
        "    chain_in = '0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN",
        "            && chain_out[INDEX[chain]] !== (PATTERNS[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin",
        "          if (errors[chain] == 0) first_error[chain] = cycle;",
        "          errors[chain]++;",
        "        end",
        "        chain_in[INDEX[chain]] = cycle < PATTERN ? PATTERNS[chain][cycle] : 1'($urandom);",
        "      end",
    ]
    for target, width in randomized:
        words = (width + 31) // 32
        lines.append(f"      {target} = {width}'({{{', '.join(['$urandom'] * words)}}});")
    lines += [
        "      #4 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    total = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      total += errors[chain];",
        "      if (errors[chain] != 0)",
        "        $display(\"chain %0d: %0d of %0d bits wrong, first at cycle %0d\", INDEX[chain], errors[chain], PATTERN, first_error[chain]);",
        "    end",
        "    if (total == 0) $display(\"SCAN SHIFT PASS: %0d chains, %0d bits each, %0d cycles\", CHAINS, PATTERN, CYCLES);",
        "    else $display(\"SCAN SHIFT FAIL: %0d bits wrong\", total);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# DAMAGE
def damage(text, mode):
    """Breaks one scan connection in a netlist written by openroad (one pin a line)."""
    if mode == "si":
        match = re.search(r"^ *SDFH\w+ +(\\\S+ |\S+) *\((?:[^;]*)\);", text, re.M)
        if not match:
            raise ScanError("no scan flop to break")
        body = match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        swap = {"D": pins["SI"], "SI": pins["D"]}
        changed = re.sub(r"\.(\w+)\(([^)]*)\)", lambda pin: f".{pin.group(1)}({swap.get(pin.group(1), pin.group(2))})", body)
        note = f"D and SI of {match.group(1).strip()} swapped"
    elif mode == "skip":
        flops = list(re.finditer(r"^ *SDFH\w+ +(\\\S+ |\S+) *\((?:[^;]*)\);", text, re.M))
        by_input = {re.search(r"\.SI\(([^)]*)\)", flop.group(0)).group(1): flop for flop in flops}
        for flop in flops:
            output = re.search(r"\.QN\(([^)]*)\)", flop.group(0)).group(1)
            if output in by_input:
                break
        else:
            raise ScanError("no scan flop drives the next one directly")
        match = by_input[output]
        si_net = re.search(r"\.SI\(([^)]*)\)", flop.group(0)).group(1)
        changed = match.group(0).replace(f".SI({output})", f".SI({si_net})")
        note = f"{flop.group(1).strip()} bypassed, {match.group(1).strip()} takes its scan input"
    elif mode == "gate":
        match = re.search(r"^ *ICG\w+ +(\\\S+ |\S+) *\((?:[^;]*)\);", text, re.M)
        if not match:
            raise ScanError("no clock gate to break")
        body = match.group(0)
        changed = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
        note = f"SE of {match.group(1).strip()} tied low"
    else:
        raise ScanError(f"unknown damage {mode}")
    return text[:match.start()] + changed + text[match.end():], note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="damage", choices=["si", "skip", "gate"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    with open(options.cells) as text:
        cells = json.load(text)["cells"]
    macros = read_macro_ports(options.macros)
    modules = {}
    for path in options.netlists:
        text = open(path).read()
        if options.damage and path == options.netlists[0]:
            text, note = damage(text, options.damage)
            with open(path, "w") as out:
                out.write(text)
            print(f"damage: {note}")
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise ScanError(f"module {name} defined in two netlists")
            modules[name] = module
    if options.top not in modules:
        raise ScanError(f"no module {options.top} in the netlists")

    design = Design(modules, cells, macros, options.scan_in, options.scan_out, options.scan_enable)
    chains = module_chains(design, options.top)
    clocks = clock_ports(design, options.top)
    top = modules[options.top]

    flops = sum(chain["length"] for chain in chains)
    with open(options.report, "w") as out:
        out.write(f"{options.top}: {len(chains)} chains, {flops} flops, clocks {' '.join(sorted(clocks))}\n")
        for chain in chains:
            out.write(f"chain {chain['index']}: {chain['length']} flops, {chain['inversions']} inversions\n")

            def names(elements, prefix=""):
                for item in elements:
                    if item[0] == "flop":
                        yield prefix + item[1]
                    else:
                        yield from names(item[3]["elements"], f"{prefix}{item[1]}/")

            for name in names(chain["elements"]):
                out.write(f"  {name}\n")
    print(f"{options.top}: {len(chains)} chains, {flops} flops, lengths "
          f"{min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)}, "
          f"clocks {' '.join(sorted(clocks))}")
    with open(options.testbench, "w") as out:
        out.write(testbench(top, chains, clocks, design, options.margin, options.seed))


if __name__ == "__main__":
    try:
        main()
    except (ScanError, OSError, json.JSONDecodeError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
