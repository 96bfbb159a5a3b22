#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_budgets.py: tile port budgets against what the top leaves
# ----------------------------------------------------------------------

"""Set the tile's port budgets against the top's timing of every tile port.

Reads the lines of flow/reports/tile_budgets.tcl, groups the ports by
name, and writes a table with, for each group, the budget of the tile's
constraints, the top's worst time at the pins and the margin between
them. An input's arrival must lie within its budget. An output's latest
required time allows a budget of the period less the uncertainty less
that time, which the tile's budget must not undercut.

The minimum side takes the top's earliest arrivals at every tile input in
both modes at SS and FF, and the tile's minimum input budgets read from
its constraints by flow/reports/tile_min_budgets.tcl. The top's arrival
against the clock that its hold check sets at the tile's clk pin, less
the early clock of the register that the tile's budgets count from, must
be no earlier than the budget.

A margin under zero, a line that does not parse, a tile input with no
minimum budget or no arrival, or a group of the budgets that no pin
reaches stops the script with an error.
"""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/reports/tile_budgets.py"
UNCERTAINTY_PS = 28.0

# Tile budgets in ps by port group: constraints/ffe_lane.func.sdc
BUDGETS = (
    ("adc_data, adc_valid", "input", r"adc_", 400.0),
    ("csr_valid, csr_write, csr_addr, csr_wdata", "input", r"csr_", 450.0),
    ("adapt_enable, adapt_load, adapt_shift", "input", r"adapt_", 450.0),
    ("rst_n", "input", r"rst_n$", 450.0),
    ("dec_data, dec_valid", "output", r"dec_", 450.0),
    ("err_abs, err_over, err_valid", "output", r"err_", 450.0),
    ("csr_rdata, csr_rvalid", "output", r"csr_r", 550.0),
)


# Tile input groups of the minimum side: constraints/ffe_lane.func.sdc
MIN_GROUPS = (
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


class BudgetError(Exception):
    pass


def read_times(path):
    header, rows = None, []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            if line == "lane\tport\tdirection\ttime_ps":
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[2] not in ("input", "output"):
                raise BudgetError(f"{path}:{number}: cannot read '{line}'")
            try:
                rows.append((int(fields[0]), fields[1], fields[2], float(fields[3])))
            except ValueError:
                raise BudgetError(f"{path}:{number}: cannot read '{line}'") from None
    if header is None or not rows:
        raise BudgetError(f"{path}: no generated-by line or no ports")
    match = re.search(r"period_ps=([\d.]+)", header)
    if not match:
        raise BudgetError(f"{path}: no period in the generated-by line")
    return header, float(match.group(1)), rows


def budget_rows(period, rows):
    table, worst = [], None
    for label, direction, pattern, budget in BUDGETS:
        times = [(time, lane, port) for lane, port, kind, time in rows
                 if kind == direction and re.match(pattern, port)
                 and not (direction == "input" and pattern == r"csr_" and port.startswith("csr_r"))]
        if not times:
            raise BudgetError(f"no tile pin of the group {label}")
        if direction == "input":
            time, lane, port = max(times)
            margin = budget - time
            shown = f"arrives {time:.1f}"
        else:
            time, lane, port = min(times)
            margin = budget - (period - UNCERTAINTY_PS - time)
            shown = f"needed by {time:.1f}"
        if margin < 0:
            raise BudgetError(f"{label}: budget {budget:.0f} ps undercut by {-margin:.1f} ps at "
                              f"u_lane{lane}/{port}")
        table.append((label, direction, f"{budget:.0f}", shown, f"``u_lane{lane}/{port}``",
                      f"{margin:+.1f}"))
        worst = margin if worst is None else min(worst, margin)
    return table, worst


def header_value(header, key, path):
    match = re.search(rf"\b{key}=(\S+)", header or "")
    if not match:
        raise BudgetError(f"{path}: no {key} in the generated-by line")
    return match.group(1)


def number(field):
    return None if field == "-" else float(field)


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


def read_minimum_budgets(path):
    header, budgets = None, {}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            if line == "port\tbudget_ps\treference_early_ps\treference":
                continue
            fields = line.split("\t")
            try:
                if len(fields) != 4 or fields[0] in budgets:
                    raise ValueError
                budget, reference = number(fields[1]), number(fields[2])
                if (budget is None) != (reference is None):
                    raise ValueError
                budgets[fields[0]] = (budget, reference)
            except ValueError:
                raise BudgetError(f"{path}:{count}: cannot read '{line}'") from None
    if header is None or not budgets:
        raise BudgetError(f"{path}: no generated-by line or no tile inputs")
    return (header_value(header, "mode", path), header_value(header, "corner", path)), header, budgets


def by_mode_and_corner(paths, reader, what):
    found = {}
    for path in paths:
        key, header, content = reader(path)
        if key in found:
            raise BudgetError(f"{path}: a second file of {what} at {key[0]} {key[1]}")
        found[key] = (header, content)
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in found:
                raise BudgetError(f"no {what} at {mode} {corner}")
    return found


def minimum_rows(early, budgets):
    worst_by_group = {label: None for label, _ in MIN_GROUPS}
    problems, count, worst = {}, 0, None

    def problem(kind, order, text):
        problems.setdefault(kind, []).append((order, text))

    for mode in MODES:
        for corner in CORNERS:
            rows = early[mode, corner][1]
            tile = budgets[mode, corner][1]
            ports = set(tile)
            for lane in range(8):
                seen = {port for row_lane, port, *_ in rows if row_lane == lane}
                if seen != ports:
                    missing = sorted(ports - seen) + sorted(seen - ports)
                    problem(("ports", mode, corner), lane, f"u_lane{lane} at {mode} {corner}: the top and "
                            f"the tile differ in the inputs {', '.join(missing[:4])}")
            for lane, port, arrival, early_clock, late_clock, checked in rows:
                label = next((label for label, pattern in MIN_GROUPS if re.match(pattern, port)), None)
                where = f"u_lane{lane}/{port} at {mode} {corner}"
                budget, reference = tile.get(port, (None, None))
                if label is None:
                    problem(("group", port), 0, f"{where}: no group of the minimum budgets")
                    continue
                if budget is None:
                    problem(("budget", label, mode, corner), 0, f"{label}: {where} has no minimum input budget")
                    continue
                if arrival is None and port in HELD_PORTS:
                    continue
                if arrival is None or checked is None:
                    problem(("arrival", label, mode, corner), 0,
                            f"{label}: {where} has no arrival or no hold check at the top")
                    continue
                figure = checked - reference
                margin = figure - budget
                count += 1
                entry = (margin, figure, budget, lane, port, mode, corner)
                if worst_by_group[label] is None or margin < worst_by_group[label][0]:
                    worst_by_group[label] = entry
                worst = margin if worst is None else min(worst, margin)
                if margin < 0:
                    problem(("margin", label), margin, f"{label}: {where} arrives {figure:.1f} ps, "
                            f"{-margin:.1f} ps ahead of its minimum budget of {budget:g} ps")
    table = []
    for label, pattern in MIN_GROUPS:
        entry = worst_by_group[label]
        if entry is None:
            held = any(re.match(pattern, port) for port in HELD_PORTS)
            if not held:
                problem(("empty", label), 0, f"no tile pin of the group {label}")
                continue
            shown = sorted({f"{budgets[key][1][port][0]:g}" for key in budgets
                            for port in budgets[key][1] if re.match(pattern, port)
                            and budgets[key][1][port][0] is not None})
            table.append((label, " / ".join(shown), "none, held constant", "", "", ""))
            continue
        margin, figure, budget, lane, port, mode, corner = entry
        table.append((label, f"{budget:g}", f"{figure:.1f}", f"{margin:+.1f}",
                      f"``u_lane{lane}/{port}``", f"{mode} {corner}"))
    if problems:
        messages = []
        for entries in problems.values():
            order, text = min(entries, key=lambda entry: entry[0])
            messages.append(text + (f" ({len(entries)} pins in all)" if len(entries) > 1 else ""))
        raise BudgetError(*messages)
    return table, count, worst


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
                        help="lines of tile_min_budgets.tcl, one file a mode and corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        header, period, rows = read_times(arguments.times)
        table, worst = budget_rows(period, rows)
        early = by_mode_and_corner(arguments.early, read_early, "earliest arrivals")
        budgets = by_mode_and_corner(arguments.minimum, read_minimum_budgets, "minimum budgets")
        minimum_table, minimum_count, minimum_worst = minimum_rows(early, budgets)
    except (BudgetError, OSError) as error:
        for message in error.args if isinstance(error, BudgetError) else [str(error)]:
            print(f"tile_budgets: FAIL {message}")
        return 1
    sources = [early[key][0][2:] for key in sorted(early)] + [budgets[key][0][2:] for key in sorted(budgets)]
    text = "\n".join([
        f".. Generated by {SCRIPT} from the port times of flow/reports/tile_budgets.tcl",
        f"   and the minimum budgets of flow/reports/tile_min_budgets.tcl; do not edit.",
        f"   Source: {header[2:]}",
        *(f"   Source: {source}" for source in sources),
        "",
        rst_table(f"Tile port budgets against the top at SS, run {arguments.run}, in ps from the "
                  "mean clock at the tile's registers",
                  ["Ports", "Direction", "Budget", "Top's worst pin (ps)", "Pin", "Margin"], table),
        "",
        rst_table(f"Tile minimum input budgets against the top's earliest arrival in both modes at SS "
                  f"and FF, run {arguments.run}, in ps from the early clock of the register that the "
                  "tile's budgets count from",
                  ["Inputs", "Budget", "Earliest arrival", "Margin", "Pin", "Mode, corner"], minimum_table),
        "",
    ])
    Path(arguments.out).write_text(text)
    print(f"tile_budgets: {len(rows)} tile pins, least margin {worst:+.1f} ps; {minimum_count} tile "
          f"inputs at both modes and corners, least minimum margin {minimum_worst:+.1f} ps; "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
