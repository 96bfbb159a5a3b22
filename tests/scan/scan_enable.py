#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_enable.py: scan enable sources of scan flops and clock gates
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import BUFFER_CELL, INVERTER_CELL, SCAN_CELL, ChainError, Parser, port_bits, tokenize

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
ENABLE_PORT = "scan_en"


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

# The chain walk's parser skips text between modules. Here every token
# must lie in a module, and a module is defined once.
class NetlistParser(Parser):
    def modules(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise ChainError(f"'{word}' outside a module is not read")
            module = self.module()
            if module.name in modules:
                raise ChainError(f"module {module.name} is defined twice")
            modules[module.name] = module
        return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            tokens = tokenize(netlist.read(), path)
        try:
            found = NetlistParser(tokens).modules()
        except ChainError as error:
            raise ChainError(f"{path}: {error}")
        for name in found:
            if name in modules:
                raise ChainError(f"{path}: module {name} is defined in an earlier netlist too")
        modules.update(found)
    return modules


# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

def connections(modules, module):
    drivers = {}
    loads = {}
    for port, direction in module.ports.items():
        if direction == "inout":
            raise ChainError(f"{module.name}: inout port {port} is not read")
        if direction == "input":
            for bit in port_bits(module, port):
                drivers.setdefault(bit, []).append(("port", port, None, None))
    for cell, name, pins in module.instances:
        child = modules.get(cell)
        if child is None and not KIT_CELL.match(cell):
            raise ChainError(f"{module.name}: {name} is a {cell}, which is neither a kit cell "
                             "nor a module of the netlists")
        for pin, bits in pins.items():
            if child is not None:
                direction = child.ports.get(pin)
                if direction is None:
                    raise ChainError(f"{module.name}: {cell} has no port {pin} ({name})")
                if direction == "input" and len(bits) != len(port_bits(child, pin)):
                    raise ChainError(f"{module.name}: {name}.{pin} has {len(bits)} bits")
                output = direction == "output"
            else:
                output = pin in OUTPUT_PINS
            for bit in bits:
                if output:
                    drivers.setdefault(bit, []).append(("cell", cell, name, pin))
                else:
                    loads.setdefault(bit, []).append((cell, name, pin))
    for left, right in module.assigns:
        if len(left) != len(right):
            raise ChainError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            drivers.setdefault(target, []).append(("assign", source, None, None))
            loads.setdefault(source, []).append(("assign", target, None))
    return drivers, loads


# ----------------------------------------------------------------------
# Source of one enable pin
# ----------------------------------------------------------------------

def single_bit(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits and len(bits) == 1 else None


# Walks back from a net through buffers, inverters and assigns, and
# returns the source found, the inversion and the nets passed.
def source_of(module, drivers, net, instances):
    inverted = 0
    path = []
    while True:
        if net is None:
            return "an open pin", inverted, path
        if net.startswith("constant:"):
            return f"the constant {net.split(':', 1)[1]}", inverted, path
        if net in path:
            return f"a loop at net {net}", inverted, path
        path.append(net)
        found = drivers.get(net, [])
        if not found:
            return f"the undriven net {net}", inverted, path
        if len(found) > 1:
            return f"{len(found)} drivers of net {net}", inverted, path
        kind, what, name, pin = found[0]
        if kind == "port":
            return f"port {what}", inverted, path
        if kind == "assign":
            net = what
            continue
        pins = instances[name]
        if BUFFER_CELL.match(what) and pin == "Y":
            net = single_bit(pins, "A")
        elif INVERTER_CELL.match(what) and pin == "Y":
            inverted ^= 1
            net = single_bit(pins, "A")
        else:
            return f"{pin} of {name} ({what})", inverted, path


# ----------------------------------------------------------------------
# Check of one module
# ----------------------------------------------------------------------

class Result:
    def __init__(self, name):
        self.name = name
        self.flops = 0
        self.gates = 0
        self.children = 0
        self.tree = 0
        self.faults = []


def check_module(modules, module):
    result = Result(module.name)
    drivers, loads = connections(modules, module)
    instances = {name: pins for _, name, pins in module.instances}

    # Pins that must be on the tree
    enables = []
    for cell, name, pins in module.instances:
        child = modules.get(cell)
        if SCAN_CELL.match(cell):
            result.flops += 1
            enables.append((f"SE of scan flop {name}", pins, "SE"))
        elif CLOCK_GATE_CELL.match(cell):
            result.gates += 1
            enables.append((f"SE of clock gate {name}", pins, "SE"))
        elif child is not None and ENABLE_PORT in child.ports:
            result.children += 1
            enables.append((f"{ENABLE_PORT} of {name} ({cell})", pins, ENABLE_PORT))

    tree = set()
    for label, pins, pin in enables:
        source, inverted, path = source_of(module, drivers, single_bit(pins, pin), instances)
        if source != f"port {ENABLE_PORT}":
            result.faults.append(f"{label} comes from {source}")
        elif inverted:
            result.faults.append(f"{label} comes from {ENABLE_PORT} through an odd number of inverters")
        else:
            tree.update(path)
    result.tree = len(tree)

    # Every load of the tree must be an enable pin or a tree element.
    for net in sorted(tree):
        for cell, name, pin in loads.get(net, []):
            if cell == "assign" and name in tree:
                continue
            if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A" \
                    and single_bit(instances[name], "Y") in tree:
                continue
            if (SCAN_CELL.match(cell) or CLOCK_GATE_CELL.match(cell)) and pin == "SE":
                continue
            if cell in modules and pin == ENABLE_PORT:
                continue
            result.faults.append(f"the {ENABLE_PORT} tree also drives {pin} of {name} ({cell})")
    return result


def check_design(modules, top):
    if top not in modules:
        raise ChainError(f"no module {top} in the netlists")
    order = [top]
    for module_name in order:
        for cell, _, _ in modules[module_name].instances:
            if cell in modules and cell not in order:
                order.append(cell)
    results = [check_module(modules, modules[name]) for name in order]
    if sum(result.flops for result in results) == 0:
        raise ChainError(f"{top} holds no scan flops")
    return results


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the sources of scan enables in a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        results = check_design(read_netlists(arguments.netlists), arguments.top)
    except (ChainError, OSError) as error:
        print(f"scan_enable: FAIL: {error}")
        return 1

    print(f"{'module':<12} {'scan flops':>10} {'clock gates':>11} {'instances':>9} {'tree nets':>9} {'faults':>6}")
    for result in results:
        print(f"{result.name:<12} {result.flops:>10} {result.gates:>11} {result.children:>9} "
              f"{result.tree:>9} {len(result.faults):>6}")

    faults = [(result.name, fault) for result in results for fault in result.faults]
    for module_name, fault in faults[:10]:
        print(f"scan_enable: FAIL: {module_name}: {fault}")
    if len(faults) > 10:
        print(f"scan_enable: FAIL: {len(faults) - 10} more faults")
    if faults:
        return 1
    print("scan_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
