#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_tables.py: pin, clock, power and scan tables for integration
# ----------------------------------------------------------------------

import argparse
import itertools
import json
import re
import sys
import textwrap
from pathlib import Path

SCRIPT = "flow/common/handoff_tables.py"
LEVELS = ("ffe_array", "ffe_lane")
TILE = "ffe_lane"
TOP = "ffe_array"
LEVEL_NAMES = {TOP: "array", TILE: "tile"}
LANES = 8
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
EDGES = ("N", "E", "S", "W")
TABLE_WIDTH = 110

# Lengths in um. A pin touches an edge when its shape ends within the
# tolerance of it. A pin inside the die is named by the side of a routing
# keep-out that lies within reach of it.
EDGE_TOLERANCE = 0.005
KEEPOUT_REACH = 1.0

ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
BUS_BIT = re.compile(r"(.+)\[(\d+)\]")


class TableError(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise TableError(f"missing input {path}")
    return Path(path)


# ----------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES

    def shapes(self):
        """Layer and box in die um of every shape, placed."""
        for port in self.ports:
            if port["place"] is None:
                raise TableError(f"pin {self.name} is not placed")
            x, y, orient = port["place"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [ORIENTS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                yield layer, (x + min(cx for cx, _ in corners), y + min(cy for _, cy in corners),
                              x + max(cx for cx, _ in corners), y + max(cy for _, cy in corners))


class Design:
    def __init__(self, path):
        self.path = require(path)
        text = self.path.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
        if not (units and die and pins):
            raise TableError(f"{path}: no units, die area or pins")
        self.scale = int(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.pins = {}
        for statement in pins.group(1).split(";"):
            if statement.strip():
                pin = self.read_pin(statement.split())
                self.pins[pin.name] = pin
        self.keepouts = []
        blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for layer, *box in re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          blockages.group(1)):
                self.keepouts.append((layer, tuple(int(value) / self.scale for value in box)))

    def read_pin(self, tokens):
        if len(tokens) < 2 or tokens[0] != "-":
            raise TableError(f"{self.path}: cannot read pin statement '{' '.join(tokens[:6])}'")
        pin = Pin(tokens[1])
        clauses = []
        for token in tokens[2:]:
            if token == "+":
                clauses.append([])
            elif clauses:
                clauses[-1].append(token)
            else:
                raise TableError(f"{self.path}: pin {pin.name}: cannot read '{token}'")
        for clause in clauses:
            keyword = clause[0] if clause else ""
            if keyword == "DIRECTION":
                pin.direction = clause[1]
            elif keyword == "USE":
                pin.use = clause[1]
            elif keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "FIXED", "PLACED", "COVER") and not pin.ports):
                pin.ports.append({"shapes": [], "place": None})
            if keyword in ("LAYER", "POLYGON"):
                pin.ports[-1]["shapes"].append((clause[1], self.read_box(clause[2:], pin.name)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = self.read_points(clause[1:], pin.name)[0]
                pin.ports[-1]["place"] = (x, y, clause[-1])
        if not any(port["shapes"] for port in pin.ports):
            raise TableError(f"pin {pin.name} in {self.path} has no layer")
        return pin

    def read_points(self, tokens, name):
        words = [token for index, token in enumerate(tokens)
                 if token not in ("MASK", "SPACING", "DESIGNRULEWIDTH")
                 and (index == 0 or tokens[index - 1] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"))]
        points = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        if not points:
            raise TableError(f"pin {name} in {self.path}: no point in '{' '.join(tokens)}'")
        result = []
        for x, y in points:
            previous = result[-1] if result else (0, 0)
            result.append((previous[0] if x == "*" else int(x) / self.scale,
                           previous[1] if y == "*" else int(y) / self.scale))
        return result

    def read_box(self, tokens, name):
        points = self.read_points(tokens, name)
        return (min(x for x, _ in points), min(y for _, y in points),
                max(x for x, _ in points), max(y for _, y in points))

    def edges(self, box):
        x0, y0, x1, y1 = box
        die_x0, die_y0, die_x1, die_y1 = self.die
        touched = {"N": y1 >= die_y1 - EDGE_TOLERANCE, "E": x1 >= die_x1 - EDGE_TOLERANCE,
                   "S": y0 <= die_y0 + EDGE_TOLERANCE, "W": x0 <= die_x0 + EDGE_TOLERANCE}
        return [edge for edge in EDGES if touched[edge]]

    def place(self, pin):
        """Edge, position along it, layers and centre of a signal pin."""
        shapes = list(pin.shapes())
        layers = sorted({layer for layer, _ in shapes})
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges = self.edges(box)
        if edges:
            edge = edges[0]
            return edge, centre[0] if edge in "NS" else centre[1], layers, centre
        for layer, (kx0, ky0, kx1, ky1) in self.keepouts:
            if layer not in layers:
                continue
            if kx0 <= centre[0] <= kx1:
                if 0 <= box[1] - ky1 <= KEEPOUT_REACH:
                    return "keep-out N", centre[0], layers, centre
                if 0 <= ky0 - box[3] <= KEEPOUT_REACH:
                    return "keep-out S", centre[0], layers, centre
            if ky0 <= centre[1] <= ky1:
                if 0 <= box[0] - kx1 <= KEEPOUT_REACH:
                    return "keep-out E", centre[1], layers, centre
                if 0 <= kx0 - box[2] <= KEEPOUT_REACH:
                    return "keep-out W", centre[1], layers, centre
        return "inside", centre[0], layers, centre


def bit_ranges(bits):
    bits = sorted(set(bits), reverse=True)
    runs = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        if bit == runs[-1][1] - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)


def span(positions):
    low, high = min(positions), max(positions)
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f} to {high:.3f}"


def pin_rows(design):
    groups = {}
    for pin in design.pins.values():
        if pin.supply:
            continue
        edge, position, layers, _ = design.place(pin)
        match = BUS_BIT.fullmatch(pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        key = (edge, base, DIRECTIONS.get(pin.direction, "--"), bit is not None)
        group = groups.setdefault(key, {"bits": [], "layers": set(), "positions": []})
        group["bits"].append(bit)
        group["layers"].update(layers)
        group["positions"].append(position)

    rows = []
    for (edge, base, direction, bus), group in groups.items():
        name = f"{base}[{bit_ranges(group['bits'])}]" if bus else base
        rows.append((edge, min(group["positions"]), 0,
                     [edge, f"``{name}``", str(len(group["bits"])), direction,
                      ", ".join(sorted(group["layers"])), span(group["positions"])]))

    # Supply pins by the edges that their shapes reach
    for pin in design.pins.values():
        if not pin.supply:
            continue
        reach = {}
        for layer, box in pin.shapes():
            for edge in design.edges(box):
                entry = reach.setdefault(edge, {"layers": set(), "positions": set()})
                entry["layers"].add(layer)
                entry["positions"].add(round((box[0] + box[2]) / 2 if edge in "NS" else (box[1] + box[3]) / 2, 3))
        if not reach:
            raise TableError(f"supply pin {pin.name} in {design.path} reaches no edge")
        for edge, entry in reach.items():
            rows.append((edge, min(entry["positions"]), 1,
                         [edge, f"``{pin.name}``", str(len(entry["positions"])), SUPPLY_USES[pin.use],
                          ", ".join(sorted(entry["layers"])), span(entry["positions"])]))

    order = {edge: index for index, edge in enumerate(EDGES)}
    rows.sort(key=lambda row: (order.get(row[0], len(EDGES)), row[0], row[2], row[1]))
    return [row[3] for row in rows]


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def read_fields(path, keys):
    """Leading 'key value' lines of a report, up to its first blank line."""
    fields = {}
    for line in require(path).read_text().splitlines():
        if not line.strip():
            break
        words = line.split()
        fields[words[0]] = words[1:]
    for key in keys:
        if not fields.get(key):
            raise TableError(f"{path}: no {key}")
    return fields


def read_number(path, fields, key):
    try:
        return float(fields[key][0])
    except ValueError:
        raise TableError(f"{path}: {key} is not a number")


def read_figures(path):
    try:
        return json.loads(require(path).read_text())["figures"]
    except (ValueError, KeyError):
        raise TableError(f"{path}: no figures")


def read_clock(path):
    text = require(path).read_text()
    match = re.search(r"^create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+\{?([^\s}\]]+)\}?\]", text, re.M)
    if not match:
        raise TableError(f"{path}: no clock on a port")
    return match.groups()


def read_chains(path):
    lines = require(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "polarity"]:
        raise TableError(f"{path}:1: no header 'chain flops polarity'")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(inverted|same)\s*", line)
        if not match:
            raise TableError(f"{path}:{number}: cannot read '{line.strip()}'")
        chains.append((int(match.group(1)), int(match.group(2)), match.group(3) == "inverted"))
    if [chain for chain, _, _ in chains] != list(range(len(chains))) or not chains:
        raise TableError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

class Sources:
    """Input paths as the tables name them, under build/ for the build."""

    def __init__(self, build):
        self.build = Path(build).resolve()

    def show(self, path):
        path = Path(path)
        try:
            return "build/" + str(path.resolve().relative_to(self.build))
        except ValueError:
            return str(path)


def table(title, header, rows, sources):
    for row in rows:
        if not row[0]:
            raise TableError(f"table '{title}': a row has no first cell")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    if len(rule) > TABLE_WIDTH:
        raise TableError(f"table '{title}' is {len(rule)} characters wide, over {TABLE_WIDTH}")
    comment = textwrap.wrap(f"Generated by {SCRIPT} from {', '.join(sources)} (make handoff-tables). "
                            "Do not edit.", width=76)
    lines = [".. " + comment[0]] + ["   " + part for part in comment[1:]]
    return "\n".join(lines + ["", f".. table:: {title}", ""] + body) + "\n"


def pins_table(design, title, sources):
    rows = pin_rows(design)
    header = ["Edge", "Pin", "Count", "Direction", "Layer", "Position (um)"]
    return table(title, header, rows, [sources.show(design.path)])


def clocks_table(arguments, designs, sources):
    build = Path(arguments.build)
    rows = []
    for level in LEVELS:
        figures_path = build / "signoff" / level / "report.json"
        figures = read_figures(figures_path)
        for mode in MODES:
            sdc = Path(arguments.constraints) / f"{level}.{mode}.sdc"
            clock, port = read_clock(sdc)
            if port not in designs[level].pins:
                raise TableError(f"clock port {port} of {sdc} is not a pin of {designs[level].path}")
            edge, _, layers, (x, y) = designs[level].place(designs[level].pins[port])
            for corner in CORNERS:
                stage = "10_final" if level == TOP else "final"
                report = build / level / "reports" / f"{stage}.clock_{mode}.{corner}.rpt"
                fields = read_fields(report, ["clocks", "latency_min", "latency_mean", "latency_max"])
                if not fields["clocks"][0].endswith(f"{mode}_{corner}"):
                    raise TableError(f"{report}: holds {fields['clocks'][0]}, not {mode} at {corner}")
                key = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    raise TableError(f"{figures_path}: no figure {key}")
                rows.append([LEVEL_NAMES[level], mode, f"``{port}``", ", ".join(layers), edge,
                             f"{x:.3f}, {y:.3f}", corner.upper(),
                             *(f"{read_number(report, fields, field):.1f}"
                               for field in ("latency_mean", "latency_min", "latency_max")),
                             f"{figures[key] * 1e3:.1f}"])
    header = ["Level", "Mode", "Pin", "Layer", "Edge", "Position (um)", "Corner", "Mean", "Min", "Max",
              "Sign-off"]
    shown = [sources.show(designs[level].path) for level in LEVELS] + [
        f"build/{TOP}/reports/10_final.clock_{{func,shift}}.{{ss,tt,ff}}.rpt",
        f"build/{TILE}/reports/final.clock_{{func,shift}}.{{ss,tt,ff}}.rpt",
        "build/signoff/{ffe_array,ffe_lane}/report.json", "constraints/*.{func,shift}.sdc"]
    return table(arguments.clock_title, header, rows, shown)


# Speed grades: name, sign-off suffix, power folder and core period in ns
GRADES = (("5.0 GBd", "", "power", "0.800"), ("4.25 GBd", "_4g25", "power_4g25", "0.941"))


def power_table(arguments):
    build = Path(arguments.build)
    rows = []
    for grade, suffix, folder, period in GRADES:
        results = {}
        for level in LEVELS:
            for corner in CORNERS:
                report = build / level / folder / f"workload.{corner}.rpt"
                if not report.is_file():
                    raise TableError(f"missing corner {corner.upper()} of {level} at {grade}: no {report}")
                text = report.read_text()
                fields = read_fields(report, ["design", "corner", "period_ps", "supply_v", "temperature_c"])
                if fields["design"][0] != level or fields["corner"][0] != corner:
                    raise TableError(f"{report}: holds {fields['design'][0]} at {fields['corner'][0]}")
                if abs(read_number(report, fields, "period_ps") - 1e3 * float(period)) > 0.5:
                    raise TableError(f"{report}: timed at {fields['period_ps'][0]} ps, not {period} ns")
                groups = dict(re.findall(r"^(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)\s*$", text, re.M))
                if set(groups) != {"Total", "Macro"}:
                    raise TableError(f"{report}: no Total or Macro row")

                # The tiles' power is the tile's own figure, so the top counts
                # its cells alone. Its macro row holds only the top wires that
                # tile outputs drive, which sign-off leaves out as well.
                results[level, corner] = {
                    "power": float(groups["Total"]) - float(groups["Macro"]),
                    "supply": read_number(report, fields, "supply_v"),
                    "temperature": read_number(report, fields, "temperature_c"),
                }

        # Sign-off measures the workload at TT only.
        signoff = {}
        for level in LEVELS:
            path = build / "signoff" / (level + suffix) / "report.json"
            figures = read_figures(path)
            if "power_mw" not in figures:
                raise TableError(f"{path}: no figure power_mw")
            signoff[level] = figures["power_mw"]

        for corner in CORNERS:
            tile = results[TILE, corner]
            top = results[TOP, corner]
            if tile["supply"] != top["supply"]:
                raise TableError(f"{corner.upper()}: tile at {tile['supply']} V, top at {top['supply']} V")
            array = top["power"] + LANES * tile["power"]
            reference = "--"
            if corner == "tt":
                for name, value in ((TILE, tile["power"]), (TOP, array)):
                    deviation = 100 * (value / signoff[name] - 1)
                    print(f"handoff_tables: {name}{suffix} at TT {value:.3f} mW, sign-off {signoff[name]:.3f} mW, "
                          f"{deviation:+.2f}%")
                    if abs(deviation) > arguments.power_tolerance:
                        raise TableError(f"{name}{suffix} at TT {value:.3f} mW is {deviation:+.2f}% from "
                                         f"sign-off's {signoff[name]:.3f} mW, over {arguments.power_tolerance}%")
                reference = f"{signoff[TILE]:.2f} / {signoff[TOP]:.2f}"
            rows.append([grade, corner.upper(), f"{tile['supply']:.2f}", f"{tile['temperature']:.0f}",
                         f"{tile['power']:.2f}", f"{top['power']:.2f}", f"{LANES * tile['power']:.2f}",
                         f"{array:.2f}", reference])
    header = ["Grade", "Corner", "Supply (V)", "Temperature (C)", "Tile", "Top cells", f"{LANES} tiles", "Array",
              "Sign-off tile / array"]
    shown = ["build/{ffe_array,ffe_lane}/{power,power_4g25}/workload.{ss,tt,ff}.rpt",
             "build/signoff/{ffe_array,ffe_lane}{,_4g25}/report.json"]
    return table(arguments.power_title, header, rows, shown)


def scan_table(arguments, designs, sources):
    chains = {TOP: read_chains(arguments.chains_array), TILE: read_chains(arguments.chains_tile)}
    tile_chains = len(chains[TILE])
    rows = []
    for level in LEVELS:
        pins = designs[level].pins
        width = len([name for name in pins if BUS_BIT.fullmatch(name) and name.startswith("scan_in[")])
        if width != len(chains[level]):
            raise TableError(f"{level} has {width} scan inputs and {len(chains[level])} chains")
        for chain, flops, inverted in chains[level]:
            for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if name not in pins:
                    raise TableError(f"{level} has no pin {name}")
            if level == TILE:
                contents = "tile logic"
            elif chain < LANES * tile_chains:
                contents = f"``u_lane{chain // tile_chains}`` chain {chain % tile_chains}"
            else:
                contents = "top logic"
            rows.append([LEVEL_NAMES[level], str(chain), f"{flops:,}", "yes" if inverted else "no",
                         f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", contents])
    header = ["Level", "Chain", "Flops", "Inverting", "Input", "Output", "Runs through"]
    shown = [sources.show(arguments.chains_array), sources.show(arguments.chains_tile),
             sources.show(designs[TOP].path), sources.show(designs[TILE].path)]
    return table(arguments.scan_title, header, rows, shown)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

# Grade names of the hand-off checks' logs by sign-off suffix
HANDOFF_GRADES = {"": "5g0", "_4g25": "4g25"}


def handoff_sdc_table(arguments, sources):
    folder = Path(arguments.build) / "checks/handoff_sdc"
    pattern = re.compile(r"^(PASS|FAIL) (\S+) (\S+) (\S+) setup (\S+) ps \(signed off (\S+)\) "
                         r"hold (\S+) ps \(signed off (\S+)\)$")
    rows = []
    paths = []
    for (grade, suffix, _, _), level in itertools.product(GRADES, (TOP, TILE)):
        for mode in ("func", "shift"):
            for corner in ("ss", "tt", "ff"):
                path = require(folder / f"{level}.{mode}.{corner}.{HANDOFF_GRADES[suffix]}.log")
                paths.append(path)
                verdicts = [line for line in path.read_text().splitlines() if line.startswith(("PASS ", "FAIL "))]
                if len(verdicts) != 1:
                    raise TableError(f"{path}: {len(verdicts)} verdict lines, expected one")
                found = pattern.match(verdicts[0])
                if not found:
                    raise TableError(f"{path}: cannot read '{verdicts[0]}'")
                verdict, name, found_mode, found_corner, setup, setup_signed, hold, hold_signed = found.groups()
                if (name, found_mode, found_corner) != (level, mode, corner):
                    raise TableError(f"{path}: verdict of {name} {found_mode} {found_corner}")
                rows.append([grade, "array" if level == TOP else "tile", mode, corner.upper(), setup,
                             setup_signed, hold, hold_signed, verdict.lower()])
    header = ["Grade", "Level", "Mode", "Corner", "Setup", "Signed off", "Hold", "Signed off", "Check"]
    title = f"Hand-off SDC slacks in ps against sign-off, run {arguments.run}"
    return table(title, header, rows, [sources.show(folder) + "/*.log"])


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off tables in reStructuredText.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--chains-array")
    parser.add_argument("--chains-tile")
    parser.add_argument("--def-array")
    parser.add_argument("--def-tile")
    parser.add_argument("--power-tolerance", type=float, default=1.0)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    arguments.chains_array = arguments.chains_array or build / "checks/scan" / TOP / "chains.log"
    arguments.chains_tile = arguments.chains_tile or build / "checks/scan" / TILE / "chains.log"
    arguments.clock_title = f"Clock pins and insertion delay in ps, run {arguments.run}"
    arguments.power_title = f"Workload power in mW by corner, run {arguments.run}"
    arguments.scan_title = f"Scan chains, run {arguments.run}"
    sources = Sources(build)

    try:
        designs = {TOP: Design(arguments.def_array or build / TOP / "final.def"),
                   TILE: Design(arguments.def_tile or build / TILE / "final.def")}
        files = {
            "pins_ffe_array.rst": pins_table(designs[TOP], f"Array pins by edge, run {arguments.run}", sources),
            "pins_ffe_lane.rst": pins_table(designs[TILE], f"Tile pins by edge, run {arguments.run}", sources),
            "clocks.rst": clocks_table(arguments, designs, sources),
            "power.rst": power_table(arguments),
            "scan.rst": scan_table(arguments, designs, sources),
            "handoff_sdc.rst": handoff_sdc_table(arguments, sources),
        }
    except (TableError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (out / name).write_text(text)
        print(f"handoff_tables: {out / name}, {text.count(chr(10))} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
