#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_gds.py: layout comparison of two GDS files
# ----------------------------------------------------------------------

import argparse
import collections
import os
import sys

import klayout.db as db

# Record types whose data is a modification and an access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}

SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")


def read_layout(path):
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {path}: {str(error).splitlines()[0]}")
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    if layout.cells() == 0 or shapes == 0:
        raise ValueError(f"no layout in {path} ({layout.cells()} cells, {shapes} shapes)")
    return layout, shapes


def records(path):
    """GDS records as (type, bytes), with the data of dated records blanked."""
    data = open(path, "rb").read()
    result = []
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length == 0:
            break
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset} of {path}")
        kind = data[offset + 2]
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        result.append((kind, record))
        offset += length
    return result


def byte_verdict(first, second):
    if open(first, "rb").read() == open(second, "rb").read():
        return "files byte-equal"
    first_records = records(first)
    second_records = records(second)
    if [record for _, record in first_records] != [record for _, record in second_records]:
        return "files differ in bytes"
    dated = collections.Counter(DATED_RECORDS[kind] for kind, _ in first_records if kind in DATED_RECORDS)
    names = " and ".join(f"{count} {name}" for name, count in sorted(dated.items()))
    return f"files byte-equal but for the dates of {names} records"


def compare(first, second):
    """Differences by cell and layer, as counts of shapes and instances."""
    counts = collections.Counter()
    where = {"cell": "", "layer": ""}
    header = []

    def count(kind, side):
        return lambda *_: counts.update([(where["cell"], where["layer"], kind, side)])

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        where["layer"] = ""

    def begin_layer(layer, *_):
        where["layer"] = f"{layer.layer}/{layer.datatype}"

    def end_layer():
        where["layer"] = ""

    diff = db.LayoutDiff()
    diff.on_dbu_differs += lambda a, b: header.append(f"database unit {a:g} against {b:g}")
    diff.on_cell_in_a_only += lambda cell: header.append(f"cell {cell.name} only in first")
    diff.on_cell_in_b_only += lambda cell: header.append(f"cell {cell.name} only in second")
    diff.on_layer_in_a_only += lambda layer: header.append(f"layer {layer.layer}/{layer.datatype} only in first")
    diff.on_layer_in_b_only += lambda layer: header.append(f"layer {layer.layer}/{layer.datatype} only in second")
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_end_layer += end_layer
    diff.on_instance_in_a_only += count("instance", "first")
    diff.on_instance_in_b_only += count("instance", "second")
    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only").add(count(kind, "first"))
        getattr(diff, f"on_{kind}_in_b_only").add(count(kind, "second"))

    equal = diff.compare(first, second, db.LayoutDiff.Verbose)
    lines = list(header)
    for (cell, layer, kind, side), number in sorted(counts.items()):
        lines.append(f"cell {cell:<20} layer {layer or '-':<7} {number:6d} {kind} only in {side}")
    if not equal and not lines:
        lines.append("LayoutDiff reports a difference it does not place")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files by cell, layer and shape.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--limit", type=int, default=40, help="difference lines printed")
    arguments = parser.parse_args()

    try:
        first, shapes = read_layout(arguments.first)
        second, _ = read_layout(arguments.second)
    except ValueError as error:
        print(f"FAIL compare_gds: {error}")
        return 1

    lines = compare(first, second)
    if lines:
        print(f"FAIL compare_gds: {arguments.first} and {arguments.second} differ")
        for line in lines[:arguments.limit]:
            print(f"  {line}")
        if len(lines) > arguments.limit:
            print(f"  and {len(lines) - arguments.limit} more")
        return 1

    tops = " ".join(sorted(cell.name for cell in first.top_cells()))
    print(f"compare_gds: no difference in {first.cells()} cells, {len(list(first.layer_indexes()))} layers, "
          f"{shapes} shapes (top {tops}), {byte_verdict(arguments.first, arguments.second)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
