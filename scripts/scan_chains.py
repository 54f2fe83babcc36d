#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and write the shift bench setup
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MAX_HOPS = 10000
EXTRA_SHIFTS = 32
PERIOD_NS = 10.0
PHASE_STEP_NS = 0.25


class NetlistError(Exception):
    pass


# ============================================================================
# Cell models
# ============================================================================

DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg|bit)?\s*(?:signed)?\s*"
    r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")
PRIMITIVE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Master:
    """Pins, directions and role of one cell or module."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"
        self.netlist = None

    def add_pin(self, name, direction, msb=None, lsb=None):
        if msb is None:
            self.pins[name] = (direction, [name])
        else:
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.pins[name] = (direction, bits)

    def direction(self, pin_bit):
        base = pin_bit.split("[")[0]
        if base in self.pins and pin_bit in self.pins[base][1]:
            return self.pins[base][0]
        return None


def read_models(paths):
    masters = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
            master = Master(match.group(1))
            body = match.group(2)
            for declaration in DECLARATION.finditer(body):
                direction, bus, msb, lsb, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if bus:
                        master.add_pin(name, direction, int(msb), int(lsb))
                    else:
                        master.add_pin(name, direction)
            classify(master, body)
            masters[master.name] = master
    return masters


def classify(master, body):
    inputs = [pin for pin, (direction, _) in master.pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in master.pins.items() if direction == "output"]
    primitives = PRIMITIVE.findall(body)
    if len(inputs) == 1 and len(outputs) == 1 and primitives:
        if primitives[0] == "buf":
            master.kind = "buffer"
        elif primitives[0] == "not":
            master.kind = "inverter"
    elif {"SI", "SE", "CLK"} <= set(inputs) and ("QN" in outputs or "Q" in outputs):
        master.kind = "scan_flop"
    elif "CLK" in inputs and "GCLK" in outputs:
        master.kind = "clock_gate"
    elif re.search(r"\baltos_dff", body):
        master.kind = "flop"


# Threshold-voltage variants share the function of the regular cell
VARIANT = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


def variant_base(name, masters):
    match = VARIANT.match(name)
    if match and match.group(1) + "R" in masters:
        return match.group(1) + "R"
    return None


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+) | (?P<newline>\n) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+) |
    (?P<number>\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "newline":
            line += 1
        elif kind != "space":
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            tokens.append((kind, value, line))
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise NetlistError(f"{self.path}:{token[2]}: unparsed netlist line, expected "
                               f"{value or kind} at '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message=None):
        token = self.peek()
        raise NetlistError(f"{self.path}:{token[2]}: unparsed netlist line at '{token[1]}'"
                           + (f" ({message})" if message else ""))

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1], self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()
            if keyword[0] == "end":
                self.fail("module without endmodule")
            if keyword[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword[1] == "assign":
                self.assign(module)
            elif keyword[0] == "name" and self.peek(1)[0] == "name":
                self.instance(module)
            else:
                self.fail()
        self.take("endmodule")
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"{self.path}: port {name} of {module.name} has no direction")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] == "wire":
            self.take("wire")
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if bus:
                module.vectors[name] = bus
            if keyword != "wire":
                module.ports[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            width, _, value = token[1].partition("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
                digits = format(number, "b")
            size = int(width) if width else len(digits)
            digits = digits.rjust(size, "0")[-size:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if token[0] == "name":
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take(kind="number")[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take(kind="number")[1])
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{name}[{msb}]"]
            return module.bits(name)
        self.fail("expected a net")

    def assign(self, module):
        self.take("assign")
        line = self.peek()[2]
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        master = self.take(kind="name")[1]
        token = self.take(kind="name")
        instance = Instance(master, token[1], token[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} connected twice")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    return Parser(tokenize(text, path), path).modules()


# ============================================================================
# Connectivity
# ============================================================================

def connect(module, masters):
    """Pin bits of every instance and the drivers of every net."""
    for instance in module.instances:
        master = masters.get(instance.master)
        if master is None:
            raise NetlistError(f"{module.path}:{instance.line}: no model for {instance.master} ({instance.name})")
        instance.model = master
        bits = {}
        for pin, nets in instance.pins.items():
            pin = pin.lstrip("\\")
            if pin in master.pins:
                pin_bits = master.pins[pin][1]
            elif master.direction(pin):
                pin_bits = [pin]
            else:
                raise NetlistError(f"{module.path}:{instance.line}: {instance.master} has no pin {pin}")
            if nets and len(nets) != len(pin_bits):
                raise NetlistError(f"{module.path}:{instance.line}: {instance.name}.{pin} takes "
                                   f"{len(pin_bits)} bits, given {len(nets)}")
            for pin_bit, net in zip(pin_bits, nets):
                bits[pin_bit] = net
        instance.bits = bits
        for pin_bit, net in bits.items():
            if master.direction(pin_bit) == "output":
                module.drivers.setdefault(net, []).append(("pin", instance, pin_bit))
    for target, source in module.assigns:
        module.drivers.setdefault(target, []).append(("assign", source, None))
    for name, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(name):
                module.drivers.setdefault(bit, []).append(("port", bit, None))


def driver(module, net):
    if net.startswith("1'b"):
        return ("constant", net, None)
    found = module.drivers.get(net, [])
    if len(found) != 1:
        return ("none" if not found else "several", net, None)
    return found[0]


def trace_back(module, net, through_gates=False):
    """Source of a net through buffers, inverters, assigns and, for
    clocks, clock gates; returns the source and the inversions on the way."""
    inversions = 0
    for _ in range(MAX_HOPS):
        kind, item, pin = driver(module, net)
        if kind == "assign":
            net = item
            continue
        if kind != "pin":
            return kind, item, pin, inversions
        role = item.model.kind
        if role in ("buffer", "inverter"):
            inversions += role == "inverter"
            net = next(bit for name, bit in item.bits.items() if item.model.direction(name) == "input")
            continue
        if role == "clock_gate" and through_gates:
            net = item.bits.get("CLK")
            if net is None:
                return "none", f"{item.name}.CLK", None, inversions
            continue
        return kind, item, pin, inversions
    raise NetlistError(f"{module.name}: loop through buffers at {net}")


def describe(kind, item, pin):
    if kind == "pin":
        return f"{item.name}.{pin} ({item.master})"
    if kind == "port":
        return f"port {item}"
    return f"{kind} {item}"


# ============================================================================
# Chain tracer
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.segments = []


def trace_module(module, masters, chain_count, problems):
    """Chains of one module, with submodule chains as single links."""
    connect(module, masters)
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")
    if module.ports.get("scan_in") != "input" or module.ports.get("scan_out") != "output":
        raise NetlistError(f"{module.name}: no scan_in input or scan_out output")
    if len(scan_in) != chain_count or len(scan_out) != chain_count:
        raise NetlistError(f"{module.name}: {len(scan_in)} scan inputs and {len(scan_out)} outputs, "
                           f"expected {chain_count}")
    index_of_in = {bit: int(bit[len("scan_in["):-1]) for bit in scan_in}
    index_of_out = {bit: int(bit[len("scan_out["):-1]) for bit in scan_out}

    # ---------------------------------------------------------------- links
    # A link is one scan flop, or one chain of a hardened block
    links = []
    own_flops = 0
    plain_flops = 0
    spare_flops = 0
    for instance in module.instances:
        role = instance.model.kind
        # Spare flops for later ECOs are on no chain, with every input tied
        if role == "scan_flop" and instance.name.startswith("spare_"):
            spare_flops += 1
            continue
        if role == "scan_flop":
            output = "QN" if "QN" in instance.model.pins else "Q"
            links.append({"instance": instance, "input": "SI", "output": output,
                          "length": 1, "inversions": int(output == "QN"), "clock": "CLK",
                          "name": instance.name, "block": None})
            own_flops += 1
        elif role == "flop":
            plain_flops += 1
        elif instance.model.netlist is not None:
            block = instance.model.netlist
            for position, chain in enumerate(block.chains):
                links.append({"instance": instance, "input": f"scan_in[{position}]",
                              "output": f"scan_out[{position}]", "length": chain.length,
                              "inversions": chain.inversions, "clock": next(iter(chain.clocks)),
                              "name": f"{instance.name} chain {position}", "block": block,
                              "chain": position})

    # ---------------------------------------------------------------- scan enable and test mode
    controls = {}
    for link in links:
        if link["block"] is None:
            controls[id(link["instance"])] = (link["instance"], ["SE"])
        else:
            controls[id(link["instance"])] = (link["instance"], ["scan_en", "test_mode"])
    for instance, pins in controls.values():
        for pin in pins:
            port = "scan_en" if pin == "SE" else pin
            net = instance.bits.get(pin)
            kind, item, source_pin, inversions = trace_back(module, net) if net else ("none", pin, None, 0)
            if kind != "port" or item != port or inversions % 2:
                problems.append(f"{module.name}: {instance.name}.{pin} comes from "
                                f"{describe(kind, item, source_pin)}" + (" inverted" if inversions % 2 else ""))

    # ---------------------------------------------------------------- predecessors
    successor = {}
    for number, link in enumerate(links):
        net = link["instance"].bits.get(link["input"])
        if net is None:
            problems.append(f"{module.name}: {link['name']} has no scan input")
            continue
        kind, item, pin, inversions = trace_back(module, net)
        key = source_key(kind, item, pin, index_of_in)
        if key is None:
            problems.append(f"{module.name}: scan input of {link['name']} comes from {describe(kind, item, pin)}")
            continue
        successor.setdefault(key, []).append((number, inversions))
    for bit, position in index_of_out.items():
        kind, item, pin, inversions = trace_back(module, bit)
        key = source_key(kind, item, pin, index_of_in)
        if key is None:
            problems.append(f"{module.name}: scan_out[{position}] comes from {describe(kind, item, pin)}")
            continue
        successor.setdefault(key, []).append((f"out{position}", inversions))
    output_name = {("link", id(link["instance"]), link["output"]): link["name"] for link in links}
    for key, followers in successor.items():
        if len(followers) > 1:
            names = [f"scan_out[{follower[3:]}]" if isinstance(follower, str) else links[follower]["name"]
                     for follower, _ in followers[:4]]
            problems.append(f"{module.name}: {output_name.get(key, key[1])} feeds {len(followers)} "
                            f"scan inputs: {', '.join(names)}")

    # ---------------------------------------------------------------- walks
    chains = []
    used = set()
    for position in range(chain_count):
        chain = Chain(position)
        chains.append(chain)
        key = ("port", f"scan_in[{position}]")
        while True:
            followers = successor.get(key, [])
            if len(followers) != 1:
                if not followers:
                    last = chain.segments[-1]["name"] if chain.segments else f"scan_in[{position}]"
                    problems.append(f"{module.name}: chain {position} stops after {chain.length} flops at {last}")
                break
            follower, inversions = followers[0]
            chain.inversions += inversions
            if isinstance(follower, str):
                if follower != f"out{position}":
                    problems.append(f"{module.name}: chain {position} ends at scan_out[{follower[3:]}]")
                break
            if follower in used:
                problems.append(f"{module.name}: chain {position} meets {links[follower]['name']} twice")
                break
            used.add(follower)
            link = links[follower]
            chain.length += link["length"]
            chain.inversions += link["inversions"]
            chain.segments.append(link)
            key = ("link", id(link["instance"]), link["output"])

        # ------------------------------------------------------------ clock of each link
        for link in chain.segments:
            net = link["instance"].bits.get(link["clock"])
            kind, item, pin, inversions = trace_back(module, net, through_gates=True) if net else ("none", "", None, 0)
            if kind != "port":
                problems.append(f"{module.name}: clock of {link['name']} comes from {describe(kind, item, pin)}")
            else:
                chain.clocks.add(item)

            # The tester changes scan_in on the falling edge, so every flop
            # must capture on the rising edge of its clock port
            if inversions % 2:
                problems.append(f"{module.name}: clock of {link['name']} is the inverse of {item}")
        if len(chain.clocks) > 1:
            problems.append(f"{module.name}: chain {position} mixes clocks {', '.join(sorted(chain.clocks))}")

    # ---------------------------------------------------------------- every flop on one chain
    total_flops = own_flops + sum(link["length"] for link in links if link["block"] is not None)
    chained = sum(chain.length for chain in chains)
    missing = [links[number]["name"] for number in range(len(links)) if number not in used]
    if chained != total_flops or missing:
        problems.append(f"{module.name}: chains hold {chained} of {total_flops} scan flops"
                        + (f", off every chain: {', '.join(missing[:5])}" if missing else ""))
    module.chains = chains
    module.scan_flops = total_flops
    module.spare_flops = spare_flops
    module.plain_flops = plain_flops + sum(instance.model.netlist.plain_flops for instance in module.instances
                                           if instance.model.netlist is not None)
    return chains


def source_key(kind, item, pin, index_of_in):
    if kind == "port" and item in index_of_in:
        return ("port", f"scan_in[{index_of_in[item]}]")
    if kind == "pin" and (item.model.kind == "scan_flop" and pin in ("QN", "Q")
                          or item.model.netlist is not None and pin.startswith("scan_out[")):
        return ("link", id(item), pin)
    return None


# ============================================================================
# Bench setup
# ============================================================================

def write_bench(module, clocks, chains, directory, seed):
    clock_names = list(dict.fromkeys(clocks))
    longest = max(chain.length for chain in chains)
    shifts = 2 * longest + EXTRA_SHIFTS

    def table(values):
        return "'{" + ", ".join(values) + "}"

    lines = [
        f"localparam int    CHAINS    = {len(chains)};",
        f"localparam int    CLOCKS    = {len(clock_names)};",
        f"localparam int    SHIFTS    = {shifts};",
        f"localparam int    SEED      = {seed};",
        f"localparam real   PERIOD_NS = {PERIOD_NS};",
        f"localparam int    LENGTH   [CHAINS] = {table(str(chain.length) for chain in chains)};",
        f"localparam bit    INVERTS  [CHAINS] = {table(str(chain.inversions % 2) for chain in chains)};",
        f"localparam int    CLOCK_OF [CHAINS] = {table(str(clock_names.index(clock)) for clock in clocks)};",
        f"localparam string CLOCK_NAME [CLOCKS] = {table(chr(34) + name + chr(34) for name in clock_names)};",
        f"localparam real   PHASE_NS [CLOCKS] = "
        f"{table(f'{(index * PHASE_STEP_NS) % PERIOD_NS:.3f}' for index in range(len(clock_names)))};",
    ]
    (directory / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for name in module.port_order:
        direction = module.ports[name]
        if name in clock_names:
            value = f"clock[{clock_names.index(name)}]"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input" and re.search(r"rst_n\d*$", name):
            value = "'1"
        elif direction == "input":
            value = "'0"
        elif direction == "output":
            value = ""
        else:
            raise NetlistError(f"{module.name}: port {name} is {direction}")
        connections.append(f"  .{name} ({value})")
    dut = f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n"
    (directory / "scan_dut.svh").write_text(dut)


def write_variants(names, masters, path):
    text = []
    for name in sorted(names):
        base = masters[variant_base(name, masters)]
        pins = list(base.pins)
        text.append(f"module {name} ({', '.join(pins)});")
        for pin in pins:
            text.append(f"  {base.pins[pin][0]} {pin};")
        text.append(f"  {base.name} base ({', '.join(f'.{pin}({pin})' for pin in pins)});")
        text.append("endmodule\n")
    path.write_text("\n".join(text))


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift bench setup.")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file, hardened blocks before the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--out", type=Path, help="folder for the bench setup")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    clocks = args.clocks.split()
    problems = []
    try:
        for path in args.netlist + args.models:
            if not Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        if not args.models:
            raise NetlistError("no cell models given")
        masters = read_models(args.models)

        # ------------------------------------------------------------ netlists
        modules = {}
        for path in args.netlist:
            for module in read_netlist(path):
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} defined twice")
                modules[module.name] = module
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")

        variants = set()
        for module in modules.values():
            for instance in module.instances:
                if instance.master not in masters and instance.master not in modules:
                    base = variant_base(instance.master, masters)
                    if base:
                        variants.add(instance.master)
        for name in variants:
            base = masters[variant_base(name, masters)]
            masters[name] = base
        for module in modules.values():
            master = Master(module.name)
            for name in module.port_order:
                bits = module.bits(name)
                master.pins[name] = (module.ports[name], bits)
            master.kind = "block"
            master.netlist = module
            masters[module.name] = master

        # ------------------------------------------------------------ blocks, then the top
        for name, module in modules.items():
            if name == args.top:
                continue
            if "scan_in" not in module.ports:
                raise NetlistError(f"{name} has no scan ports")
            width = len(module.bits("scan_in"))
            trace_module(module, masters, width, problems)
            if problems:
                raise NetlistError("; ".join(problems))
            for chain in module.chains:
                print(f"block {name} chain {chain.index:2d}  clock {','.join(sorted(chain.clocks)) or '-':10s}"
                      f"  length {chain.length:5d}  {'inverting' if chain.inversions % 2 else 'true'}")

        top = modules[args.top]
        chains = trace_module(top, masters, len(clocks), problems)
    except (NetlistError, OSError) as error:
        print(f"ERROR {error}")
        print("TRACE FAIL")
        return 1

    # ---------------------------------------------------------------- report
    for chain, clock in zip(chains, clocks):
        through = [link["name"] for link in chain.segments if link["block"] is not None]
        found = ",".join(sorted(chain.clocks)) or "-"
        print(f"chain {chain.index:2d}  clock {found:10s}  length {chain.length:5d}  "
              f"{'inverting' if chain.inversions % 2 else 'true':9s}"
              + (f"  through {', '.join(through)}" if through else ""))
        if chain.clocks and chain.clocks != {clock}:
            problems.append(f"{top.name}: chain {chain.index} runs on {found}, expected {clock}")
        if chain.length == 0:
            problems.append(f"{top.name}: chain {chain.index} holds no flops")
    print(f"scan flops {top.scan_flops}, on chains {sum(chain.length for chain in chains)}, "
          f"flops without scan {top.plain_flops}")
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print("TRACE FAIL")
        return 1

    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        write_bench(top, clocks, chains, args.out, args.seed)
        write_variants(variants, masters, args.out / "cell_variants.v")
    print("TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
