#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_budgets.py: tile port budgets against what the top leaves
# ----------------------------------------------------------------------

"""Set the tile's port budgets against the top's timing of every tile port.

The maximum side reads the lines of flow/reports/tile_budgets.tcl, groups
the ports by name, and gives for each group the maximum delay that the
tile's constraints set, the top's worst time at the pins and the margin
between them. An input's arrival must lie within its maximum input delay.
An output's latest required time leaves a budget of the period less the
uncertainty less that time, which the tile's maximum output delay must
not undercut. Both maximum delays are read from the tile's functional
constraints by flow/reports/tile_min_budgets.tcl, at the corner of the
times.

The minimum side takes the top's earliest arrivals at every tile input in
both modes at SS and FF, and the tile's minimum input budgets read from
its constraints by flow/reports/tile_min_budgets.tcl. The top's arrival
against the clock that its hold check sets at the tile's clk pin, less
the early clock of the register that the tile's budgets count from, must
be no earlier than the budget. Its table gives each group's least margin
at every mode and corner.

Both tables are written first. A margin under zero, a line that does not
parse, a missing mode and corner, a tile port with no budget or no
arrival, or a group that no pin reaches then makes the script fail.
"""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/reports/tile_budgets.py"
UNCERTAINTY_PS = 28.0

# Port groups of the maximum side
MAXIMUM_GROUPS = (
    ("adc_data, adc_valid", "input", r"adc_"),
    ("csr_valid, csr_write, csr_addr, csr_wdata", "input", r"csr_"),
    ("adapt_enable, adapt_load, adapt_shift", "input", r"adapt_"),
    ("rst_n", "input", r"rst_n$"),
    ("dec_data, dec_valid", "output", r"dec_"),
    ("err_abs, err_over, err_valid", "output", r"err_"),
    ("csr_rdata, csr_rvalid", "output", r"csr_r"),
)

# The top's port times are those of functional mode.
MAXIMUM_MODE = "func"

# Input groups of the minimum side
MINIMUM_GROUPS = (
    ("adc_data, adc_valid", r"adc_"),
    ("csr_valid, csr_write, csr_addr, csr_wdata", r"csr_"),
    ("adapt_enable, adapt_load, adapt_shift", r"adapt_"),
    ("rst_n", r"rst_n$"),
    ("scan_in", r"scan_in\["),
    ("scan_en", r"scan_en$"),
)

# Case analysis holds scan_en in both modes, so the top gives it no arrival.
HELD_PORTS = {"scan_en"}
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BUDGET_COLUMNS = ("port", "budget_ps", "reference_early_ps", "reference", "direction", "maximum_ps")


class BudgetError(Exception):
    pass


class Problems:
    """Failures by kind, each kind reported once at its worst pin."""

    def __init__(self):
        self.kinds = {}

    def add(self, kind, text, order=0):
        self.kinds.setdefault(kind, []).append((order, text))

    def lines(self):
        lines = []
        for entries in self.kinds.values():
            order, text = min(entries, key=lambda entry: entry[0])
            lines.append(text + (f" ({len(entries)} pin checks in all)" if len(entries) > 1 else ""))
        return lines


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def header_value(header, key, path):
    match = re.search(rf"\b{key}=(\S+)", header or "")
    if not match:
        raise BudgetError(f"{path}: no {key} in the generated-by line")
    return match.group(1)


def number(field):
    return None if field == "-" else float(field)


def read_times(path):
    header, rows = None, []
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            if line == "lane\tport\tdirection\ttime_ps":
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[2] not in ("input", "output"):
                raise BudgetError(f"{path}:{count}: cannot read '{line}'")
            try:
                rows.append((int(fields[0]), fields[1], fields[2], float(fields[3])))
            except ValueError:
                raise BudgetError(f"{path}:{count}: cannot read '{line}'") from None
    if header is None or not rows:
        raise BudgetError(f"{path}: no generated-by line or no ports")
    period = header_value(header, "period_ps", path)
    try:
        period = float(period)
    except ValueError:
        raise BudgetError(f"{path}: period '{period}' is no number") from None
    return header, period, header_value(header, "corner", path), rows


def read_early(path):
    header, rows = None, []
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            if line == "lane\tport\tarrival_ps\tclock_early_ps\tclock_late_ps\tchecked_ps":
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((int(fields[0]), fields[1], number(fields[2]), float(fields[3]),
                             float(fields[4]), number(fields[5])))
            except ValueError:
                raise BudgetError(f"{path}:{count}: cannot read '{line}'") from None
    if header is None or not rows:
        raise BudgetError(f"{path}: no generated-by line or no tile inputs")
    return (header_value(header, "mode", path), header_value(header, "corner", path)), header, rows


def read_port_budgets(path):
    """Inputs as {port: (minimum, reference)} and every port's maximum."""
    header, names, inputs, maxima = None, None, {}, {}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            fields = line.split("\t")
            if names is None:
                if fields[0] != "port" or any(name not in fields for name in BUDGET_COLUMNS):
                    raise BudgetError(f"{path}:{count}: no column line with {', '.join(BUDGET_COLUMNS)}")
                names = fields
                continue
            try:
                if len(fields) != len(names):
                    raise ValueError
                value = dict(zip(names, fields))
                port, direction = value["port"], value["direction"]
                budget, reference = number(value["budget_ps"]), number(value["reference_early_ps"])
                if port in maxima or direction not in ("input", "output"):
                    raise ValueError
                if (budget is None) != (reference is None) or (direction == "output" and budget is not None):
                    raise ValueError
                maxima[port] = (direction, number(value["maximum_ps"]))
                if direction == "input":
                    inputs[port] = (budget, reference)
            except ValueError:
                raise BudgetError(f"{path}:{count}: cannot read '{line}'") from None
    if header is None or not inputs:
        raise BudgetError(f"{path}: no generated-by line or no tile inputs")
    key = (header_value(header, "mode", path), header_value(header, "corner", path))
    return key, header, (inputs, maxima)


def by_mode_and_corner(paths, reader, what, problems):
    found = {}
    for path in paths:
        try:
            key, header, content = reader(path)
        except BudgetError as error:
            problems.add(str(error), str(error))
            continue
        except OSError as error:
            problems.add(str(error), f"{path}: {error.strerror}")
            continue
        if key in found:
            problems.add(("twice", what, key), f"{path}: a second file of {what} at {key[0]} {key[1]}")
            continue
        found[key] = (header, content)
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                problems.add(("none", what, mode, corner), f"no {what} at {mode} {corner}")
    return found


# ----------------------------------------------------------------------
# Maximum side
# ----------------------------------------------------------------------

def maximum_rows(period, rows, maxima, problems):
    table, worst = [], None
    for label, direction, pattern in MAXIMUM_GROUPS:
        pins = [(lane, port, time) for lane, port, kind, time in rows
                if kind == direction and re.match(pattern, port)]
        if not pins:
            problems.add(("empty", label), f"no tile pin of the group {label}")
            table.append((label, direction, "", "no pin", "", ""))
            continue

        entries = []
        for lane, port, time in pins:
            kind, budget = maxima.get(port, (None, None))
            if kind != direction or budget is None:
                problems.add(("maximum", label), f"{label}: u_lane{lane}/{port} has no maximum "
                             f"{direction} delay in the tile's constraints")
                continue
            if direction == "input":
                margin = budget - time
            else:
                margin = budget - (period - UNCERTAINTY_PS - time)
            entries.append((margin, budget, time, lane, port))
            if margin < 0:
                problems.add(("margin", label), f"{label}: budget {budget:g} ps undercut by "
                             f"{-margin:.1f} ps at u_lane{lane}/{port}", margin)
        if not entries:
            table.append((label, direction, "none", "", "", ""))
            continue

        margin, budget, time, lane, port = min(entries)
        budgets = " / ".join(f"{value:g}" for value in sorted({entry[1] for entry in entries}))
        shown = f"arrives {time:.1f}" if direction == "input" else f"needed by {time:.1f}"
        table.append((label, direction, budgets, shown, f"``u_lane{lane}/{port}``", f"{margin:+.1f}"))
        worst = margin if worst is None else min(worst, margin)
    return table, worst


# ----------------------------------------------------------------------
# Minimum side
# ----------------------------------------------------------------------

def minimum_rows(early, budgets, problems):
    least, state, budget_values = {}, {}, {}
    count, worst = 0, None

    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in early or (mode, corner) not in budgets:
                continue
            rows = early[mode, corner][1]
            tile = budgets[mode, corner][1][0]
            ports = set(tile)
            for lane in range(8):
                seen = {port for row_lane, port, *_ in rows if row_lane == lane}
                if seen != ports:
                    missing = sorted(ports - seen) + sorted(seen - ports)
                    problems.add(("ports", mode, corner), f"u_lane{lane} at {mode} {corner}: the top "
                                 f"and the tile differ in the inputs {', '.join(missing[:4])}", lane)

            for lane, port, arrival, early_clock, late_clock, checked in rows:
                label = next((label for label, pattern in MINIMUM_GROUPS if re.match(pattern, port)), None)
                where = f"u_lane{lane}/{port} at {mode} {corner}"
                cell = (label, mode, corner)
                budget, reference = tile.get(port, (None, None))
                if label is None:
                    problems.add(("group", port), f"{where}: no group of the minimum budgets")
                    continue
                if budget is None:
                    state[cell] = "no budget"
                    problems.add(("budget", label, mode, corner), f"{label}: {where} has no minimum input budget")
                    continue
                budget_values.setdefault(label, set()).add(budget)
                if arrival is None and port in HELD_PORTS:
                    state.setdefault(cell, "held")
                    continue
                if arrival is None or checked is None:
                    state[cell] = "no arrival"
                    problems.add(("arrival", label, mode, corner),
                                 f"{label}: {where} has no arrival or no hold check at the top")
                    continue

                figure = checked - reference
                margin = figure - budget
                count += 1
                entry = (margin, figure, budget, lane, port, mode, corner)
                if cell not in least or margin < least[cell][0]:
                    least[cell] = entry
                worst = margin if worst is None else min(worst, margin)
                if margin < 0:
                    problems.add(("margin", label), f"{label}: {where} arrives {figure:.1f} ps, "
                                 f"{-margin:.1f} ps ahead of its minimum budget of {budget:g} ps", margin)

    table = []
    for label, _ in MINIMUM_GROUPS:
        cells, overall = [], None
        for mode in MODES:
            for corner in CORNERS:
                cell = (label, mode, corner)
                if (mode, corner) not in early or (mode, corner) not in budgets:
                    cells.append("not read")
                elif cell in state and state[cell] != "held":
                    cells.append(state[cell])
                elif cell in least:
                    cells.append(f"{least[cell][0]:+.1f}")
                    overall = least[cell] if overall is None or least[cell][0] < overall[0] else overall
                elif cell in state:
                    cells.append("held")
                else:
                    cells.append("no pin")
                    problems.add(("empty", label, mode, corner), f"no tile pin of the group {label} "
                                 f"at {mode} {corner}")
        shown = " / ".join(f"{value:g}" for value in sorted(budget_values.get(label, ()))) or "none"
        if overall is None:
            held = all(value in ("held", "not read") for value in cells)
            table.append((label, shown, *cells, "none, held constant" if held else "", "", ""))
            continue
        margin, figure, budget, lane, port, mode, corner = overall
        table.append((label, shown, *cells, f"{figure:.1f}", f"``u_lane{lane}/{port}``", f"{mode} {corner}"))
    return table, count, worst


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(str(cell).ljust(width)
                                           for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule,
                      *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--times", required=True, help="lines of tile_budgets.tcl")
    parser.add_argument("--early", required=True, nargs="+",
                        help="earliest arrivals of tile_budgets.tcl, one file a mode and corner")
    parser.add_argument("--minimum", required=True, nargs="+",
                        help="port budgets of tile_min_budgets.tcl, one file a mode and corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    problems = Problems()

    # Inputs of both sides
    try:
        times = read_times(arguments.times)
    except BudgetError as error:
        times = None
        problems.add("times", str(error))
    except OSError as error:
        times = None
        problems.add("times", f"{arguments.times}: {error.strerror}")
    budgets = by_mode_and_corner(arguments.minimum, read_port_budgets, "port budgets", problems)
    early = by_mode_and_corner(arguments.early, read_early, "earliest arrivals", problems)

    # Maximum side
    maximum_table, maximum_worst, pins = None, None, 0
    if times is not None and (MAXIMUM_MODE, times[2]) in budgets:
        header, period, corner, rows = times
        maxima = budgets[MAXIMUM_MODE, corner][1][1]
        maximum_table, maximum_worst = maximum_rows(period, rows, maxima, problems)
        pins = len(rows)

    # Minimum side
    minimum_table, minimum_count, minimum_worst = minimum_rows(early, budgets, problems)

    sources = ([times[0][2:]] if times else []) + [early[key][0][2:] for key in sorted(early)] + \
              [budgets[key][0][2:] for key in sorted(budgets)]
    if maximum_table is None:
        maximum_text = "The maximum side has no table, because its inputs could not be read."
    else:
        maximum_text = rst_table(
            f"Tile port budgets against the top at {times[2]} in functional mode, run {arguments.run}, "
            "in ps from the mean clock at the tile's registers",
            ["Ports", "Direction", "Budget", "Top's worst pin (ps)", "Pin", "Margin"], maximum_table)
    minimum_text = rst_table(
        f"Least margin of each tile input group over its minimum budget at each mode and corner of "
        f"the top, run {arguments.run}, in ps from the early clock of the register that the tile's "
        "budgets count from",
        ["Inputs", "Budget", *(f"{mode} {corner}" for mode in MODES for corner in CORNERS),
         "Earliest arrival", "Least at pin", "Mode, corner"], minimum_table)
    failures = problems.lines()
    text = "\n".join([
        f".. Generated by {SCRIPT} from the port times of flow/reports/tile_budgets.tcl",
        "   and the port budgets of flow/reports/tile_min_budgets.tcl; do not edit.",
        *(f"   Source: {source}" for source in sources),
        "",
        maximum_text,
        "",
        minimum_text,
        "",
        *(["The check failed:", "", *(f"* {failure}" for failure in failures), ""] if failures else []),
    ])
    Path(arguments.out).write_text(text)

    shown = lambda value: "none" if value is None else f"{value:+.1f} ps"
    print(f"tile_budgets: {pins} tile pins, least margin {shown(maximum_worst)}; {minimum_count} tile "
          f"inputs at both modes and corners, least minimum margin {shown(minimum_worst)}; "
          f"written to {arguments.out}")
    for failure in failures:
        print(f"tile_budgets: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
