#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py: workload power by group, unit and register
# ----------------------------------------------------------------------

# Power and register change counts both cover the whole workload run (the
# power check's run with -D window_file=signoff/NAME.whole.toml, make
# power-whole), the window on which the project's power goals were set.
# Sign-off's own power is that of the sustained window.

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

SCRIPT = "flow/common/power_breakdown.py"
TILE = "ffe_lane"
TOP = "ffe_array"
LANES = 8
TOLERANCE_MW = 0.001
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

# Bench instance of the array, under which the change monitor prints
DUT = "ffe_array_tb.dut"
LANE = re.compile(r"\.u_lane\d+(\.|$)")

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# Groups go by cell first, then by name, in this order.
FILL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER_CELL = re.compile(r"(SDF|DFF|DHL|DLL)")
GATE_CELL = re.compile(r"ICG")
LOGIC_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
HOLD = r"(eco_)?hold\d+$"
SPARE = r"spare_"

GROUPS = (
    ("fill, decap and tap", lambda name, cell: FILL_CELL.match(cell)),
    ("lane tiles", lambda name, cell: cell == TILE),
    ("spares", lambda name, cell: re.match(SPARE, name)),
    ("hold buffers", lambda name, cell: re.match(HOLD, name)),
    ("clock gates", lambda name, cell: GATE_CELL.match(cell)),
    ("clock tree buffers", lambda name, cell: re.match(r"clkbuf_|clock_|u_clock_mux\.", name)),
    ("registers", lambda name, cell: REGISTER_CELL.match(cell)),
    ("combinational", lambda name, cell: LOGIC_CELL.match(cell)),
)

FILL_NAMES = r"(FILLER|ECO_FILL|TAP_TAPCELL_ROW|PHY_EDGE_ROW)_"

# Units go by instance name, first match.
UNITS = {
    TILE: (
        ("input register and history", r"u_sample_line\."),
        ("coefficient copies", r"u_products\.(coef_copy\[|g_tap\[\d+\]\.(coef_copy\[|u_copy_gate\.))"),
        ("product registers", r"u_products\.product(\[\d+\]|_valid)\$|u_product_gate\."),
        ("multipliers", r"u_products\."),
        ("adder trees", r"g_phase\[\d+\]\.u_adder_tree\.|u_(pair|sum)_gate\."),
        ("slicers", r"g_phase\[\d+\]\.u_slicer\.|u_error_gate\."),
        ("gradient", r"u_gradient(_gate)?\."),
        ("accumulators", r"g_tap\[\d+\]\.u_accum\.|u_acc_gate\."),
        ("register bank", r"u_csr\."),
        ("lane-level logic", r"(_\d+_|\w+(\[\d+\])?\$\w+)$"),
        ("clock tree", r"clkbuf_"),
        ("spares", SPARE),
        ("hold buffers", HOLD),
        ("repair cells", r"(rebuffer|remap|wire)\d+$"),
        ("port buffers", r"(input|output)\d+$|scan_(in|out)_\d+_buffer$"),
        ("fill, decap and tap", FILL_NAMES),
    ),
    TOP: (
        ("receive buffer and decoder", r"u_decoder\."),
        ("register bank", r"u_top_regs\."),
        ("supervisor", r"u_supervisor\."),
        ("statistics", r"u_spine\d+\.u_stats\."),
        ("lane spine", r"u_spine\d+\."),
        ("aligner", r"u_aligner\."),
        ("sample band buffers", r"adc_(data_\d+_\d+|valid_\d+)_port$"),
        ("port buffers", r"\w+_port\d+$|scan_(in|out)_\d+_buffer$"),
        ("clock trunk", r"clock_(root|west|east|tap\d+|head_\w+|delay_\w+)$|u_clock_mux\."),
        ("clock tree", r"clkbuf_"),
        ("reset and top-level logic", r"u_reset_sync\.|_\d+_$|reset\$"),
        ("spares", SPARE),
        ("hold buffers", HOLD),
        ("repair cells", r"(load_slew|rebuffer|max_length|remap|wire)\d+$"),
        ("lane tiles", r"u_lane\d+$"),
        ("fill, decap and tap", FILL_NAMES),
    ),
}

# Pins that drive a net, and cells that pass a clock on unchanged
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PASS = re.compile(r"(BUF|INV|HB\d|CKINV)")


class BreakdownError(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise BreakdownError(f"missing input {path}")
    return Path(path)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_instances(path):
    lines = require(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", *COLUMNS]:
        raise BreakdownError(f"{path}: no header line")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances.append((fields[0], fields[1], [float(value) * 1e3 for value in fields[2:]]))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:60]}'") from None
    return instances


def read_power(path, figure="power_mw"):
    try:
        return float(json.loads(require(path).read_text())["figures"][figure])
    except (KeyError, ValueError, TypeError):
        raise BreakdownError(f"{path}: no {figure} figure") from None


def read_netlist(path):
    """Cell and pin nets of every instance, and the driver of every net."""
    text = require(path).read_text()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    instances, drivers = {}, {}
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
        name = name.lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances, drivers


def clock_gate(name, netlist):
    """The clock gate ahead of a register's clock pin, or None."""
    instances, drivers = netlist
    if name not in instances:
        raise BreakdownError(f"register {name} is not in the netlist")
    net = instances[name][1].get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver]
        if GATE_CELL.match(cell):
            return driver
        if not CLOCK_PASS.match(cell):
            return None
        net = pins.get("A")
    raise BreakdownError(f"clock path of {name} does not end")


def read_changes(path, level):
    """Changed and counted cycles by register group, over all lanes."""
    changes = defaultdict(lambda: [0, 0])
    lines = require(path).read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            owner, group, changed, cycles = fields[0], fields[1], int(fields[3]), int(fields[4])
        except (IndexError, ValueError):
            raise BreakdownError(f"{path}:{number}: cannot read '{line[:60]}'") from None
        if not owner.startswith(DUT):
            raise BreakdownError(f"{path}:{number}: {owner} is not under {DUT}")
        lane = LANE.search(owner)
        if (level == TILE) != bool(lane):
            continue
        relative = owner[lane.end():] if lane else owner[len(DUT) + 1:]
        key = register_group(f"{relative}.{group}".lstrip("."), keep_last=bool(re.match(r"coef\[", group)))
        changes[key][0] += changed
        changes[key][1] += cycles
    if not changes:
        raise BreakdownError(f"{path}: no change counts for {level}")
    return changes


# ----------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------

def register_group(name, keep_last=False):
    """Register bus of an instance, lanes and generate indices folded."""
    parts = re.sub(r"\$.*", "", name).split(".")
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + \
            [parts[-1] if keep_last else re.sub(r"\[\d+\]", "", parts[-1])]
    return re.sub(r"^u_spine\d+\.", "u_spineN.", ".".join(parts))


def classify(instances, level):
    groups, units = defaultdict(lambda: [0.0] * 5), defaultdict(lambda: [0.0] * 5)
    registers = defaultdict(lambda: [0, 0.0, set()])
    for name, cell, power in instances:
        group = next((label for label, rule in GROUPS if rule(name, cell)), None)
        if group is None:
            raise BreakdownError(f"no group for instance {name} ({cell})")
        unit = next((label for label, rule in UNITS[level] if re.match(rule, name)), None)
        if unit is None:
            raise BreakdownError(f"no unit for instance {name} ({cell})")
        for totals in (groups[group], units[unit]):
            totals[:4] = [total + value for total, value in zip(totals, power)]
            totals[4] += 1
        if group == "registers":
            entry = registers[register_group(name)]
            entry[0] += 1
            entry[1] += power[3]
            entry[2].add(name)
    return groups, units, registers


def mw(value):
    return f"{value:.3f}"


def power_rows(totals, order):
    rows = [[label, *map(mw, totals[label][:4]), str(int(totals[label][4]))]
            for label in order if label in totals]
    whole = [sum(totals[label][column] for label in totals) for column in range(5)]
    return rows + [["total", *map(mw, whole[:4]), str(int(whole[4]))]], whole


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return "\n".join([f".. table:: {title}", "", rule, line(header), rule]
                     + [line(row) for row in rows] + [rule, ""])


def register_rows(registers, netlist, changes, level):
    rows = []
    for group, (bits, power, names) in sorted(registers.items(), key=lambda item: -item[1][1]):
        gates = {clock_gate(name, netlist) for name in names}
        gated = "yes" if None not in gates else "no" if gates == {None} else "partly"
        if group not in changes:
            raise BreakdownError(f"no change count for register group {group} of {level}")
        changed, cycles = changes[group]
        rows.append([group, str(bits), gated, mw(power), f"{100.0 * changed / cycles:.1f}"])
    return rows


def coefficient_rows(changes):
    taps = sorted((int(key[5:-1]), key) for key in changes if re.fullmatch(r"coef\[\d+\]", key))
    if not taps or "coef" not in changes:
        raise BreakdownError("no change counts for the coefficients")
    rows = [[str(tap), f"{100.0 * changes[key][0] / changes[key][1]:.2f}"] for tap, key in taps]
    return rows + [["any", f"{100.0 * changes['coef'][0] / changes['coef'][1]:.2f}"]]


def main():
    parser = argparse.ArgumentParser(description="Writes a level's workload power breakdown in reStructuredText.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True, choices=(TILE, TOP))
    parser.add_argument("--run", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--netlist")
    parser.add_argument("--goal-mw", type=float, help="most power of the level's own cells")
    parser.add_argument("--array-goal-mw", type=float, help="most power of the array, its eight tiles included")
    parser.add_argument("--grade", default="", help="suffix of the speed grade's sign-off names, such as _4g25")
    parser.add_argument("--period-ns", required=True, help="core clock period of the grade")
    parser.add_argument("--suffix", default="_whole",
                        help="suffix of the sign-off folders of the whole-run power check (make power-whole)")
    arguments = parser.parse_args()

    signoff = Path(arguments.build) / "signoff" / (arguments.level + arguments.grade + arguments.suffix)
    instances_path = Path(arguments.instances or signoff / "power/instances.tsv")
    netlist_path = Path(arguments.netlist or signoff / "layout/final.v")
    report_path = signoff / "report.json"
    level_name = "tile" if arguments.level == TILE else "top cells"

    try:
        signoff_mw = read_power(report_path)
        groups, units, registers = classify(read_instances(instances_path), arguments.level)
        group_rows, whole = power_rows(groups, [label for label, _ in GROUPS])
        unit_rows, _ = power_rows(units, [label for label, _ in UNITS[arguments.level]])
        if arguments.level == TOP:
            # The power check alone counts no tile power (macro_power_mw 0),
            # so the array adds the tile's own whole-run power eight times.
            tile_mw = read_power(Path(arguments.build) / "signoff" / (TILE + arguments.grade + arguments.suffix) / "report.json")
            signoff_mw -= read_power(report_path, "macro_power_mw")
        if abs(whole[3] - signoff_mw) > TOLERANCE_MW:
            raise BreakdownError(f"total {whole[3]:.4f} mW of {instances_path} differs from sign-off's "
                                 f"{signoff_mw:.4f} mW for the {level_name}")
        changes = read_changes(arguments.changes, arguments.level)
        rows = register_rows(registers, read_netlist(netlist_path), changes, arguments.level)
        taps = coefficient_rows(changes) if arguments.level == TILE else None
    except (BreakdownError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # Tables
    run = arguments.run
    at = f"at TT and {arguments.period_ns} ns over the whole run"
    header = ["Group", "Internal", "Switching", "Leakage", "Total", "Cells"]
    build = Path(arguments.build).absolute()
    show = lambda path: f"build/{Path(path).absolute().relative_to(build)}" \
        if Path(path).absolute().is_relative_to(build) else str(path)
    sources = ", ".join(show(path) for path in (instances_path, report_path, netlist_path, arguments.changes))
    comment = textwrap.wrap(f"Generated by {SCRIPT} from {sources} (make power-breakdown), "
                            f"run {run}. Do not edit.", width=76)
    parts = [".. " + comment[0]] + ["   " + part for part in comment[1:]] + [""]
    parts.append(table(f"Workload power of the {level_name} in mW by group {at}, run {run}", header, group_rows))
    parts.append(table(f"Workload power of the {level_name} in mW by unit {at}, run {run}",
                       ["Unit", *header[1:]], unit_rows))
    if arguments.level == TOP:
        parts.append(f"The array draws {mw(whole[3] + LANES * tile_mw)} mW {at}, the top cells' {mw(whole[3])} mW "
                     f"and {LANES} x {mw(tile_mw)} mW of the tiles.\n")
    parts.append("Changes are counted on the clock from reset release to the end of the workload run. "
                 "A group folded over lanes, phases or taps gives the mean share of its instances.\n")
    parts.append(table(f"Register groups of the {level_name} by workload power, run {run}",
                       ["Register group", "Bits", "Gated", "Power (mW)", "Cycles changed (%)"], rows))
    if taps:
        parts.append(table(f"Coefficient changes per tap in the workload, run {run}",
                           ["Tap", "Cycles changed (%)"], taps))

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))
    print(f"power_breakdown: {out}, {arguments.level} {whole[3]:.3f} mW against sign-off's {signoff_mw:.3f} mW")

    # A missed goal fails only after the tables are written, so that they
    # show where the power went.
    goals = []
    if arguments.goal_mw is not None:
        goals.append((f"the {level_name} draw" if arguments.level == TOP else "the tile draws", whole[3], arguments.goal_mw))
    if arguments.array_goal_mw is not None:
        if arguments.level != TOP:
            print("FAIL --array-goal-mw needs --level ffe_array")
            return 1
        goals.append(("the array draws", whole[3] + LANES * tile_mw, arguments.array_goal_mw))
    failed = 0
    for name, value, goal in goals:
        verdict = "FAIL" if value > goal else "PASS"
        relation = "over" if value > goal else "within"
        print(f"{verdict} {name} {value:.3f} mW, {relation} the goal of {goal:.3f} mW")
        failed |= value > goal
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
