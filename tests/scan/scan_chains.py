#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py: trace scan chains through gate-level netlists
# ----------------------------------------------------------------------

import argparse
import re
import sys

BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_CELL = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ChainError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ChainError("netlist ends inside a statement")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ChainError(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek() == "[" else None
                names = [self.take()]
                while self.take() == ",":
                    names.append(self.take())
                for name in names:
                    module.widths[name] = bits
                    if word != "wire":
                        module.ports[name] = word
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ChainError(f"parameters on an instance of {cell} are not read")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return cell, name, pins

    # A signal becomes a list of bit names, most significant first.
    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        token = self.take()
        if token[0].isdigit() or token.startswith("'"):
            return [f"constant:{token}"]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        width = module.widths.get(token)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            tokens = tokenize(netlist.read(), path)
        try:
            modules.update(Parser(tokens).modules())
        except ChainError as error:
            raise ChainError(f"{path}: {error}")
    return modules


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def bit_of(module, port, bit):
    bits = port_bits(module, port)
    if not module.widths.get(port):
        return bits[0]
    high, low = module.widths[port]
    return bits[high - bit] if high >= low else bits[bit - high]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}
        self.loads = {}

    def loads_of(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.ports.get(pin) != "input":
                        continue
                    for offset, net in enumerate(bits):
                        loads.setdefault(net, []).append((cell, name, pin, offset, pins))
                elif len(bits) == 1:
                    loads.setdefault(bits[0], []).append((cell, name, pin, 0, pins))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads.setdefault(source, []).append(("assign", None, None, 0, {"Y": [target]}))
        self.loads[module.name] = loads
        return loads

    # From a net, through buffers and inverters, to the next element of the
    # chain: a scan flop, a chain of a child instance, or the output port.
    def next_element(self, module, net, output_bit):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == output_bit:
                found.append(("output", None, None, inverted))
            for cell, name, pin, offset, pins in self.loads_of(module).get(current, []):
                child = self.modules.get(cell)
                if cell == "assign":
                    pending.append((pins["Y"][0], inverted))
                elif child is not None and pin == "scan_in":
                    chain = child.widths["scan_in"][0] - offset if child.widths["scan_in"] else 0
                    found.append(("child", (cell, name, pins), chain, inverted))
                elif SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", (cell, name, pins), None, inverted))
                elif BUFFER_CELL.match(cell) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"][0], inverted))
                elif INVERTER_CELL.match(cell) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"][0], inverted ^ 1))
        return found

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.results:
            return self.results[key]
        module = self.modules[module_name]
        for port in ("scan_in", "scan_out"):
            if port not in module.ports:
                raise ChainError(f"{module_name} has no port {port}")
        net = bit_of(module, "scan_in", chain)
        output_bit = bit_of(module, "scan_out", chain)
        length = 0
        inverted = 0
        flops = []
        children = []
        while True:
            found = self.next_element(module, net, output_bit)
            where = f"{module_name} chain {chain} after {length} flops, at net {net}"
            if not found:
                raise ChainError(f"{where}: the chain is broken")
            if len(found) > 1:
                raise ChainError(f"{where}: the chain forks into {len(found)} branches")
            kind, element, child_chain, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "output":
                break
            cell, name, pins = element
            if kind == "flop":
                if name in flops:
                    raise ChainError(f"{where}: the chain loops at {name}")
                flops.append(name)
                length += 1
                inverted ^= 1
                if not pins.get("QN"):
                    raise ChainError(f"{where}: {name} has no QN connection")
                net = pins["QN"][0]
            else:
                child_length, child_inverted, _, _ = self.trace(cell, child_chain)
                children.append((name, child_chain))
                length += child_length
                inverted ^= child_inverted
                child = self.modules[cell]
                outputs = pins.get("scan_out", [])
                width = len(port_bits(child, "scan_out"))
                if len(outputs) != width:
                    raise ChainError(f"{where}: scan_out of {name} is not connected")
                net = outputs[width - 1 - child_chain]
        self.results[key] = (length, inverted, flops, children)
        return self.results[key]


def check_design(modules, top, chains):
    if top not in modules:
        raise ChainError(f"no module {top} in the netlists")
    tracer = Tracer(modules)
    width = len(port_bits(modules[top], "scan_in"))
    if width != chains:
        raise ChainError(f"{top} has {width} scan inputs, {chains} chains expected")
    results = [tracer.trace(top, chain) for chain in range(chains)]

    # Every scan flop and every child chain must lie on exactly one chain.
    for module_name in {name for name, _ in tracer.results}:
        module = modules[module_name]
        chain_count = len(port_bits(module, "scan_in"))
        stitched = []
        used = []
        for chain in range(chain_count):
            _, _, flops, children = tracer.trace(module_name, chain)
            stitched += flops
            used += children
        scan_flops = [name for cell, name, _ in module.instances if SCAN_CELL.match(cell)]
        if sorted(stitched) != sorted(scan_flops):
            missing = len(set(scan_flops) - set(stitched))
            raise ChainError(f"{module_name}: {missing} of {len(scan_flops)} scan flops are on no chain")
        for cell, name, _ in module.instances:
            child = modules.get(cell)
            if child is None or "scan_in" not in child.ports:
                continue
            for chain in range(len(port_bits(child, "scan_in"))):
                if used.count((name, chain)) != 1:
                    raise ChainError(f"{module_name}: chain {chain} of {name} is on {used.count((name, chain))} chains")
    return [(length, inverted) for length, inverted, _, _ in results]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        chains = check_design(read_netlists(arguments.netlists), arguments.top, arguments.chains)
    except (ChainError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    print(f"{'chain':>5}  {'flops':>6}  polarity")
    for chain, (length, inverted) in enumerate(chains):
        print(f"{chain:>5}  {length:>6}  {'inverted' if inverted else 'same'}")

    lengths = ", ".join(str(length) for length, _ in chains)
    inversions = ", ".join(str(inverted) for _, inverted in chains)
    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
