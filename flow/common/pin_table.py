#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py: placed pins of a DEF as a table
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def pins(path):
    found = {}
    name, text = None, ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = PIN.match(line)
            if match:
                name, text = match.group(1), line
            elif name is not None:
                text += line
            if name is not None and text.rstrip().endswith(";"):
                found[name] = text
                name, text = None, ""
    if not inside:
        sys.exit(f"pin_table: {path} has no PINS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="glob patterns of port names")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    for name, text in pins(arguments.def_file).items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ports):
            continue
        layers = LAYER.findall(text)
        placed = PLACED.search(text)
        if len(layers) != 1 or placed is None or placed.group(3) != "N":
            sys.exit(f"pin_table: {name} has {len(layers)} shapes or an orientation other than N")
        layer, x0, y0, x1, y1 = layers[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        rows.append((name, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    if not rows:
        sys.exit("pin_table: no port matches")

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated-by: flow/common/pin_table.py from {arguments.source}\n")
        handle.write("port\tlayer\tx0\ty0\tx1\ty1\n")
        for row in sorted(rows):
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"pin_table: {len(rows)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
