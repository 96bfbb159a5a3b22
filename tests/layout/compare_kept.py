#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_kept.py: outline, pins, grid and spares of two DEFs
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SPARE_PREFIX = "spare_"


class DefError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_sites(paths):
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"no LEF file {path}")
        site = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                sites[site] = (float(words[1]), float(words[3].rstrip(";")))
            elif site and words == ["END", site]:
                site = None
    return sites


def section(text, name, path):
    """Statements of a DEF section as token lists, and its declared count."""
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        return None, 0
    end = re.compile(rf"^END\s+{name}\b", re.M).search(text, start.end())
    if not end:
        raise DefError(f"no END {name} in {path}")
    statements = []
    current = []
    for token in text[start.end():end.start()].split():
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"{name} of {path} ends inside a statement: {' '.join(current[:8])}")
    return statements, int(start.group(1))


def read_point(tokens, index, previous=None):
    """Point ( x y [extension] ) at tokens[index]; '*' repeats the previous coordinate."""
    if tokens[index] != "(":
        raise DefError(f"point expected at '{' '.join(tokens[index:index + 6])}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:close + 1])}'")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"'*' without a previous point at '{' '.join(tokens[index:close + 1])}'")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (point[0], point[1]), extension, close + 1


def read_points(tokens, index):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        point, _, index = read_point(tokens, index, points[-1] if points else None)
        points.append(point)
    return points, index


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_rect(rect, origin, orient):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def segment_rect(start, end, width, extensions):
    """Rectangle of a special wire segment, whose ends are flush unless an extension is given."""
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    first, second = (extension or 0 for extension in extensions)
    if y1 == y2:
        if x1 > x2:
            x1, x2, first, second = x2, x1, second, first
        return (x1 - first, y1 - half, x2 + second, y1 + half)
    if x1 == x2:
        if y1 > y2:
            y1, y2, first, second = y2, y1, second, first
        return (x1 - half, y1 - first, x1 + half, y2 + second)
    raise DefError(f"diagonal wire from {start} to {end}")


# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

class Design:
    def __init__(self, path, sites):
        if not os.path.isfile(path):
            raise DefError(f"no file {path}")
        self.path = path
        self.size = os.path.getsize(path)
        text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise DefError(f"no UNITS DISTANCE MICRONS in {path}")
        self.dbu = int(units.group(1))
        self.outline = {"units": self.dbu}
        self.read_outline(text, sites)
        self.read_pins(text)
        self.read_grid(text)
        self.read_spares(text)

    def micron(self, value):
        return f"{value / self.dbu:.4f}".rstrip("0").rstrip(".")

    def rect_text(self, rect):
        return f"({self.micron(rect[0])} {self.micron(rect[1])})-({self.micron(rect[2])} {self.micron(rect[3])})"

    def read_outline(self, text, sites):
        die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not die:
            raise DefError(f"no DIEAREA in {self.path}")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.outline["die"] = tuple(points)

        core = None
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?[^;]*;", text, re.M):
            name, site, x, y, orient, columns, rows, step_x, step_y = match.groups()
            if site not in sites:
                raise DefError(f"row {name} of {self.path} has site {site}, which no LEF given defines")
            x, y = int(x), int(y)
            columns, rows = int(columns or 1), int(rows or 1)
            step_x, step_y = int(step_x or 0), int(step_y or 0)
            width, height = (round(size * self.dbu) for size in sites[site])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            extent = (x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height)
            core = extent if core is None else (min(core[0], extent[0]), min(core[1], extent[1]),
                                                max(core[2], extent[2]), max(core[3], extent[3]))
            self.outline[f"row {name}"] = (site, x, y, orient, columns, rows, step_x, step_y)
        if core is None:
            raise DefError(f"no ROW in {self.path}")
        self.outline["core"] = core

    def side(self, shapes):
        boxes = [shape[1:] for shape in shapes]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        touched = [edge for edge, hit in (("N", box[3] >= self.die[3]), ("S", box[1] <= self.die[1]),
                                         ("E", box[2] >= self.die[2]), ("W", box[0] <= self.die[0])) if hit]
        return "".join(touched) or "inside"

    def read_pins(self, text):
        statements, declared = section(text, "PINS", self.path)
        if statements is None:
            raise DefError(f"no PINS section in {self.path}")
        if len(statements) != declared:
            raise DefError(f"PINS of {self.path} declares {declared} pins and holds {len(statements)}")
        self.pins = {}
        self.unplaced = []
        for tokens in statements:
            if len(tokens) < 2 or tokens[0] != "-":
                raise DefError(f"bad pin '{' '.join(tokens[:8])}' in {self.path}")
            name = tokens[1]
            ports = [[[], None]]
            index = 2
            while index < len(tokens):
                if tokens[index] != "+":
                    raise DefError(f"pin {name}: unexpected '{tokens[index]}' in {self.path}")
                keyword = tokens[index + 1]
                index += 2
                if keyword == "PORT":
                    if ports[-1][0] or ports[-1][1]:
                        ports.append([[], None])
                elif keyword == "LAYER":
                    layer = tokens[index]
                    index += 1
                    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    first, _, index = read_point(tokens, index)
                    second, _, index = read_point(tokens, index)
                    ports[-1][0].append((layer, min(first[0], second[0]), min(first[1], second[1]),
                                         max(first[0], second[0]), max(first[1], second[1])))
                elif keyword == "POLYGON":
                    layer = tokens[index]
                    index += 1
                    while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    points, index = read_points(tokens, index)
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    ports[-1][0].append((f"{layer} polygon", min(xs), min(ys), max(xs), max(ys)))
                elif keyword == "VIA":
                    via = tokens[index]
                    index += 1
                    if tokens[index] == "MASK":
                        index += 2
                    point, _, index = read_point(tokens, index)
                    ports[-1][0].append((f"via {via}", point[0], point[1], point[0], point[1]))
                elif keyword in PLACEMENTS:
                    point, _, index = read_point(tokens, index)
                    ports[-1][1] = (point, tokens[index])
                    if tokens[index] not in ORIENTS:
                        raise DefError(f"pin {name}: bad orientation '{tokens[index]}' in {self.path}")
                    index += 1
                elif keyword in ("NET", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                    index += 1
                elif keyword == "SPECIAL":
                    pass
                elif keyword == "NETEXPR" or keyword.startswith("ANTENNA") or keyword == "PROPERTY":
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise DefError(f"pin {name}: unknown '+ {keyword}' in {self.path}")

            shapes = []
            for port_shapes, placement in ports:
                if port_shapes and placement is None:
                    self.unplaced.append(name)
                for layer, *rect in port_shapes:
                    shapes.append((layer, *place_rect(rect, *placement)) if placement else (layer, *rect))
            if not shapes:
                self.unplaced.append(name)
                self.pins[name] = ((), "none")
            else:
                self.pins[name] = (tuple(sorted(set(shapes))), self.side(shapes))

    def read_wiring(self, net, tokens, index):
        """One ROUTED, FIXED, COVER or SHIELD wiring up to the next net option."""
        while True:
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            previous = None
            while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                token = tokens[index]
                if token == "(":
                    point, extension, index = read_point(tokens, index, previous[0] if previous else None)
                    if previous is not None:
                        self.wires[(net, layer, segment_rect(previous[0], point, width, (previous[1], extension)))] += 1
                    previous = (point, extension)
                elif token == "MASK":
                    index += 2
                else:
                    if previous is None:
                        raise DefError(f"net {net}: via {token} before any point in {self.path}")
                    index += 1
                    orient = "N"
                    if index < len(tokens) and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if index < len(tokens) and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    x, y = previous[0]
                    for column in range(columns):
                        for row in range(rows):
                            self.vias[(net, f"{token} {orient}", (x + column * step_x, y + row * step_y))] += 1
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def read_grid(self, text):
        statements, declared = section(text, "SPECIALNETS", self.path)
        if statements is None:
            raise DefError(f"no SPECIALNETS section in {self.path}")
        if len(statements) != declared:
            raise DefError(f"SPECIALNETS of {self.path} declares {declared} nets and holds {len(statements)}")
        self.wires = collections.Counter()
        self.vias = collections.Counter()
        for tokens in statements:
            if len(tokens) < 2 or tokens[0] != "-":
                raise DefError(f"bad special net '{' '.join(tokens[:8])}' in {self.path}")
            net = tokens[1]
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise DefError(f"net {net}: unexpected '{' '.join(tokens[index:index + 6])}' in {self.path}")
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    index = self.read_wiring(net, tokens, index)
                elif keyword == "SHIELD":
                    index = self.read_wiring(net, tokens, index + 1)
                elif keyword == "RECT":
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    first, _, index = read_point(tokens, index)
                    second, _, index = read_point(tokens, index, first)
                    self.wires[(net, layer, (min(first[0], second[0]), min(first[1], second[1]),
                                             max(first[0], second[0]), max(first[1], second[1])))] += 1
                elif keyword == "POLYGON":
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    points, index = read_points(tokens, index)
                    self.wires[(net, f"{layer} polygon", tuple(points))] += 1
                elif keyword == "VIA":
                    via = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    orient = "N"
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    points, index = read_points(tokens, index)
                    for point in points:
                        self.vias[(net, f"{via} {orient}", point)] += 1
                elif keyword in ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                    index += 1
                elif keyword == "FIXEDBUMP":
                    pass
                elif keyword == "PROPERTY":
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise DefError(f"net {net}: unknown '+ {keyword}' in {self.path}")

    def read_spares(self, text):
        start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
        end = re.compile(r"^END\s+COMPONENTS\b", re.M).search(text, start.end()) if start else None
        if not end:
            raise DefError(f"no COMPONENTS section in {self.path}")
        body = text[start.end():end.start()]
        count = len(re.findall(r"^\s*-\s", body, re.M))
        if count != int(start.group(1)):
            raise DefError(f"COMPONENTS of {self.path} declares {start.group(1)} instances and holds {count}")

        # Only the spares are split into tokens, which keeps the top's
        # 80,000 instances out of the parse.
        self.spares = {}
        for match in re.finditer(rf"^\s*-\s+({re.escape(SPARE_PREFIX)}\S*)\s+([^;]*);", body, re.M):
            name = match.group(1)
            tokens = match.group(2).split()
            location = None
            for index, token in enumerate(tokens[:-5]):
                if token == "+" and tokens[index + 1] in PLACEMENTS:
                    point, _, after = read_point(tokens, index + 2)
                    if tokens[after] not in ORIENTS:
                        raise DefError(f"spare {name}: bad orientation '{tokens[after]}' in {self.path}")
                    location = (point, tokens[after])
            if name in self.spares:
                raise DefError(f"spare {name} twice in {self.path}")
            self.spares[name] = (tokens[0], location)


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare_maps(reference, current, describe):
    """Equal and differing keys of two maps, with the first few differences described."""
    equal = sum(1 for key in reference if key in current and reference[key] == current[key])
    differences = []
    for key in sorted(set(reference) | set(current), key=str):
        if reference.get(key) != current.get(key):
            differences.append(describe(key, reference.get(key), current.get(key)))
    return equal, differences


def compare_counters(reference, current, describe):
    equal = sum((reference & current).values())
    differences = [f"only in reference: {describe(key)}" for key in sorted((reference - current).elements())]
    differences += [f"only in current:   {describe(key)}" for key in sorted((current - reference).elements())]
    return equal, differences


def main():
    parser = argparse.ArgumentParser(description="Compare the outline, pins, power grid and spare cells of two DEFs.")
    parser.add_argument("reference")
    parser.add_argument("current")
    parser.add_argument("--level", required=True, help="name printed on every line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the rows' sites")
    parser.add_argument("--limit", type=int, default=5, help="differences printed a category")
    arguments = parser.parse_args()
    level = arguments.level

    start = time.monotonic()
    try:
        sites = read_sites(arguments.lef)
        reference = Design(arguments.reference, sites)
        current = Design(arguments.current, sites)
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL kept-layout {level}: {error}")
        return 1
    seconds = time.monotonic() - start

    def outline_text(key, value):
        if value is None:
            return "none"
        if key in ("die", "core"):
            points = value if key == "die" else ((value[0], value[1]), (value[2], value[3]))
            return " ".join(f"({current.micron(x)} {current.micron(y)})" for x, y in points)
        return str(value)

    def pin_text(value):
        if value is None:
            return "none"
        shapes, side = value
        first = shapes[0] if shapes else None
        where = f"{first[0]} {current.rect_text(first[1:])}" if first else "no shape"
        more = f" and {len(shapes) - 1} more shapes" if len(shapes) > 1 else ""
        return f"{where}{more}, side {side}"

    def spare_text(value):
        if value is None:
            return "none"
        master, location = value
        if location is None:
            return f"{master} unplaced"
        (x, y), orient = location
        return f"{master} at ({current.micron(x)} {current.micron(y)}) {orient}"

    categories = []
    categories.append(("outline", len(reference.outline), len(current.outline), *compare_maps(
        reference.outline, current.outline,
        lambda key, a, b: f"{key}: reference {outline_text(key, a)}, current {outline_text(key, b)}")))
    categories.append(("pins", len(reference.pins), len(current.pins), *compare_maps(
        reference.pins, current.pins,
        lambda key, a, b: f"{key}: reference {pin_text(a)}, current {pin_text(b)}")))
    categories.append(("grid wires", sum(reference.wires.values()), sum(current.wires.values()), *compare_counters(
        reference.wires, current.wires, lambda key: f"{key[0]} {key[1]} {current.rect_text(key[2])}"
        if len(key[2]) == 4 else f"{key[0]} {key[1]} {key[2]}")))
    categories.append(("grid vias", sum(reference.vias.values()), sum(current.vias.values()), *compare_counters(
        reference.vias, current.vias,
        lambda key: f"{key[0]} {key[1]} at ({current.micron(key[2][0])} {current.micron(key[2][1])})")))
    categories.append(("spares", len(reference.spares), len(current.spares), *compare_maps(
        reference.spares, current.spares,
        lambda key, a, b: f"{key}: reference {spare_text(a)}, current {spare_text(b)}")))

    failures = []
    for name, reference_count, current_count, equal, differences in categories:
        print(f"kept-layout {level:<9} {name:<10} equal {equal:7d}  differ {len(differences):6d}"
              f"  (reference {reference_count}, current {current_count})")
        for line in differences[:arguments.limit]:
            print(f"    {line}")
        if len(differences) > arguments.limit:
            print(f"    and {len(differences) - arguments.limit} more")
        if differences:
            failures.append(f"{name} differ")
        empty = [side for side, count in (("reference", reference_count), ("current", current_count)) if count == 0]
        if empty:
            failures.append(f"no {name} in {' and '.join(empty)}")

    for design, side in ((reference, "reference"), (current, "current")):
        if design.unplaced:
            failures.append(f"{len(design.unplaced)} pins unplaced or without shape in {side} ({design.unplaced[0]})")
        unplaced = [name for name, (_, location) in design.spares.items() if location is None]
        if unplaced:
            failures.append(f"{len(unplaced)} spares unplaced in {side} ({unplaced[0]})")

    megabytes = (reference.size + current.size) / 1e6
    if failures:
        print(f"FAIL kept-layout {level}: {', '.join(failures)}")
        return 1
    print(f"kept-layout {level}: outline, pins, grid and spares equal, {megabytes:.1f} MB of DEF read in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
