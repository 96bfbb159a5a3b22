#!/usr/bin/env python3
# ----------------------------------------------------------------------
# change_gds.py: GDS copy with one shape moved or added
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one shape of its top cell changed.")
    parser.add_argument("--change", choices=("move", "add"), required=True,
                        help="move shifts the first shape by one database unit, add puts a small box on its corner")
    parser.add_argument("gds")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # First shape of the lowest layer that holds one
    layer = next((index for index in sorted(layout.layer_indexes()) if not top.shapes(index).is_empty()), None)
    if layer is None:
        print(f"change_gds: no shape in the top cell {top.name} of {arguments.gds}")
        return 1
    shapes = top.shapes(layer)
    shape = next(iter(shapes.each()))
    box = shape.bbox()

    if arguments.change == "move":
        shapes.transform(shape, db.Trans(db.Vector(1, 0)))
    else:
        shapes.insert(db.Box(box.left, box.top, box.left + 100, box.top + 100))

    layout.write(arguments.output)
    info = layout.get_info(layer)
    print(f"change_gds: {arguments.change} at ({box.left * layout.dbu:g}, {box.bottom * layout.dbu:g}) um "
          f"on {info.layer}/{info.datatype} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
