#!/usr/bin/env python3
"""Wiring that an ECO changed, by net and layer"""

import argparse
import math
import re
import sys


# Read each net's wiring as a set of path elements, the routing of special nets included
def read_nets(path, section):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith(f"{section} "):
                inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                if name is not None:
                    nets[name] = "".join(lines)
                name = match.group(1)
                lines = []
            lines.append(line)
    if name is not None:
        nets[name] = "".join(lines)
    if not inside:
        sys.exit(f"eco wires: {path} has no {section} section")
    return nets


def elements(text):
    wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s", text, maxsplit=1)
    if len(wiring) < 2:
        return set()
    parts = re.split(r"\sNEW\s", wiring[1].split(";")[0])
    return {re.sub(r"\s+", " ", part.strip()) for part in parts if part.strip()}


def connections(text):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\+", text, maxsplit=1)[0]))


# Metal level of a path element: its layer, and for a via the upper metal it reaches
def levels(element):
    found = set()
    match = re.match(r"(M|Pad)(\d*)\b", element)
    if match:
        found.add(int(match.group(2)) if match.group(2) else 10)
    for via in re.findall(r"\b(?:VIA|V)(\d)(\d)\S*", element):
        found.add(int(via[1]))
    return found


# Windows of the sign-off's DRC draw that a path element touches: a grid of about 10 um over the die
def element_points(element):
    points = []
    last = [None, None]
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", element.split(" RECT ")[0]):
        point = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        points.append(point)
        last = point
    rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    if rect and points:
        x, y = points[0]
        points = [[x + int(rect.group(1)), y + int(rect.group(2))], [x + int(rect.group(3)), y + int(rect.group(4))]]
    return points


def element_windows(element, die, columns, rows, units):
    step_x = die[0] / columns
    step_y = die[1] / rows
    points = element_points(element)
    found = set()
    for start, end in zip(points, points[1:] or points):
        steps = max(1, int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / units))
        for index in range(steps + 1):
            x = (start[0] + (end[0] - start[0]) * index / steps) / units
            y = (start[1] + (end[1] - start[1]) * index / steps) / units
            found.add((min(columns - 1, int(x / step_x)), min(rows - 1, int(y / step_y))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--top-level", type=int, required=True, help="highest metal that may change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--windows", help="file for the 10 um DRC windows that the changes touch")
    args = parser.parse_args()

    header = open(args.changed).read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    area = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", header).groups()]
    die = ((area[2] - area[0]) / units, (area[3] - area[1]) / units)
    columns = math.ceil(die[0] / 10.0 - 1e-6)
    rows = math.ceil(die[1] / 10.0 - 1e-6)
    windows = set()
    lengths = {}

    print(f"eco wires: comparing {args.changed} with {args.start}")
    report = []
    faults = 0
    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(args.start, section)
        after = read_nets(args.changed, section)
        for name in sorted(set(before) | set(after)):
            old = before.get(name, "")
            new = after.get(name, "")
            if old == new:
                continue
            removed = elements(old) - elements(new)
            added = elements(new) - elements(old)
            rewired = connections(old) != connections(new)
            touched = set()
            for element in removed | added:
                touched |= levels(element)
                windows |= element_windows(element, die, columns, rows, units)
            for element, sign in [(element, -1) for element in removed] + [(element, 1) for element in added]:
                layer = element.split()[0]
                points = element_points(element) if " RECT " not in element else []
                for start, end in zip(points, points[1:]):
                    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
                    lengths[layer] = lengths.get(layer, 0.0) + sign * length
            high = sorted(level for level in touched if level > args.top_level)
            state = "new" if not old else "rewired" if rewired else "rerouted"
            layers = ",".join(f"M{level}" for level in sorted(touched)) or "none"
            line = f"{section.lower():11s} {name:40s} {state:9s} -{len(removed)} +{len(added)} on {layers}"
            if high:
                faults += 1
                line += f"  ABOVE M{args.top_level}"
            report.append(line)
    wire = ", ".join(f"{layer} {lengths[layer]:+.1f}" for layer in sorted(lengths))
    with open(args.report, "w") as file:
        file.write("\n".join(report) + f"\nwire length added less removed, um: {wire}\n")
    print("\n".join(report))
    print(f"eco wires: wire length added less removed, um: {wire}")
    print(f"eco wires: {len(report)} nets changed, {faults} of them above M{args.top_level}")
    if args.windows:
        with open(args.windows, "w") as file:
            file.write(f"# Written by scripts/eco_wires.py: the {len(windows)} DRC windows of a {columns} by {rows} grid "
                       f"that the changed wiring touches\n")
            for column, row in sorted(windows):
                file.write(f"column {column} row {row}\n")
        print(f"eco wires: the changes touch {len(windows)} DRC windows, listed in {args.windows}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
