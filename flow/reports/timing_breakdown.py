#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_breakdown.py: setup slack by path group, from timing_paths.tcl
# ----------------------------------------------------------------------

"""Group the worst setup path of every endpoint and write the table.

Reads the endpoint lines that flow/reports/timing_paths.tcl writes for one
level, puts each endpoint into the first path group whose rule matches,
and writes a reStructuredText table with each group's endpoints, worst
slack, endpoints that fail, endpoints under the margin, total negative
slack, and its worst path split into cell delay (clock-to-output
included), wire delay, input budget, clock skew (launch less capture
arrival), reconvergence credit, setup (or output budget) and
uncertainty. The parts of every line must add up to its slack, and every
endpoint must fall into a group; otherwise the script stops with an
error.
"""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/reports/timing_breakdown.py"
MARGIN_PS = 20.0
TOLERANCE_PS = 0.05
COLUMNS = ("endpoint", "startpoint", "check", "slack_ps", "cell_ps", "wire_ps", "input_ps",
           "launch_ps", "capture_ps", "crpr_ps", "setup_ps", "uncertainty_ps", "arrival_ps",
           "required_ps")

PORT = r"[^./]+(\[\d+\])?$"


def starts(pattern):
    return lambda end, start: re.match(pattern, start)


def ends(pattern):
    return lambda end, start: re.match(pattern, end)


def register(pattern):
    """An endpoint at the D or enable pin of a register whose name matches."""
    return ends(rf"({pattern})[^/]*/[A-Z]+$")


# Path groups by level, first match. Specification section 2.3 gives the
# tile's edges.
GROUPS = {
    "ffe_lane": (
        ("clock gate enables", ends(r".*/ENA$")),
        ("scan inputs in functional mode", ends(r".*/SI$")),
        ("port paths", lambda end, start: re.match(PORT, start) or re.match(PORT, end)),
        ("register bank", register(r"u_csr\.|(shift_in|load_in|enable_in|reset)(\[\d+\])?\$")),
        ("edge 0: input register and history",
         register(r"u_sample_line\.(word|word_valid|history|fill_count)(\[\d+\])?\$")),
        ("edge 0 to 1: broadcast and multipliers",
         register(r"u_products\.product|u_sample_line\.window_sign")),
        ("edge 1 to 2: carry-save pair",
         register(r"g_phase\[\d+\]\.u_adder_tree\.(low|high)_sum|pair_valid|u_gradient\.sign_edge2")),
        ("edge 2 to 3: y and decision",
         register(r"g_phase\[\d+\]\.u_adder_tree\.sum|g_phase\[\d+\]\.u_slicer\.decision|sum_valid"
                  r"|u_gradient\.sign_edge3")),
        ("edge 3 to 4: error",
         register(r"g_phase\[\d+\]\.u_slicer\.error|dec_(valid|data)|u_gradient\.sign_edge4")),
        ("edge 4 to 5: gradient",
         register(r"u_gradient\.gradient|err_(abs|valid|over)|g_phase\[\d+\]\.u_slicer\.over")),
        ("edge 5 to 6: accumulator loop", register(r"g_tap\[\d+\]\.u_accum\.acc")),
        ("edge 6 to 7: copies", register(r"u_products\.g_tap\[\d+\]\.coef_copy")),
    ),
    "ffe_array": (
        ("clock gate enables", ends(r".*/ENA$")),
        ("scan inputs in functional mode", ends(r".*/SI$")),
        ("``cfg_tx_ready`` into the output load enable", starts(r"cfg_tx_ready$")),
        ("``cfg_`` inputs into the receive buffer", starts(r"cfg_rx_")),
        ("``cfg_`` outputs", ends(r"cfg_(tx_|rx_ready)")),
        ("``adc_`` band into the tiles", starts(r"adc_")),
        ("aligner to the ``pcs_`` pins", lambda end, start: re.match(r"pcs_", end)
         or re.match(r"u_aligner\.", end)),
        *((f"spine to tile {lane}", ends(rf"u_lane{lane}/")) for lane in range(8)),
        *((f"spine from tile {lane}", lambda end, start, lane=lane: re.match(rf"u_lane{lane}/", start)
           or re.match(rf"u_spine{lane}\.(lane_read_(data|valid)|decision_(data|valid)"
                       rf"|error_(abs|over|valid))(\[\d+\])?\$", end)) for lane in range(8)),
        ("statistics", register(r"u_spine\d\.u_stats\.")),
        ("supervisor", register(r"u_supervisor\.")),
        ("decoder and bank", register(r"u_decoder\.|u_top_regs\.")),
        ("spine registers", register(r"u_spine\d\.")),
        ("reset and scan", lambda end, start: re.match(r"u_reset_sync\.|reset\$", end)
         or re.match(r"scan_", start) or re.match(r"scan_", end)),
    ),
}


class BreakdownError(Exception):
    pass


def read_paths(path):
    header, rows = None, []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("# generated-by:"):
                header = line
                continue
            fields = line.split("\t")
            if fields[0] == "endpoint":
                if tuple(fields) != COLUMNS:
                    raise BreakdownError(f"{path}:{number}: unknown columns")
                continue
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in COLUMNS[3:]:
                    row[key] = float(row[key])
            except ValueError as error:
                raise BreakdownError(f"{path}:{number}: {error}") from None
            parts = (row["cell_ps"] + row["wire_ps"] + row["input_ps"] + row["launch_ps"]
                     - row["capture_ps"] - row["crpr_ps"] + row["setup_ps"] + row["uncertainty_ps"])
            period = row["required_ps"] - row["capture_ps"] - row["crpr_ps"] + row["setup_ps"] \
                + row["uncertainty_ps"]
            if abs(row["arrival_ps"] - (row["cell_ps"] + row["wire_ps"] + row["input_ps"]
                                        + row["launch_ps"])) > TOLERANCE_PS:
                raise BreakdownError(f"{path}:{number}: delays do not add up to the arrival")
            if abs(period - parts - row["slack_ps"]) > TOLERANCE_PS:
                raise BreakdownError(f"{path}:{number}: parts do not add up to the slack")
            rows.append(row)
    if header is None:
        raise BreakdownError(f"{path}: no generated-by line")
    if not rows:
        raise BreakdownError(f"{path}: no endpoints")
    match = re.search(r"period_ps=([\d.]+)", header)
    if not match:
        raise BreakdownError(f"{path}: no period in the generated-by line")
    return header, float(match.group(1)), rows


def group_rows(level, rows):
    groups = {label: [] for label, _ in GROUPS[level]}
    for row in rows:
        end, start = row["endpoint"], row["startpoint"]
        label = next((label for label, rule in GROUPS[level] if rule(end, start)), None)
        if label is None:
            raise BreakdownError(f"no path group for {start} -> {end}")
        groups[label].append(row)
    return groups


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width)
                                       for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


def breakdown(level, header, period, groups, run, stage):
    summary, split = [], []
    for label, members in groups.items():
        if not members:
            summary.append((label, 0, "--", 0, 0, "0.0"))
            continue
        worst = min(members, key=lambda row: row["slack_ps"])
        failing = sum(1 for row in members if row["slack_ps"] < 0)
        under = sum(1 for row in members if row["slack_ps"] < MARGIN_PS)
        tns = sum(min(row["slack_ps"], 0.0) for row in members)
        summary.append((label, len(members), f"{worst['slack_ps']:+.1f}", failing, under, f"{tns:.1f}"))
        skew = worst["launch_ps"] - worst["capture_ps"]
        split.append((label, f"{worst['cell_ps']:.1f}", f"{worst['wire_ps']:.1f}",
                      f"{worst['input_ps']:.1f}", f"{skew:+.1f}", f"{worst['crpr_ps']:.1f}",
                      f"{worst['setup_ps']:.1f}", f"{worst['uncertainty_ps']:.1f}",
                      f"{worst['slack_ps']:+.1f}", f"``{worst['startpoint']}``",
                      f"``{worst['endpoint']}``"))
    name = "lane tile" if level == "ffe_lane" else "top"
    text = [
        f".. Generated by {SCRIPT} from the endpoint table of flow/reports/timing_paths.tcl;",
        f"   do not edit. Source: {header[2:]}",
        "",
        table(f"Setup at SS by path group, {name}, run {run}, {stage}, period {period:.0f} ps",
              ["Path group", "Endpoints", "Worst ps", "Failing", f"Under {MARGIN_PS:.0f} ps",
               "TNS ps"], summary),
        "",
        table(f"Worst path of each group, {name}, run {run}, in ps: cell delay with clock to "
              "output, wire delay, input budget, skew (launch less capture clock), "
              "reconvergence credit, setup or output budget, uncertainty",
              ["Path group", "Cell", "Wire", "Input", "Skew", "CRPR", "Setup", "Unc.", "Slack",
               "Start", "End"], split),
        "",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--paths", required=True, help="endpoint table of timing_paths.tcl")
    parser.add_argument("--run", required=True, help="run number that the table names")
    parser.add_argument("--stage", default="after clock tree synthesis")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        header, period, rows = read_paths(arguments.paths)
        groups = group_rows(arguments.level, rows)
        text = breakdown(arguments.level, header, period, groups, arguments.run, arguments.stage)
    except (BreakdownError, OSError) as error:
        print(f"timing_breakdown: FAIL {error}")
        return 1
    Path(arguments.out).write_text(text)
    worst = min(row["slack_ps"] for row in rows)
    print(f"timing_breakdown: {arguments.level} {len(rows)} endpoints in "
          f"{sum(1 for members in groups.values() if members)} groups, worst {worst:+.1f} ps, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
