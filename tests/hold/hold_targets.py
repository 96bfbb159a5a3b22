#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_targets.py: hold buffer counts against the release targets
# ----------------------------------------------------------------------

import argparse
import re
import sys


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_counts(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    total = None
    for line in lines:
        match = re.match(r"^(\d+) cells match ", line)
        if match:
            total = int(match.group(1))
            break
    if total is None:
        fail(f"{path}: no count of hold buffers")

    # Hold buffers on the scan paths, by link class, row "all"
    start = next((index for index, line in enumerate(lines)
                  if line.startswith("Hold buffers (") and "on the scan paths" in line), None)
    if start is None:
        fail(f"{path}: no table of hold buffers on the scan paths")
    header = lines[start + 2].split() if start + 2 < len(lines) else []
    if header[:1] != ["chain"]:
        fail(f"{path}:{start + 3}: cannot read the table header")
    for number, line in enumerate(lines[start + 4:], start + 5):
        fields = line.split()
        if not fields:
            break
        if fields[0] != "all":
            continue
        try:
            within, between, ungated, ports, everything = (int(value) for value in fields[1:6])
        except ValueError:
            fail(f"{path}:{number}: cannot read {line!r}")
        if within + between + ungated + ports != everything:
            fail(f"{path}:{number}: the classes do not sum to {everything}")
        return total, within + between + ungated
    fail(f"{path}: no row 'all' in the table of hold buffers on the scan paths")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "TABLE", "TOTAL_LIMIT", "SCAN_LIMIT"),
                        help="a limit of '-' is not checked")
    arguments = parser.parse_args()

    failures = 0
    for name, path, total_limit, scan_limit in arguments.level:
        total, scan = read_counts(path)
        for what, count, limit in (("hold buffers", total, total_limit),
                                   ("hold buffers on scan links", scan, scan_limit)):
            if limit == "-":
                print(f"hold_targets: {name} {count} {what}")
                continue
            verdict = "within" if count <= int(limit) else "over"
            print(f"hold_targets: {name} {count} {what}, {verdict} the target of {limit}")
            if count > int(limit):
                print(f"FAIL {name} has {count} {what}, more than {limit}")
                failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
