#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_scan_enable.py: copy of a top netlist with one SE on test_mode
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from scan_chains import BUFFER_CELL, INVERTER_CELL, ChainError, Tracer
from scan_enable import CLOCK_GATE_CELL, connections, read_netlists

TIE_CELL = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
TEST_PORT = "test_mode"


# ----------------------------------------------------------------------
# Flop selection
# ----------------------------------------------------------------------

# The clock root of a flop is the first driver of its clock pin that is
# not a buffer or an inverter.
def clock_root(drivers, instances, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ChainError(f"clock net {net} has {len(found)} drivers")
        kind, cell, name, pin = found[0]
        if kind == "assign":
            net = cell
        elif kind == "cell" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
            net = instances[name]["A"][0]
        else:
            return kind, cell, name
    raise ChainError(f"clock net {net} loops")


def tied_input(drivers, net):
    if net.startswith("constant:"):
        return True
    found = drivers.get(net, [])
    return len(found) == 1 and found[0][0] == "cell" and TIE_CELL.match(found[0][1]) is not None


def choose_flop(modules, top, chains):
    module = modules[top]
    if module.ports.get(TEST_PORT) != "input":
        raise ChainError(f"{top} has no input {TEST_PORT}")
    drivers, _ = connections(modules, module)
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    pins_of = {name: pins for name, (_, pins) in instances.items()}

    # Flops of the top's own chains, in chain order
    tracer = Tracer(modules)
    candidates = []
    for chain in range(chains):
        length, _, flops, children = tracer.trace(top, chain)
        if children:
            continue
        for position, name in enumerate(flops):
            cell, pins = instances[name]
            if name.lstrip("\\").startswith("spare_"):
                continue
            if len(pins.get("D", [])) != 1 or tied_input(drivers, pins["D"][0]):
                continue
            root = clock_root(drivers, pins_of, pins["CLK"][0])
            if root[0] == "cell" and CLOCK_GATE_CELL.match(root[1]):
                continue
            candidates.append((chain, length, position, name, cell, root))
    if not candidates:
        raise ChainError(f"{top} has no ungated scan flop with a driven D on its own chains")
    return candidates[len(candidates) // 2], len(candidates)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tie the scan enable of one ungated top flop to test_mode.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--output", required=True, help="changed copy of the first netlist")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then its tiles")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in the netlists")
        (chain, length, position, name, cell, root), count = choose_flop(modules, arguments.top, arguments.chains)
    except (ChainError, OSError) as error:
        print(f"tie_scan_enable: FAIL: {error}")
        return 1

    with open(arguments.netlists[0]) as netlist:
        text = netlist.read()
    statement = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(.*?\);",
                           re.MULTILINE | re.DOTALL)
    found = list(statement.finditer(text))
    if len(found) != 1:
        print(f"tie_scan_enable: FAIL: {name} found {len(found)} times in {arguments.netlists[0]}")
        return 1
    changed, replaced = re.subn(r"\.SE\s*\([^)]*\)", f".SE({TEST_PORT})", found[0].group())
    if replaced != 1:
        print(f"tie_scan_enable: FAIL: {name} has {replaced} SE pins")
        return 1
    with open(arguments.output, "w") as output:
        output.write(text[:found[0].start()] + changed + text[found[0].end():])

    # The unload shows the flop nearest the output first.
    label = name.lstrip("\\")
    reference = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
    with open(arguments.include, "w") as include:
        include.write(f'localparam string TIED_FLOP  = "{label}";\n')
        include.write(f"localparam int    TIED_CHAIN = {chain};\n")
        include.write(f"localparam int    TIED_BIT   = {length - 1 - position};\n")
        include.write(f"wire tied_flop_d  = {reference}.D;\n")
        include.write(f"wire tied_flop_si = {reference}.SI;\n")

    print(f"tie_scan_enable: {count} ungated scan flops of {arguments.top} on its own chains")
    print(f"tie_scan_enable: SE of {label} ({cell}, chain {chain}, bit {length - 1 - position} "
          f"of the unload, clock from {root[2] or root[1]}) tied to {TEST_PORT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
