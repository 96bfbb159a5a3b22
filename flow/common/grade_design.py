#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py: design description of a speed grade
# ----------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes a design description with another core clock period.")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.source).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.source}: {error}")
        return 1

    # The grade changes the core clock's period and target, and nothing else.
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == arguments.port]
    if len(clocks) != 1:
        print(f"FAIL {arguments.source}: {len(clocks)} clocks on port {arguments.port}, expected one")
        return 1
    clock = clocks[0]
    if clock.get("period_ns") is None or clock.get("target_ns") != clock["period_ns"]:
        print(f"FAIL {arguments.source}: clock on {arguments.port} has period {clock.get('period_ns')} "
              f"and target {clock.get('target_ns')}, expected equal numbers")
        return 1
    clock["period_ns"] = arguments.period_ns
    clock["target_ns"] = arguments.period_ns

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {out}, clock on {arguments.port} at {arguments.period_ns:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
