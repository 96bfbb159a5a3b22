#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flatten_def.py: top DEF with every tile's cells and grid
# ----------------------------------------------------------------------
"""Replaces each tile instance of the top's DEF by the tile's cells and
supply wiring, for the supply grid analysis. Signal nets are left out."""

import argparse
import re
import sys

ORIENTS = {
    # orientation: (xx, xy, yx, yy) of x' = xx*x + xy*y, y' = yx*x + yy*y
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTS.items()}


def compose(outer, inner):
    a, b, c, d = ORIENTS[outer]
    e, f, g, h = ORIENTS[inner]
    return NAMES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


class Placement:
    """Maps tile coordinates to die coordinates for one tile instance."""

    def __init__(self, x, y, orient, width, height):
        self.orient = orient
        xx, xy, yx, yy = ORIENTS[orient]
        corners = [(xx * px + xy * py, yx * px + yy * py)
                   for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
        self.dx = x - min(cx for cx, _ in corners)
        self.dy = y - min(cy for _, cy in corners)

    def point(self, x, y):
        xx, xy, yx, yy = ORIENTS[self.orient]
        return xx * x + xy * y + self.dx, yx * x + yy * y + self.dy

    def box(self, x, y, width, height):
        corners = [self.point(px, py) for px, py in ((x, y), (x + width, y), (x, y + height), (x + width, y + height))]
        return min(cx for cx, _ in corners), min(cy for _, cy in corners)


def read_sizes(lef_files, units):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def sections(path):
    """Header lines and the body of each section, by name."""
    header, found, current = [], {}, None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if current is None:
                if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                                          "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                          "FILLS", "SCANCHAINS", "PINPROPERTIES", "STYLES"):
                    current = words[0]
                    found[current] = []
                elif words[:2] != ["END", "DESIGN"]:
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                found[current].append(line)
    return header, found


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []
    if "".join(text).strip():
        raise SystemExit("flatten_def: unterminated statement")


def units_of(header):
    for line in header:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return int(match[1])
    raise SystemExit("flatten_def: no UNITS in the DEF")


def die_of(header):
    for line in header:
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            return [int(value) for value in match.groups()]
    raise SystemExit("flatten_def: no DIEAREA in the DEF")


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(lines):
    for statement in statements(lines):
        match = COMPONENT.match(statement)
        if not match:
            raise SystemExit(f"flatten_def: component not placed: {statement.strip()[:80]}")
        name, master, _, status, x, y, orient = match.groups()
        yield name, master, status, int(x), int(y), orient


def transform_wiring(statement, placement, vias):
    """Moves every point and renames the tile's own vias in one special net."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    out, index, rect = [], 0, False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if "*" in values[:2] and placement.orient not in ("N", "S", "FN", "FS"):
                raise SystemExit("flatten_def: a rotated tile cannot keep '*' points")
            x = int(values[0]) if values[0] != "*" else 0
            y = int(values[1]) if values[1] != "*" else 0
            new_x, new_y = placement.point(x, y)
            out += ["(", values[0] if values[0] == "*" else str(new_x),
                    values[1] if values[1] == "*" else str(new_y), *values[2:], ")"]
            index = end + 1
            continue
        if token in ("RECT", "POLYGON"):
            rect = True
        if token in vias:
            token = vias[token]
        out.append(token)
        index += 1
    if rect:
        raise SystemExit("flatten_def: RECT and POLYGON shapes in a tile's supply nets are not handled")
    return " ".join(out)


def special_net(statement):
    match = re.match(r"\s*-\s+(\S+)", statement)
    body = statement[match.end():].rstrip().rstrip(";")
    routing = body.find("+ ROUTED")
    if routing < 0:
        routing = body.find("+ FIXED")
    use = re.search(r"\+\s+USE\s+(\S+)", body)
    wiring = body[routing:] if routing >= 0 else ""
    wiring = re.sub(r"\+\s+USE\s+\S+", "", wiring)
    return match[1], (use[1] if use else "SIGNAL"), wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--tile", required=True, help="DEF of the tile")
    parser.add_argument("--master", default="ffe_lane", help="tile master in the top DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cell sizes")
    parser.add_argument("--nets", default="VDD VSS", help="supply nets to keep")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top_header, top = sections(arguments.top)
    tile_header, tile = sections(arguments.tile)
    units = units_of(top_header)
    if units_of(tile_header) != units:
        raise SystemExit("flatten_def: the two DEFs have different units")
    tile_die = die_of(tile_header)
    tile_width, tile_height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    if tile_die[:2] != [0, 0]:
        raise SystemExit("flatten_def: the tile's die does not start at the origin")
    sizes = read_sizes(arguments.lef, units)
    supplies = arguments.nets.split()

    # Tile instances
    placements = {}
    top_cells = []
    for name, master, status, x, y, orient in components(top.get("COMPONENTS", [])):
        if master == arguments.master:
            placements[name] = Placement(x, y, orient, tile_width, tile_height)
        else:
            top_cells.append((name, master, status, x, y, orient))
    if not placements:
        raise SystemExit(f"flatten_def: no instance of {arguments.master} in {arguments.top}")

    # Vias, the tile's renamed
    tile_vias = {}
    via_lines = list(top.get("VIAS", []))
    for statement in statements(tile.get("VIAS", [])):
        match = re.match(r"(\s*-\s+)(\S+)", statement)
        tile_vias[match[2]] = "tile_" + match[2]
        via_lines.append(match[1] + "tile_" + match[2] + statement[match.end():])

    # Cells
    cell_lines = [f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n"
                  for name, master, status, x, y, orient in top_cells]
    tile_cells = list(components(tile.get("COMPONENTS", [])))
    missing = sorted({master for _, master, *_ in tile_cells if master not in sizes})
    if missing:
        raise SystemExit(f"flatten_def: no LEF size for {', '.join(missing[:5])}")
    for instance, placement in sorted(placements.items()):
        for name, master, status, x, y, orient in tile_cells:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            new_x, new_y = placement.box(x, y, width, height)
            cell_lines.append(f"    - {instance}/{name} {master} + {status} ( {new_x} {new_y} ) "
                              f"{compose(placement.orient, orient)} ;\n")

    # Supply pins of the top
    pin_lines = []
    for statement in statements(top.get("PINS", [])):
        match = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", statement)
        if match and match[1] in supplies:
            pin_lines.append(statement)

    # Supply wiring of the top and of every tile
    wiring = {net: [] for net in supplies}
    uses = {}
    for statement in statements(top.get("SPECIALNETS", [])):
        net, use, routes = special_net(statement)
        if net in wiring:
            uses[net] = use
            wiring[net].append(routes)
    for statement in statements(tile.get("SPECIALNETS", [])):
        net, use, routes = special_net(statement)
        if net not in wiring or not routes:
            continue
        uses.setdefault(net, use)
        for instance, placement in sorted(placements.items()):
            routes_here = transform_wiring(routes, placement, tile_vias)
            wiring[net].append(re.sub(r"^\+\s+(ROUTED|FIXED)", "NEW", routes_here) if wiring[net] else routes_here)
    for net in supplies:
        if not wiring[net]:
            raise SystemExit(f"flatten_def: no wiring for {net}")

    # Output
    with open(arguments.output, "w") as output:
        for line in top_header:
            if not re.match(r"\s*(ROW|TRACKS|GCELLGRID)\b", line):
                output.write(line)
        output.write(f"VIAS {len(list(statements(via_lines)))} ;\n")
        output.writelines(via_lines)
        output.write("END VIAS\n")
        output.write(f"COMPONENTS {len(cell_lines)} ;\n")
        output.writelines(cell_lines)
        output.write("END COMPONENTS\n")
        output.write(f"PINS {len(pin_lines)} ;\n")
        output.writelines(pin_lines)
        output.write("END PINS\n")
        output.write(f"SPECIALNETS {len(supplies)} ;\n")
        for net in supplies:
            pins = " ( PIN {0} )".format(net) if any(f"NET {net} " in pin for pin in pin_lines) else ""
            first, *rest = wiring[net]
            if not first.lstrip().startswith("+"):
                first = "+ ROUTED " + first.lstrip()
            rest = [re.sub(r"^\s*\+\s+(ROUTED|FIXED)", "NEW", routes) for routes in rest]
            output.write(f"    - {net}{pins} ( * {net} ) + USE {uses.get(net, 'POWER')}\n      {first}\n")
            for routes in rest:
                output.write(f"      {routes.strip()}\n")
            output.write("      ;\n")
        output.write("END SPECIALNETS\n")
        output.write("END DESIGN\n")
    print(f"flatten_def: {len(placements)} tiles of {len(tile_cells)} cells, {len(cell_lines)} cells in all, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
