#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget_views.py: tile views that hold the top to the tile's budgets
# ----------------------------------------------------------------------

"""Write a copy of a tile timing view in which the hold check of every
input pin is no less than the tile's minimum input budget.

The tile's hold check at an input counts from the late clock at its clk
pin, as the top's hold check at a tile pin does. Its budget counts from
the early clock of the register that the tile's constraints name, so a
pin meets its budget where it arrives no earlier than the budget plus
that register's clock arrival after the clk pin. Each entry of the pin's
hold tables is raised to that floor, the largest over the modes given,
less the hold uncertainty that the top's constraints add to every check.
"""

import argparse
import re
import sys

SCRIPT = "flow/common/budget_views.py"

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


class ViewError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is no number") from None


# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------

def read_floors(paths):
    """Largest budget plus reference arrival of each port over the files."""
    floors = {}
    for path in paths:
        columns = None
        count = 0
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                where = f"{path}:{line_number}"
                if not line or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if columns is None:
                    columns = {name: index for index, name in enumerate(fields)}
                    for name in ("port", "budget_ps", "reference_early_ps"):
                        if name not in columns:
                            raise ViewError(f"{where}: no column {name}")
                    continue
                if len(fields) < len(columns):
                    raise ViewError(f"{where}: {len(fields)} fields, {len(columns)} expected")
                port = fields[columns["port"]]
                budget = fields[columns["budget_ps"]]
                reference = fields[columns["reference_early_ps"]]
                if budget == "-" and reference == "-":
                    continue
                floor = number(budget, where) + number(reference, where)
                floors[port] = max(floors.get(port, floor), floor)
                count += 1
        if columns is None or count == 0:
            raise ViewError(f"{path}: no budget")
    return floors


def read_hold_uncertainty(paths):
    """The one hold uncertainty that the top's constraints set."""
    values = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'^\s*set_clock_uncertainty\s+-hold\s+(\S+)', line)
                if match:
                    values.add(number(match.group(1), path))
    if len(values) != 1:
        raise ViewError(f"{' '.join(paths)}: {len(values)} hold uncertainties, one expected")
    return values.pop()


# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

def raise_values(line, floor):
    """The line with every number between its quotes raised to the floor."""
    def quoted(match):
        return NUMBER.sub(lambda value: f"{max(float(value.group(0)), floor):g}", match.group(0))
    return re.sub(r'"[^"]*"', quoted, line)


def write_view(source, floors, margin, out):
    with open(source) as handle:
        lines = handle.read().split("\n")
    if not lines or "library" not in "".join(lines[:3]):
        raise ViewError(f"{source}: no library header")

    raised = {}
    result = []
    depth = 0
    pin, pin_depth = None, None
    timing_depth, timing_kind, related = None, None, None
    in_values = False
    for line_number, line in enumerate(lines, 1):
        match = PIN.match(line)
        if match:
            pin, pin_depth = match.group(1), depth
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            timing_depth, timing_kind, related = depth, None, None
        match = TIMING_TYPE.match(line)
        if match and timing_depth is not None:
            timing_kind = match.group(1)
        match = RELATED.match(line)
        if match and timing_depth is not None:
            related = match.group(1)

        hold = timing_depth is not None and timing_kind == "hold_rising"
        if hold and re.search(r'\bvalues\s*\(', line):
            in_values = True
        if in_values:
            if pin not in floors:
                raise ViewError(f"{source}:{line_number}: input {pin} has a hold check and no budget")
            if related != "clk":
                raise ViewError(f"{source}:{line_number}: hold check of {pin} relates to {related}")
            line = raise_values(line, floors[pin] + margin)
            raised.setdefault(pin, 0)
            raised[pin] += 1
            if ");" in line:
                in_values = False

        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, timing_kind, related = None, None, None
        if pin is not None and depth <= pin_depth:
            pin, pin_depth = None, None
        result.append(line)

    if depth != 0:
        raise ViewError(f"{source}: braces do not close")
    missing = sorted(port for port in floors if port not in raised)
    if missing:
        raise ViewError(f"{source}: no hold check for {len(missing)} budgeted inputs, first {missing[0]}")

    note = (f"/* Hold checks at the inputs raised to the minimum budgets less {-margin:g} ps "
            f"by {SCRIPT}; do not edit. */")
    result.insert(1, note)
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    return raised


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="tile timing view of one corner")
    parser.add_argument("--minimum", nargs="+", required=True,
                        help="tile_min_budgets.tcl tables of that corner, one a mode")
    parser.add_argument("--sdc", nargs="+", required=True, help="the top's constraints of every mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        floors = read_floors(arguments.minimum)
        uncertainty = read_hold_uncertainty(arguments.sdc)
        raised = write_view(arguments.view, floors, -uncertainty, arguments.out)
    except (ViewError, OSError) as error:
        print(f"budget_views: FAIL {error}")
        return 1
    lowest = min(floors, key=floors.get)
    highest = max(floors, key=floors.get)
    print(f"budget_views: {len(raised)} inputs of {arguments.view} held to their budgets "
          f"({floors[lowest]:.1f} ps at {lowest} to {floors[highest]:.1f} ps at {highest}, "
          f"less {uncertainty:g} ps of hold uncertainty), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
