#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_chain.py: copy of a netlist with one scan flop broken
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*SDF\w*_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(.*?\);", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Break one scan flop of a netlist.")
    parser.add_argument("--pin", choices=("SI", "SE"), required=True,
                        help="SI is left open, SE is tied to 0")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # The flop in the middle of the file lies well inside a chain.
    flops = list(INSTANCE.finditer(text))
    if not flops:
        print(f"break_chain: no scan flops in {arguments.netlist}")
        return 1
    flop = flops[len(flops) // 2]
    replacement = "()" if arguments.pin == "SI" else "(1'b0)"
    pin = re.compile(r"\." + arguments.pin + r"\([^)]*\)")
    changed, count = pin.subn("." + arguments.pin + replacement, flop.group(), count=1)
    if count != 1:
        print(f"break_chain: {flop.group(1)} has no {arguments.pin} pin")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text[:flop.start()] + changed + text[flop.end():])
    print(f"break_chain: {arguments.pin} of {flop.group(1)} {'left open' if arguments.pin == 'SI' else 'tied to 0'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
