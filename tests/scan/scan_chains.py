#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write a shift testbench for them."""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfr\w+$")
SYNC_FIRST_STAGE = re.compile(r"u_\w*sync\w*[./]meta(?![A-Za-z0-9])")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Failure(Exception):
    pass


# Netlist reading

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for token in TOKEN.findall(text):
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            token = token[1:]
        tokens.append(token)
    return tokens


def statements(tokens, start):
    """Yield the statements of one module body as token lists, and the index after endmodule."""
    body = []
    depth = 0
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule" and not body:
            return index
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield body
            body = []
        else:
            body.append(token)
    raise Failure("netlist ends inside a module")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(open(path).read())
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            module = Module(tokens[index + 1])
            body = statements(tokens, index + 2)
            header = next(body)
            module.ports = [token for token in header if SIMPLE_NAME.match(token) or token.startswith("\\")]
            while True:
                try:
                    read_statement(module, next(body))
                except StopIteration as end:
                    index = end.value
                    break
            # A black-box stub never replaces a full definition.
            known = modules.get(module.name)
            if known is None or len(module.instances) > len(known.instances):
                modules[module.name] = module
    return modules


def read_statement(module, tokens):
    if not tokens:
        return
    keyword = tokens[0]
    if keyword in DECLARATIONS:
        rest = [token for token in tokens[1:] if token not in ("signed", "wire", "reg", "logic")]
        bounds = None
        if rest and rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equal = tokens.index("=")
        module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
        return
    if keyword in ("parameter", "localparam", "timescale", "specify", "endspecify"):
        return

    # cell or module instance
    index = 1
    if tokens[index] == "#":
        depth = 0
        while True:
            index += 1
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            if depth == 0:
                break
        index += 1
    name = tokens[index]
    while tokens[index] != "(":
        index += 1
    pins = {}
    index += 1
    while index < len(tokens) - 1:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise Failure(f"{module.name}: instance {name} is connected by position")
        pin = tokens[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = tokens[index + 3:end]
        index = end + 1
    module.instances.append((keyword, name, pins))


def span(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    if base == "d":
        text = format(int(digits), "b")
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join("x" * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    size = int(size) if size else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in text]


def expand(tokens, ranges):
    """Bits of a connection or assign expression, most significant first."""
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = term()
                position += 1
                return inner * count
            items = []
            while True:
                items += term()
                token = tokens[position]
                position += 1
                if token == "}":
                    return items
        if "'" in token:
            return constant_bits(token)
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            return [f"{token}[{bit}]" for bit in span((high, low))]
        if token in ranges:
            return [f"{token}[{bit}]" for bit in span(ranges[token])]
        return [token]

    bits = []
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        bits += term()
    return bits


# Flattened connectivity

class Design:
    def __init__(self, modules, top, cell_outputs):
        if top not in modules:
            raise Failure(f"module {top} is not in the netlists")
        self.parent = {}
        self.cells = []
        self.cell_outputs = cell_outputs
        self.inputs = {}
        self.clock_cache = {}
        self.ports = modules[top]
        self.modules = modules
        self.elaborate(modules[top], "", {})
        for port, direction in self.ports.directions.items():
            if direction == "input":
                for bit in expand([port], self.ports.ranges):
                    self.inputs[self.find(bit)] = bit
        self.index_drivers()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant stays the root, so a tied net shows as tied.
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, connections):
        def net(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for port, bits in connections.items():
            own = expand([port], module.ranges)
            for own_bit, outer_bit in zip(reversed(own), reversed(bits)):
                self.join(net(own_bit), outer_bit)
        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(expand(left, module.ranges)), reversed(expand(right, module.ranges))):
                self.join(net(left_bit), net(right_bit))
        for kind, name, pins in module.instances:
            bits = {pin: [net(bit) for bit in expand(tokens, module.ranges)] for pin, tokens in pins.items()}
            if kind in self.modules:
                self.elaborate(self.modules[kind], f"{prefix}{name}.", bits)
            else:
                self.cells.append((kind, prefix + name, bits))

    def index_drivers(self):
        self.drivers = {}
        self.shorted = set()
        self.pins = {}
        for kind, name, bits in self.cells:
            self.pins[name] = {pin: [self.find(bit) for bit in pin_bits] for pin, pin_bits in bits.items()}
            for pin in self.cell_outputs.get(kind, ()):
                for bit in self.pins[name].get(pin, ()):
                    if bit in self.drivers or bit in self.inputs:
                        self.shorted.add(bit)
                    self.drivers[bit] = (kind, name, pin)

    def source(self, name, pin):
        bits = self.pins[name].get(pin)
        if not bits:
            raise Failure(f"{name} has no {pin} connection")
        return bits[0]

    def clock_of(self, net):
        """Clock port behind a CLK pin, through buffers, inverters and clock gates."""
        start = net
        if start not in self.clock_cache:
            self.clock_cache[start] = None
            for _ in range(1000):
                if net in self.inputs:
                    self.clock_cache[start] = re.sub(r"\[\d+\]$", "", self.inputs[net])
                    break
                kind, name, pin = self.drivers.get(net, ("", "", ""))
                if BUFFER.match(kind) or INVERTER.match(kind):
                    net = self.source(name, "A")
                elif CLOCK_GATE.match(kind) and pin == "GCLK":
                    net = self.source(name, "CLK")
                else:
                    break
        return self.clock_cache[start]

    def trace(self, chain):
        """Walk back from scan_out[chain] to its scan input; return flops in shift order and inversion."""
        net = self.find(f"scan_out[{chain}]")
        flops = []
        inverted = False
        for _ in range(10 ** 6):
            where = f"at the scan input of {flops[-1]}" if flops else f"at scan_out[{chain}]"
            if net in self.shorted:
                raise Failure(f"chain {chain} has more than one driver {where} (net {net})")
            if net.startswith("1'b"):
                raise Failure(f"chain {chain} is tied to {net} {where}")
            if net in self.inputs:
                start = self.inputs[net]
                if start != f"scan_in[{chain}]":
                    raise Failure(f"scan_out[{chain}] traces back to {start}")
                return flops[::-1], inverted
            if net not in self.drivers:
                raise Failure(f"chain {chain} has no driver {where} (net {net})")
            kind, name, pin = self.drivers[net]
            if SCAN_FLOP.match(kind) and pin in ("Q", "Q_N"):
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = self.source(name, "SCD")
            elif BUFFER.match(kind):
                net = self.source(name, "A")
            elif INVERTER.match(kind):
                inverted = not inverted
                net = self.source(name, "A")
            elif LATCH.match(kind) and pin == "Q":
                net = self.source(name, "D")
            else:
                raise Failure(f"chain {chain} passes through {kind} {name}.{pin}")
        raise Failure(f"chain {chain} loops")


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            pins = []
            for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, flags=re.M):
                pins += [pin.strip() for pin in declaration.split(",")]
            outputs[name] = pins
    return outputs


# Report and bench

def write_bench(path, template, design, top, chains):
    lengths = ", ".join(f"32'd{len(chain['flops'])}" for chain in reversed(chains))
    inverted = "".join("1" if chain["inverted"] else "0" for chain in reversed(chains))
    clocks = sorted({chain["clock"] for chain in chains})
    lines = []
    for port in design.ports.ports:
        direction = design.ports.directions.get(port)
        if port in clocks:
            value = "shift_clock" if port == clocks[0] else "other_clock"
        elif port.endswith("rst_n"):
            value = "reset_n"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    text = open(template).read()
    for key, value in (("TOP", top), ("CHAINS", str(len(chains))), ("LENGTHS", "{" + lengths + "}"),
                       ("INVERTED", f"{len(chains)}'b{inverted}"),
                       ("LONGEST", str(max(len(chain["flops"]) for chain in chains))),
                       ("CONNECTIONS", ",\n".join(lines))):
        text = text.replace(f"@{key}@", value)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as bench:
        bench.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="stitched netlist of the level, then those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, in chain order, comma separated")
    parser.add_argument("--cells", nargs="*", help="cell and macro models, for their output pins")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--template", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv.in"))
    args = parser.parse_args()

    expected = args.clocks.split(",")
    try:
        for path in args.netlists:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        libs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        cells = args.cells or [os.path.join(libs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")] + \
            sorted(glob.glob(os.path.join(libs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_*.v")))
        design = Design(read_netlists(args.netlists), args.top, read_cell_outputs(cells))

        outputs = expand(["scan_out"], design.ports.ranges) if "scan_out" in design.ports.directions else []
        if len(outputs) != len(expected):
            raise Failure(f"{len(outputs)} scan outputs, {len(expected)} chains expected")

        chains = []
        on_chain = set()
        problems = []
        for index, clock in enumerate(expected):
            flops, inverted = design.trace(index)
            if not flops:
                raise Failure(f"chain {index} holds no flop")
            seen = {design.clock_of(design.source(flop, "CLK")) for flop in flops}
            chains.append({"flops": flops, "inverted": inverted,
                           "clock": "+".join(sorted(clock or "unknown" for clock in seen))})
            print(f"chain {index:2d}  {len(flops):6d} flops  {chains[-1]['clock']:5s}"
                  f"  {'inverted' if inverted else 'true    '}  {flops[0]} ... {flops[-1]}")
            if len(seen) > 1:
                problems.append(f"chain {index} mixes clocks {chains[-1]['clock']}")
            elif seen != {clock}:
                problems.append(f"chain {index} is on {chains[-1]['clock']}, {clock} expected")
            if SYNC_FIRST_STAGE.search(flops[-1]):
                problems.append(f"chain {index} ends on synchronizer stage {flops[-1]}")
            if on_chain & set(flops):
                problems.append(f"chain {index} shares flops with an earlier chain")
            on_chain |= set(flops)

        scan_flops = [name for kind, name, _ in design.cells if SCAN_FLOP.match(kind)]
        plain_flops = [name for kind, name, _ in design.cells if PLAIN_FLOP.match(kind)]
        left_out = [name for name in scan_flops if name not in on_chain]
        print(f"{len(scan_flops)} scan flops, {len(left_out)} on no chain, {len(plain_flops)} plain flops")
        if left_out:
            problems.append(f"{len(left_out)} scan flops are on no chain, {left_out[0]} first")
        if problems:
            raise Failure("; ".join(problems))

        if args.bench:
            write_bench(args.bench, args.template, design, args.top, chains)
    except Failure as failure:
        print(f"SCAN CHAINS FAIL {args.top}: {failure}")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN CHAINS FAIL {args.top}: netlist not read ({type(error).__name__}: {error})")
        return 1

    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    print(f"SCAN CHAINS PASS {args.top}: {len(chains)} chains of {lengths} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
