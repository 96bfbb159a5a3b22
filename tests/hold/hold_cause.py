#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_cause.py: hold buffers grouped by the endpoints they serve
# ----------------------------------------------------------------------

import argparse
import json
import re
import statistics
import sys

PS = 1e12


class HoldError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def def_buffers(path, names):
    found = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and names.search(words[1]):
                found.append(words[1])
    if not inside:
        raise HoldError(f"{path} has no COMPONENTS section")
    return found


def session_buffers(prefix):
    buffers = {}
    with open(prefix + ".buffers.tsv") as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise HoldError(f"{prefix}.buffers.tsv line {number} does not parse: {line.strip()}")
            buffers[fields[0]] = fields[2:]
    return buffers


def session_paths(path):
    try:
        with open(path) as text:
            checks = json.load(text)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise HoldError(f"{path} does not parse: {error}")
    return {check["endpoint"]: check for check in checks}


# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------

def clock_gate(clock_path):
    for point in clock_path:
        if point["cell"].startswith("ICG"):
            return point["instance"].removesuffix(".u_icg")
    return None


def branch(gate):
    return "free" if gate is None else "gated"


# The buffers' own cell delays on the path; their input and output
# follow each other in the path's points.
def buffer_delay(points, names):
    total = 0.0
    for before, point in zip(points, points[1:]):
        if names.search(point["instance"]) and point["pin"] == before["instance"] + "/Y":
            total += point["arrival"] - before["arrival"]
    return total * PS


# A tile instance at the top launches and captures at its own pins, on
# the tile's clock, so it stands for its own branch.
def at_tile(point, tile):
    return tile is not None and point["cell"] == tile and point["instance"] != ""


def describe(check, names, tile=None):
    endpoint = check["endpoint"]
    data_path = check["source_path"]
    launch_clock = check.get("source_clock_path")
    capture_clock = check.get("target_clock_path")
    if not capture_clock:
        raise HoldError(f"the hold path to {endpoint} has no capture clock")

    # A port launches at its input delay from the reference register.
    launch = (launch_clock[-1] if launch_clock else data_path[0])["arrival"] * PS
    capture = capture_clock[-1]["arrival"] * PS
    launch_gate = clock_gate(launch_clock) if launch_clock else None
    capture_gate = clock_gate(capture_clock)
    source = "tile" if at_tile(data_path[0], tile) else branch(launch_gate)
    target = "tile" if at_tile(data_path[-1], tile) else branch(capture_gate)

    pin = endpoint.rsplit("/", 1)[1] if "/" in endpoint else None
    end_cell = data_path[-1]["cell"]
    if pin is None:
        origin = source if launch_clock else "port"
        group = f"{origin} to output port"
    elif end_cell.startswith("ICG"):
        group = "scan enable" if pin == "SE" else "clock gate enable"
    elif pin == "SE" or (target == "tile" and pin == "scan_en"):
        group = "scan enable"
    elif not launch_clock:
        kind = "scan input port" if pin == "SI" or (target == "tile" and pin.startswith("scan_in")) else "input port"
        group = f"{kind} to {target}"
    elif pin == "SI" or (target == "tile" and pin.startswith("scan_in")):
        if launch_gate and capture_gate:
            group = "scan link, within one gate" if launch_gate == capture_gate else "scan link, gate to other gate"
        else:
            group = f"scan link, {source} to {target}"
    else:
        group = f"data, {source} to {target}"

    slack = check["slack"] * PS
    delay = buffer_delay(data_path, names)
    return {
        "group": group,
        "launch": launch,
        "capture": capture,
        "skew": capture - launch + check["crpr"] * PS,
        "slack": slack,
        "buffers": delay,
        "without": slack - delay,
        "capture_gate": capture_gate,
    }


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def median(values):
    return statistics.median(values) if values else float("nan")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tile", help="master of the tile instances at this level")
    parser.add_argument("--names", required=True)
    parser.add_argument("--session", action="append", required=True, help="MODE=PREFIX")
    parser.add_argument("--signoff", nargs="+", required=True, help="modes that sign-off times")
    parser.add_argument("--links", required=True, help="MODE=FILE, every scan link's path in one mode")
    parser.add_argument("--nominal-links", required=True, help="the same without derates")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    names = re.compile(args.names)

    # Buffers by name, in the layout and in every session
    layout = sorted(def_buffers(args.layout, names))
    if not layout:
        raise HoldError(f"no component of {args.layout} matches {args.names}")
    sessions = dict(item.split("=", 1) for item in args.session)
    served = None
    for mode, prefix in sessions.items():
        buffers = session_buffers(prefix)
        if sorted(buffers) != layout:
            raise HoldError(f"{mode} found {len(buffers)} hold buffers, {args.layout} holds {len(layout)}")
        if served is None:
            served = buffers
        elif buffers != served:
            raise HoldError(f"{mode} traced other endpoints than {next(iter(sessions))}")

    # Each endpoint goes by the worst of its sign-off modes, and by the
    # layout's constraints where sign-off times none of its paths.
    endpoints = sorted({endpoint for ends in served.values() for endpoint in ends})
    paths = {mode: session_paths(prefix + ".paths.json") for mode, prefix in sessions.items()}
    records = {}
    for endpoint in endpoints:
        timed = [mode for mode in args.signoff if endpoint in paths[mode]]
        if not timed:
            timed = [mode for mode in sessions if mode not in args.signoff and endpoint in paths[mode]]
        if not timed:
            raise HoldError(f"no hold path through a buffer reaches {endpoint} in any mode")
        mode = min(timed, key=lambda name: paths[name][endpoint]["slack"])
        records[endpoint] = describe(paths[mode][endpoint], names, args.tile) | {"modes": timed}

    groups = {}
    for endpoint, record in records.items():
        groups.setdefault(record["group"], {"endpoints": [], "buffers": 0, "modes": set()})
        groups[record["group"]]["endpoints"].append(record)
        groups[record["group"]]["modes"].update(record["modes"])
    for name, ends in served.items():
        kinds = sorted({records[endpoint]["group"] for endpoint in ends})
        group = kinds[0] if len(kinds) == 1 else "several: " + ", ".join(kinds)
        groups.setdefault(group, {"endpoints": [], "buffers": 0, "modes": set()})
        groups[group]["buffers"] += 1

    # Every scan link of the level, buffered or not
    links = {}
    links_mode, links_file = args.links.split("=", 1)
    nominal = session_paths(args.nominal_links)
    for endpoint, check in session_paths(links_file).items():
        if not check.get("source_clock_path") or not endpoint.endswith("/SI"):
            continue
        if endpoint not in nominal:
            raise HoldError(f"{endpoint} has no path in {args.nominal_links}")
        record = describe(check, names, args.tile)
        entry = links.setdefault(record["group"], {"links": 0, "buffered": 0, "skew": [], "nominal": [], "plain": []})
        entry["links"] += 1
        entry["skew"].append(record["skew"])
        entry["nominal"].append(describe(nominal[endpoint], names, args.tile)["skew"])
        if endpoint in records:
            entry["buffered"] += 1
        else:
            entry["plain"].append(record["slack"])

    # Tables
    order = sorted(groups, key=lambda name: (-groups[name]["buffers"], name))
    rows = []
    for name in order:
        ends = groups[name]["endpoints"]
        skews = [record["skew"] for record in ends]
        rows.append([
            name, groups[name]["buffers"], len(ends), "/".join(sorted(groups[name]["modes"])) or "-",
            f"{median([record['launch'] for record in ends]):.1f}",
            f"{median([record['capture'] for record in ends]):.1f}",
            f"{median(skews):.1f}",
            f"{min(skews):.1f} to {max(skews):.1f}" if skews else "-",
            f"{median([record['buffers'] for record in ends]):.1f}",
            f"{min(record['slack'] for record in ends):.1f}" if ends else "-",
            f"{median([record['without'] for record in ends]):.1f}",
        ])
    rows.append(["all", sum(group["buffers"] for group in groups.values()), len(records), "",
                 "", "", f"{median([record['skew'] for record in records.values()]):.1f}", "", "",
                 f"{min(record['slack'] for record in records.values()):.1f}", ""])
    header = ["group", "buffers", "endpoints", "mode", "launch", "capture", "skew", "skew range",
              "buffer delay", "slack", "without"]

    link_rows = []
    for name in sorted(links, key=lambda name: -links[name]["links"]):
        entry = links[name]
        link_rows.append([name, entry["links"], entry["buffered"],
                          f"{100.0 * entry['buffered'] / entry['links']:.0f}%",
                          f"{median(entry['skew']):.1f}", f"{median(entry['nominal']):.1f}",
                          f"{median(entry['plain']):.1f}" if entry["plain"] else "-"])
    link_header = ["scan link", "links", "buffered", "share", "skew", "without derates", "slack unbuffered"]

    eco = sum(1 for name in layout if name.startswith("eco_"))
    lines = [
        f"Hold buffers of {args.level} at {args.corner.upper()}",
        "",
        f"{len(layout)} cells match {args.names} in the netlist and in {args.layout}"
        f" ({len(layout) - eco} from hold repair, {eco} from the timing ECO).",
        "",
        "Times are in ps. launch and capture are median clock arrivals, early at the",
        "launch register (a port at its input delay) and late at the capture register.",
        "skew is capture less launch, less the reconvergence pessimism. slack is the",
        "worst hold slack of the paths through the buffers, and without is the median",
        "of each path's slack less the cell delays of the hold buffers on it. The mode",
        "flow is the layout's own constraints, which time scan_en as data.",
        *([f"A tile instance ({args.tile}) is timed by its Liberty view at its own pins and",
           "counts as a branch of its own (tile). Its clock arrival is taken at its clk pin,",
           "so the tree inside the tile, which the view's arcs hold, is left out of its skew."]
          if args.tile else []),
        "",
        *table(header, rows),
        "",
        f"Every scan link of {args.level} in {links_mode} mode, with its median skew with and without",
        "the derates, and the median slack of the links that have no buffer:",
        "",
        *table(link_header, link_rows),
    ]
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"hold_cause: {len(layout)} buffers, {len(records)} endpoints in {len(groups)} groups, "
          f"worst hold {min(record['slack'] for record in records.values()):.2f} ps")


if __name__ == "__main__":
    try:
        main()
    except (HoldError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
