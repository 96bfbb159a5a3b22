#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py: scan links by clock gate, wire and buffers
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys

CLASSES = ["within one gate", "between two gates", "ungated or spare"]
KINDS = {"input", "output", "link", "boundary", "tile"}


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Chains from the netlist walk
# ----------------------------------------------------------------------

def read_chains(path):
    header = {}
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                if len(words) != 2:
                    raise ChainError(f"{path} line {number} does not parse: {line}")
                header[words[0]] = words[1]
                continue
            fields = line.split("\t")
            if fields[0] == "chain":
                continue
            if len(fields) != 8 or not fields[0].isdigit() or fields[1] not in KINDS:
                raise ChainError(f"{path} line {number} does not parse: {line}")
            chain, kind, start, end, start_gate, end_gate, cells, nets = fields
            rows.append({"chain": int(chain), "kind": kind, "from": start, "to": end,
                         "from_gate": start_gate, "to_gate": end_gate,
                         "cells": cells.split(), "nets": nets.split()})
    for key in ("level", "scan_flops", "chains"):
        if key not in header:
            raise ChainError(f"{path} has no {key} line")
    return header, rows


def link_class(row, spares):
    if row["from_gate"] == "-" or row["to_gate"] == "-" or spares.search(row["from"]) or spares.search(row["to"]):
        return "ungated or spare"
    return "within one gate" if row["from_gate"] == row["to_gate"] else "between two gates"


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The statements of one DEF section as token lists
def statements(path, section):
    inside = False
    tokens = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                inside = words[:1] == [section]
                continue
            if words[:2] == ["END", section]:
                return
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []
    if not inside:
        raise ChainError(f"{path} has no {section} section")
    raise ChainError(f"{path} ends inside its {section} section")


# Sum of the routed segments of one net in DEF units. Patches (RECT) and
# vias add no length.
def wire_length(tokens):
    total = 0
    index = 0
    routing = False
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            routing = tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 3 if routing else 2
            last = None
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            last = None
            index += 2
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if word == "VIRTUAL":
                last = None
            index = close + 1
        elif word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = close + 1
        else:
            index += 1
    return total


def read_layout(path, wanted):
    units = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
    if units is None:
        raise ChainError(f"{path} has no UNITS line")

    components = {}
    for tokens in statements(path, "COMPONENTS"):
        name = plain(tokens[1])
        if "PLACED" in tokens or "FIXED" in tokens:
            at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
            components[name] = (tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])

    pins = {}
    for tokens in statements(path, "PINS"):
        name = plain(tokens[1])
        if "LAYER" not in tokens or not ({"PLACED", "FIXED"} & set(tokens)):
            continue
        layer = tokens.index("LAYER")
        x1, y1 = int(tokens[layer + 3]), int(tokens[layer + 4])
        x2, y2 = int(tokens[layer + 7]), int(tokens[layer + 8])
        at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
        pins[name] = (int(tokens[at + 2]) + (x1 + x2) / 2, int(tokens[at + 3]) + (y1 + y2) / 2)

    nets = {}
    for tokens in statements(path, "NETS"):
        name = plain(tokens[1])
        if name not in wanted:
            continue
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            connections.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
            index += 4
        nets[name] = {"connections": connections, "length": wire_length(tokens[index:])}
    return units, components, pins, nets


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("RECT", "POLYGON"):
                    if words[1] == "MASK":
                        words = words[2:]
                    values = [float(value) for value in words[1:]]
                    macro["pins"][pin].extend(zip(values[0::2], values[1::2]))
    return macros


def placed_point(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_position(instance, pin, units, components, pins, macros):
    if instance == "PIN":
        if pin not in pins:
            raise ChainError(f"port {pin} has no placed shape in the DEF")
        return pins[pin]
    if instance not in components:
        raise ChainError(f"{instance} is not placed in the DEF")
    master, x, y, orient = components[instance]
    if master not in macros or pin not in macros[master]["pins"] or not macros[master]["pins"][pin]:
        raise ChainError(f"no LEF shape for pin {pin} of {master}")
    points = macros[master]["pins"][pin]
    centre = ((min(p[0] for p in points) + max(p[0] for p in points)) / 2,
              (min(p[1] for p in points) + max(p[1] for p in points)) / 2)
    width, height = macros[master]["size"]
    local = placed_point(orient, width, height, *centre)
    return x + local[0] * units, y + local[1] * units


# ----------------------------------------------------------------------
# Clock gates in the timing paths
# ----------------------------------------------------------------------

def timed_gates(path):
    try:
        with open(path) as text:
            checks = json.load(text)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise ChainError(f"{path} does not parse: {error}")

    def gate(clock_path):
        for point in clock_path:
            if point["cell"].startswith("ICG"):
                return point["instance"]
        return "-"

    gates = {}
    for check in checks:
        if check["endpoint"].endswith("/SI") and check.get("source_clock_path"):
            gates[check["endpoint"][:-3]] = (gate(check["source_clock_path"]), gate(check["target_clock_path"]))
    return gates


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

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
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--names", required=True, help="hold buffer names")
    parser.add_argument("--spares", required=True, help="spare flop names")
    parser.add_argument("--clock-inverters", required=True, help="pattern of the masters that serve clocks alone")
    parser.add_argument("--links", help="the shift session's scan links, to compare clock gates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    names = re.compile(args.names)
    spares = re.compile(args.spares)
    inverters = re.compile(fnmatch.translate(args.clock_inverters))

    header, rows = read_chains(args.chains)
    level = header["level"]
    chains = sorted({row["chain"] for row in rows})
    if len(chains) != int(header["chains"]):
        raise ChainError(f"{args.chains} holds {len(chains)} chains, the netlist has {header['chains']}")

    # Order, flops and classes of each chain
    failures = []
    summary = {}
    flops = {}
    for chain in chains:
        members = [row for row in rows if row["chain"] == chain]
        if members[0]["from"] != f"scan_in[{chain}]" or members[-1]["to"] != f"scan_out[{chain}]":
            failures.append(f"chain {chain} is not walked from scan_in[{chain}] to scan_out[{chain}]")
        for before, after in zip(members, members[1:]):
            if before["to"] != after["from"]:
                failures.append(f"chain {chain} breaks between {before['to']} and {after['from']}")
        entry = {"flops": 0, "tiles": [], "classes": dict.fromkeys(CLASSES, 0), "spare": 0,
                 "buffers": dict.fromkeys(CLASSES + ["port"], 0), "links": [], "ports": []}
        for row in members:
            if row["kind"] in ("input", "link", "boundary") and row["to_gate"] not in ("port", "tile"):
                if row["to"] in flops:
                    failures.append(f"{row['to']} is on chain {flops[row['to']]} and on chain {chain}")
                flops[row["to"]] = chain
                entry["flops"] += 1
            if row["kind"] == "tile":
                entry["tiles"].append(row["from"].replace("/scan_in", " chain ").replace("[", "").replace("]", ""))
                continue
            held = sum(1 for cell in row["cells"] if names.search(cell))
            if row["kind"] == "link":
                kind = link_class(row, spares)
                entry["classes"][kind] += 1
                entry["buffers"][kind] += held
                entry["links"].append(row)
                if spares.search(row["from"]) or spares.search(row["to"]):
                    entry["spare"] += 1
            else:
                entry["buffers"]["port"] += held
                entry["ports"].append(row)
        summary[chain] = entry

    total_flops = sum(entry["flops"] for entry in summary.values())
    expected = int(header["scan_flops"]) - sum(1 for entry in summary.values() if entry["flops"])
    classed = sum(sum(entry["classes"].values()) for entry in summary.values())
    if total_flops != int(header["scan_flops"]):
        failures.append(f"the chains hold {total_flops} flops, the netlist {header['scan_flops']} scan flops")
    if classed != expected:
        failures.append(f"the link classes sum to {classed}, {level} has {expected} links")
    if failures:
        raise ChainError("\n".join(failures))

    # Timing against the netlist trace
    agreed = None
    if args.links:
        timed = timed_gates(args.links)
        agreed = 0
        for entry in summary.values():
            for row in entry["links"]:
                if row["to"] not in timed:
                    continue
                if timed[row["to"]] != (row["from_gate"], row["to_gate"]):
                    failures.append(f"the link into {row['to']} is clocked by {timed[row['to']]} in the timing "
                                    f"paths and by {(row['from_gate'], row['to_gate'])} in the netlist")
                agreed += 1
        if failures:
            raise ChainError("\n".join(failures[:5]) + f"\n{len(failures)} links disagree on their clock gates")
        if not agreed:
            raise ChainError(f"no scan link of {args.links} is on a chain")

    # Wire of the link and port nets
    wanted = {net for row in rows for net in row["nets"]}
    units, components, pins, nets = read_layout(args.layout, wanted)
    macros = read_lefs(args.lef)
    wire = {}
    for name in wanted:
        if name not in nets:
            raise ChainError(f"scan net {name} is not in {args.layout}")
        net = nets[name]
        if net["length"] == 0:
            raise ChainError(f"scan net {name} has no routing in {args.layout}")
        points = {connection: pin_position(*connection, units, components, pins, macros)
                  for connection in net["connections"]}
        xs = [point[0] for point in points.values()]
        ys = [point[1] for point in points.values()]
        wire[name] = {"routed": net["length"] / units, "hpwl": (max(xs) - min(xs) + max(ys) - min(ys)) / units,
                      "shared": len(net["connections"]) > 2, "points": points}

    # Each net of a path feeds the next cell, and the last one the flop's
    # SI, the tile's scan input or the scan_out port. The scan load's
    # distance to the nearest other pin of its net stands for the branch
    # that the scan connection adds.
    def branch(row, index, name):
        if index < len(row["cells"]):
            load = [connection for connection in wire[name]["points"] if connection[0] == row["cells"][index]]
        elif row["to_gate"] == "port":
            load = [("PIN", row["to"])]
        elif row["to_gate"] == "tile":
            load = [tuple(row["to"].split("/", 1))]
        else:
            load = [(row["to"], "SI")]
        points = wire[name]["points"]
        if len(load) != 1 or load[0] not in points:
            raise ChainError(f"scan net {name} does not reach {load or row['to']} in the DEF")
        here = points[load[0]]
        return min(abs(here[0] - point[0]) + abs(here[1] - point[1])
                   for connection, point in points.items() if connection != load[0]) / units

    def lengths(group):
        routed = sum(wire[net]["routed"] for row in group for net in row["nets"])
        shared = sum(wire[net]["routed"] for row in group for net in row["nets"] if wire[net]["shared"])
        hpwl = sum(wire[net]["hpwl"] for row in group for net in row["nets"])
        branches = sum(branch(row, index, net) for row in group for index, net in enumerate(row["nets"]))
        return routed, shared, hpwl, branches

    # Clock masters off the clock network
    places = ["clock network", "scan link", "scan enable", "data"]
    masters = {}
    with open(args.clock_cells) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["cell", "master", "place"]:
                continue
            if len(fields) != 3 or fields[2] not in places:
                raise ChainError(f"{args.clock_cells} line {number} does not parse: {line.strip()}")
            counts = masters.setdefault(fields[1], dict.fromkeys(places + ["hold"], 0))
            counts[fields[2]] += 1
            if fields[2] != "clock network" and names.search(fields[0]):
                counts["hold"] += 1
    if not masters:
        raise ChainError(f"{args.clock_cells} lists no clock master")

    # Tables
    class_rows, wire_rows, buffer_rows = [], [], []
    tiles = any(entry["tiles"] for entry in summary.values())
    for chain in chains:
        entry = summary[chain]
        links = sum(entry["classes"].values())
        route = [", ".join(entry["tiles"]) or "-"] if tiles else []
        class_rows.append([chain, *route, entry["flops"], links, *entry["classes"].values(), entry["spare"]])
        routed, shared, hpwl, branches = lengths(entry["links"])
        port_routed, _, port_hpwl, _ = lengths(entry["ports"])
        wire_rows.append([chain, f"{routed:.1f}", f"{shared:.1f}", f"{hpwl:.1f}", f"{branches:.1f}",
                          f"{routed / links:.2f}" if links else "-", f"{port_routed:.1f}", f"{port_hpwl:.1f}"])
        buffer_rows.append([chain, *entry["buffers"].values(), sum(entry["buffers"].values())])
    if len(chains) > 1:
        every = [row for entry in summary.values() for row in entry["links"]]
        ports = [row for entry in summary.values() for row in entry["ports"]]
        class_rows.append(["all", *([""] if tiles else []), total_flops, classed,
                           *[sum(entry["classes"][kind] for entry in summary.values()) for kind in CLASSES],
                           sum(entry["spare"] for entry in summary.values())])
        routed, shared, hpwl, branches = lengths(every)
        port_routed, _, port_hpwl, _ = lengths(ports)
        wire_rows.append(["all", f"{routed:.1f}", f"{shared:.1f}", f"{hpwl:.1f}", f"{branches:.1f}",
                          f"{routed / classed:.2f}" if classed else "-", f"{port_routed:.1f}", f"{port_hpwl:.1f}"])
        buffer_rows.append(["all", *[sum(entry["buffers"][kind] for entry in summary.values())
                                     for kind in CLASSES + ["port"]],
                            sum(sum(entry["buffers"].values()) for entry in summary.values())])

    master_rows = []
    for master in sorted(masters, key=lambda name: (not inverters.search(name), name)):
        counts = masters[master]
        master_rows.append([master, "clock inverter" if inverters.search(master) else "tree buffer",
                            *[counts[place] for place in places], counts["hold"]])
    off_tree = sum(counts[place] for counts in masters.values() for place in places[1:])
    off_inverters = sum(counts[place] for master, counts in masters.items() if inverters.search(master)
                        for place in places[1:])

    lines = [
        f"Scan chains of {level}",
        "",
        f"{header['scan_flops']} scan flops in {len(chains)} chains give {classed} links from flop to flop. A link",
        "is within one gate when both flops are clocked through the same clock gate,",
        "between two gates when they are clocked through different ones, and ungated",
        "or spare when either flop hangs on the root clock without a gate or is a",
        "spare flop. A chain that passes through a tile counts the tile's links in the",
        "tile's own record.",
        "",
        *table(["chain", *(["tile"] if tiles else []), "flops", "links", *CLASSES, "of which spare"], class_rows),
        "",
    ]
    if agreed is not None:
        lines += ["The clock gates traced in the netlist agree with those of the shift timing",
                  f"paths on every timed link ({agreed} of {classed}).", ""]
    lines += [
        "Wire of the scan nets in um, as routed (sum of segment lengths in the DEF) and",
        "as half-perimeter of the pins. A link takes every net from a flop's QN to the",
        "next flop's SI, through any buffers. Nets that also feed functional loads are",
        "counted whole, and their share is given. The scan branches are the distances",
        "from each scan load to the nearest other pin of its net, which estimate the",
        "wire that the chain adds to those nets. Port links run from scan_in to the",
        "first flop or tile and from the last one to scan_out.",
        "",
        *table(["chain", "links routed", "on shared nets", "links HPWL", "scan branches", "routed per link",
                "ports routed", "ports HPWL"], wire_rows),
        "",
        f"Hold buffers ({args.names}) on the scan paths, by the class of the link they sit on:",
        "",
        *table(["chain", *CLASSES, "port links", "all"], buffer_rows),
        "",
        "Cells of the clock masters, which are the masters of the buffers on the clock",
        "network and the library's clock inverters, by where they sit. Cells off the",
        "network are on scan links, on the scan_en tree or on functional data. The",
        "tree's masters also serve as ordinary buffers, so most of their cells off the",
        "network are repair and hold buffers, and the last column counts the latter.",
        "",
        *table(["master", "kind", *places, "hold buffers"], master_rows),
        "",
        f"{off_tree} cells of clock masters sit off the clock network, {off_inverters} of them clock inverters.",
    ]
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"scan_chains: {level}, {classed} links, " +
          ", ".join(f"{sum(entry['classes'][kind] for entry in summary.values())} {kind}" for kind in CLASSES) +
          f", {off_inverters} clock inverters off the clock network")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError) as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        sys.exit(1)
