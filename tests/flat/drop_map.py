#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_map.py: picture of the flat static drop of both rails
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Picture layout in pixels
MARGIN = 12
TITLE_HEIGHT = 24
PANEL_GAP = 20
BAR_GAP = 18
BAR_WIDTH = 14
BAR_LABEL_WIDTH = 40
FONT_SCALE = 2

# Palette indices below the colour levels
BACKGROUND = 0
EMPTY = 1
INK = 2
OVER_LIMIT = 3
FIRST_LEVEL = 4
LEVELS = 200

# Sampled viridis, from 0 to 1 in steps of 0.1
SCALE_COLOURS = ["440154", "482475", "414487", "355f8d", "2a788e", "21918c",
                 "22a884", "44bf70", "7ad151", "bddf26", "fde725"]

GLYPHS = {
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
    "S": [".####", "#....", "#....", ".###.", "....#", "....#", "####."],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#.#.#", "#.#.#"],
    " ": [".....", ".....", ".....", ".....", ".....", ".....", "....."],
}


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"missing input {path} ({error.strerror})")
    if not text.strip():
        raise Failure(f"empty input {path}")
    return text


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_voltages(path, rail):
    lines = read_text(path).splitlines()
    if lines[0] != HEADER:
        raise Failure(f"{rail}: {path} line 1 is not the header '{HEADER}'")
    columns = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 6 or fields[1] != rail:
                raise ValueError
            point = (float(fields[3]), float(fields[4]), float(fields[5]))
            if not all(math.isfinite(value) for value in point):
                raise ValueError
        except ValueError:
            raise Failure(f"{rail}: {path} line {number} does not parse: {line[:80]}")
        columns.append(point)
    if not columns:
        raise Failure(f"{rail}: {path} holds no nodes")
    return np.array(columns).T


def read_floorplan(path):
    units = None
    die = None
    tiles = {}
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"missing input {path} ({error.strerror})")
    with file:
        if os.fstat(file.fileno()).st_size == 0:
            raise Failure(f"empty input {path}")
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+(u_lane\d+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    tiles[name] = (master, int(x), int(y), orient)
    if units is None or die is None or len(die) != 4:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    expected = [f"u_lane{lane}" for lane in range(8)]
    if sorted(tiles) != expected:
        raise Failure(f"{path}: tiles {sorted(tiles)}, expected u_lane0 to u_lane7")
    die = [value / units for value in die]
    return die, {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in tiles.items()}


def read_macro_size(path, master):
    match = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.S)
    if not match:
        raise Failure(f"{path}: no SIZE for MACRO {master}")
    return float(match.group(1)), float(match.group(2))


def read_report(path):
    worst = {}
    for line in read_text(path).splitlines():
        match = re.match(r"(VDD|VSS)\s+(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s*$", line)
        if match:
            worst[(match.group(1), match.group(2))] = float(match.group(3))
    for rail in RAILS:
        if not any(key[0] == rail for key in worst):
            raise Failure(f"{path}: no rows for {rail}")
    return worst


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def make_palette():
    anchors = np.array([[int(code[i:i + 2], 16) for i in (0, 2, 4)] for code in SCALE_COLOURS], float)
    positions = np.linspace(0, 1, len(anchors))
    samples = (np.arange(LEVELS) + 0.5) / LEVELS
    levels = np.stack([np.interp(samples, positions, anchors[:, channel]) for channel in range(3)], axis=1)
    fixed = np.array([[255, 255, 255], [217, 217, 217], [0, 0, 0], [228, 26, 28]], float)
    return np.round(np.vstack([fixed, levels])).astype(np.uint8)


def colour_index(drop, limit):
    index = FIRST_LEVEL + np.clip(np.floor(drop / limit * LEVELS), 0, LEVELS - 1).astype(np.uint8)
    index[drop > limit] = OVER_LIMIT
    return index


def draw_text(image, text, left, top):
    for character in text:
        for row, pattern in enumerate(GLYPHS[character]):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    y = top + row * FONT_SCALE
                    x = left + column * FONT_SCALE
                    image[y:y + FONT_SCALE, x:x + FONT_SCALE] = INK
        left += 6 * FONT_SCALE


def draw_box(image, left, top, right, bottom):
    image[top, left:right + 1] = INK
    image[bottom, left:right + 1] = INK
    image[top:bottom + 1, left] = INK
    image[top:bottom + 1, right] = INK


def write_png(path, image, palette):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), image])
    with open(path + ".new", "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette.tobytes()))
        file.write(chunk(b"tEXt", b"Software\0tests/flat/drop_map.py"))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))
    os.replace(path + ".new", path)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--pixel", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    limit = arguments.supply * arguments.limit / 100

    # Floorplan
    (die_left, die_bottom, die_right, die_top), placements = read_floorplan(arguments.top_def)
    die_width = die_right - die_left
    die_height = die_top - die_bottom
    outlines = {}
    for name, (master, x, y, orient) in sorted(placements.items()):
        width, height = read_macro_size(arguments.tile_lef, master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines[name] = (x, y, x + width, y + height)
    regions = ["spine"] + list(outlines)
    reported = read_report(arguments.report)

    # Worst drop per bin and per region
    columns = math.ceil(die_width / arguments.pixel - 1e-9)
    rows = math.ceil(die_height / arguments.pixel - 1e-9)
    grids = {}
    table = []
    for rail, path in zip(RAILS, (arguments.vdd, arguments.vss)):
        x, y, volts = read_voltages(path, rail)
        drop = arguments.supply - volts if rail == "VDD" else volts

        outside = (x < die_left) | (x > die_right) | (y < die_bottom) | (y > die_top)
        if outside.all():
            raise Failure(f"{rail}: none of the {len(x)} nodes of {path} lies in the die")
        if outside.any():
            raise Failure(f"{rail}: {outside.sum()} of the {len(x)} nodes of {path} lie outside the die")

        column = np.minimum(((x - die_left) / arguments.pixel).astype(int), columns - 1)
        row = np.minimum(((y - die_bottom) / arguments.pixel).astype(int), rows - 1)
        grid = np.full((rows, columns), np.nan)
        np.fmax.at(grid, (row, column), drop)
        grids[rail] = grid

        region = np.zeros(len(x), int)
        for number, (left, bottom, right, top) in enumerate(outlines.values(), start=1):
            region[(x >= left) & (x <= right) & (y >= bottom) & (y <= top)] = number
        for number, name in enumerate(regions):
            inside = region == number
            worst = drop[inside].max() if inside.any() else float("nan")
            table.append((rail, name, worst, inside.sum(), reported.get((rail, name))))
        table.append((rail, "all", drop.max(), len(x), max(value for key, value in reported.items() if key[0] == rail)))

    print(f"{'rail':5} {'region':8} {'worst_mV':>9} {'worst_pct':>9} {'report_mV':>9} {'nodes':>8}")
    for rail, name, worst, count, report in table:
        report_text = f"{report:9.2f}" if report is not None else f"{'-':>9}"
        print(f"{rail:5} {name:8} {worst * 1e3:9.2f} {100 * worst / arguments.supply:9.3f} {report_text} {count:8d}")

    # Agreement with the analysis report
    mismatches = [f"{rail} worst {worst * 1e3:.3f} mV, {report:.2f} mV in {arguments.report}"
                  for rail, name, worst, count, report in table
                  if name == "all" and abs(worst * 1e3 - report) > 0.01 + 1e-9]
    if mismatches:
        raise Failure("; ".join(mismatches))

    # Panels, north up
    scale = (arguments.width - 2 * MARGIN - PANEL_GAP - BAR_GAP - BAR_WIDTH - BAR_LABEL_WIDTH) / (2 * die_width)
    panel_width = round(die_width * scale)
    panel_height = round(die_height * scale)
    width = 2 * MARGIN + 2 * panel_width + PANEL_GAP + BAR_GAP + BAR_WIDTH + BAR_LABEL_WIDTH
    height = 2 * MARGIN + TITLE_HEIGHT + panel_height
    image = np.full((height, width), BACKGROUND, np.uint8)
    panel_top = MARGIN + TITLE_HEIGHT

    source_columns = ((np.arange(panel_width) + 0.5) / panel_width * columns).astype(int)
    source_rows = rows - 1 - ((np.arange(panel_height) + 0.5) / panel_height * rows).astype(int)
    for number, rail in enumerate(RAILS):
        left = MARGIN + number * (panel_width + PANEL_GAP)
        samples = grids[rail][source_rows][:, source_columns]
        panel = np.full(samples.shape, EMPTY, np.uint8)
        filled = ~np.isnan(samples)
        panel[filled] = colour_index(samples[filled], limit)
        image[panel_top:panel_top + panel_height, left:left + panel_width] = panel

        def to_pixel(x, y):
            return (left + round((x - die_left) * scale),
                    panel_top + panel_height - 1 - round((y - die_bottom) * scale))

        for tile_left, tile_bottom, tile_right, tile_top in outlines.values():
            x0, y0 = to_pixel(tile_left, tile_top)
            x1, y1 = to_pixel(tile_right, tile_bottom)
            draw_box(image, x0, y0, x1, y1)
        draw_box(image, left - 1, panel_top - 1, left + panel_width, panel_top + panel_height)
        draw_text(image, rail, left + (panel_width - 18 * FONT_SCALE) // 2, MARGIN)

    # Colour bar from 0 to the limit, one tick a percent of the supply
    bar_left = MARGIN + 2 * panel_width + PANEL_GAP + BAR_GAP
    bar_top = panel_top + 20
    bar_height = panel_height - 20
    levels = (np.arange(bar_height)[::-1] + 0.5) / bar_height * limit
    image[bar_top:bar_top + bar_height, bar_left:bar_left + BAR_WIDTH] = colour_index(levels, limit)[:, None]
    image[panel_top:panel_top + 10, bar_left:bar_left + BAR_WIDTH] = OVER_LIMIT
    draw_box(image, bar_left - 1, bar_top - 1, bar_left + BAR_WIDTH, bar_top + bar_height)
    draw_text(image, "mV", bar_left, MARGIN)
    percents = int(round(arguments.limit))
    for step in range(percents + 1):
        y = bar_top + bar_height - 1 - round(step / percents * (bar_height - 1))
        image[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = INK
        label = f"{step * limit / percents * 1e3:.0f}"
        if all(character in GLYPHS for character in label):
            top = min(max(y - 7, bar_top - 1), bar_top + bar_height - 14)
            draw_text(image, label, bar_left + BAR_WIDTH + 6, top)

    write_png(arguments.output, image, make_palette())
    summary = ", ".join(f"{rail} {worst * 1e3:.2f} mV" for rail, name, worst, count, report in table if name == "all")
    print(f"drop_map: {summary}, scale 0 to {limit * 1e3:.0f} mV, {width} x {height} pixels, wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
