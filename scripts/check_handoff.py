#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time
import tomllib

import handoff_sdc

# Top ports by edge, from the specification's port table
TOP_PORTS = {
    "clk": ("input", 1, "south"),
    "rst_n": ("input", 1, "west"),
    "fetch_valid": ("input", 1, "west"),
    "fetch_addr": ("input", 50, "west"),
    "fetch_ready": ("output", 1, "west"),
    "pred_valid": ("output", 1, "west"),
    "pred_taken": ("output", 8, "west"),
    "pred_meta": ("output", 176, "west"),
    "upd_valid": ("input", 1, "west"),
    "upd_data": ("input", 72, "west"),
    "upd_ready": ("output", 1, "west"),
    "axi_rst_n": ("input", 1, "south"),
    "axi_awvalid": ("input", 1, "south"),
    "axi_awaddr": ("input", 12, "south"),
    "axi_awready": ("output", 1, "south"),
    "axi_wvalid": ("input", 1, "south"),
    "axi_wdata": ("input", 32, "south"),
    "axi_wstrb": ("input", 4, "south"),
    "axi_wready": ("output", 1, "south"),
    "axi_bvalid": ("output", 1, "south"),
    "axi_bresp": ("output", 2, "south"),
    "axi_bready": ("input", 1, "south"),
    "axi_arvalid": ("input", 1, "south"),
    "axi_araddr": ("input", 12, "south"),
    "axi_arready": ("output", 1, "south"),
    "axi_rvalid": ("output", 1, "south"),
    "axi_rdata": ("output", 32, "south"),
    "axi_rresp": ("output", 2, "south"),
    "axi_rready": ("input", 1, "south"),
    "axi_phase": ("output", 1, "south"),
    "sensor_alarm": ("output", 1, "south"),
    "scan_en": ("input", 1, "south"),
    "scan_in": ("input", 16, "south"),
    "scan_out": ("output", 16, "south"),
}

# Bank ports, from the specification's bank port table
BANK_PORTS = {
    "clk": ("input", 1), "rst_n": ("input", 1), "scan_en": ("input", 1), "scan_in": ("input", 2),
    "scan_out": ("output", 2), "lk_valid": ("input", 1), "lk_bim_index": ("input", 10),
    "lk_row": ("input", 28), "lk_tag": ("input", 44), "rs_valid": ("output", 1), "rs_taken": ("output", 8),
    "rs_meta": ("output", 88), "up_valid": ("input", 1), "up_data": ("input", 60), "up_credit": ("output", 1),
    "pf_valid": ("input", 1), "pf_group": ("input", 5), "pf_hcount": ("input", 3), "pf_new_slot": ("input", 5),
    "pf_new_gen": ("input", 8), "pf_old_valid": ("input", 1), "pf_old_slot": ("input", 5),
    "pf_old_gen": ("input", 8), "fill_done": ("output", 1), "stall_req": ("output", 1),
    "init_done": ("output", 1),
}

# Pin edges and layers of each level. The top's layers are those of "Top
# floorplan, clock and power grid", section Pins. A bank's pins face the spine
# from its south edge in its own frame, since the north row is placed R0.
#
# Access gives the layers, counted from a pin's own, on which a router must
# reach it. The core reaches the top's signal pins from outside the outline on
# their own layer, and its bumps land on the M9 supply pins. The top's router
# reaches a bank's signal pins on M5 and from M6, and its M6 supply pins from
# the M7 straps. It reaches the sensor's signal pins like a bank's, and its M4
# supply bars only from M5, since M1 to M4 are blocked over the sensor.
LEVELS = {
    "top": {"design": "bpu", "edges": {"west": "M4", "south": "M5"}, "supply_layer": "M9",
            "obstruction_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
            "access": {"signal": (0,), "supply": ()}},
    "bank": {"design": "bpu_bank", "edges": {"south": "M5"}, "supply_layer": "M6",
             "obstruction_layers": ["M1", "M2", "M3", "M4", "M5", "M6"],
             "access": {"signal": (0, 1), "supply": (0, 1)}},
    "sensor": {"design": "droop_sensor", "edges": None, "supply_layer": "M4", "obstruction_layers": [],
               "access": {"signal": (0, 1), "supply": (1,)}},
}

# Nominal conditions of each Liberty corner
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# Share of a bank's height where M6 must stay open for the core's bus
M6_FREE_SHARE = 1 / 3

# Corner of each check against the sign-off, since the delivered constraints give their -max
# figures at SS and their -min figures at FF
SLACK_CHECKS = (("ss", "setup", "max"), ("ff", "hold", "min"))

MODES = ("func", "shift")

# Speed grades and the constraints of each mode at each, by the name that follows the design's
GRADES = {"850": {"func": "func", "shift": "shift"}, "900": {"func": "func_900", "shift": "shift"}}

# Agreement of every delivered port slack, and of the delivered reference arrival, with the
# sign-off's, in ps
AGREEMENT = 5.0

# Levels whose Liberty cell is also timed alone against the sign-off. The top's constraints name
# pins inside it, which its Liberty cell lacks.
LIBERTY_LEVELS = ("bank",)

# Timing sessions of a level: its delivered netlist, its delivered Liberty cell, and the bank's
# Liberty cell that the top was signed off with, by the suffix of their files
SESSION_SUFFIXES = {"netlist": "", "liberty": "_liberty", "signed": "_signed"}

# Names of the spare cells, which a metal-only change may take
SPARE_PREFIX = "spare_"

# Timing sessions that run at once
PARALLEL_SESSIONS = 10

# Kit Liberty of the cells, in every flavor that a layout may use
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CELL_FLAVORS = ("LVT", "RVT", "SLVT")

# SRAM masters of the bank, whose kit Liberty serves every corner
SRAM_MASTERS = ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")

# A reference register and its arrivals in the header of the delivered constraints
REFERENCE_LINE = re.compile(r"#\s+(\S+) at (SS|FF): (\S+) (-?[\d.]+) ps early and (-?[\d.]+) ps late, .*?; "
                            r"sign-off (\S+) (-?[\d.]+) ps early and (-?[\d.]+) ps late")

# Agreement of a reference arrival with the sign-off's, in ps. The header gives early and late to
# a thousandth of a ps and the sign-off their mean to a thousandth too.
ARRIVAL_TOLERANCE = 0.002

# Time allowed for one timing session, in seconds
SESSION_LIMIT = 1800

# Ports shown with a failed comparison
SHOWN = 5

class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def progress(text):
    print(f"handoff: {text}", flush=True)


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ParseError(f"{path} is missing")
    return path.read_text(errors="strict")


# Verilog ports

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_declaration(words, path):
    match = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)",
                         words, re.S)
    if not match:
        raise ParseError(f"{path}: cannot read the port declaration '{words.strip()}'")
    direction, msb, lsb, names = match.groups()
    msb = None if msb is None else int(msb)
    lsb = None if lsb is None else int(lsb)
    result = []
    for name in names.split(","):
        name = name.strip().lstrip("\\").strip()
        if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
            raise ParseError(f"{path}: cannot read the port name '{name}'")
        result.append((name, direction, msb, lsb))
    return result


def netlist_ports(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*(#\s*\(.*?\)\s*)?\(", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {module}")
    end = text.find(");", match.end())
    if end < 0:
        raise ParseError(f"{path}: the port list of {module} does not end")
    header = [item.strip() for item in text[match.end():end].split(",") if item.strip()]
    declarations = []
    if header and re.match(r"(input|output|inout)\b", header[0]):
        current = None
        for item in header:
            if re.match(r"(input|output|inout)\b", item):
                current = parse_declaration(item, path)[0]
                declarations.append(current)
            elif current is None:
                raise ParseError(f"{path}: cannot read the port '{item}'")
            else:
                name = item.lstrip("\\").strip()
                declarations.append((name, current[1], current[2], current[3]))
    else:
        names = {item.lstrip("\\").strip() for item in header}
        body_end = text.find("endmodule", end)
        for statement in text[end + 2:body_end].split(";"):
            statement = statement.strip()
            if re.match(r"(input|output|inout)\b", statement):
                declarations.extend(parse_declaration(statement, path))
        declared = {name for name, *_ in declarations}
        if names != declared:
            raise ParseError(f"{path}: ports without a direction: {', '.join(sorted(names - declared))}")
    ports = {}
    widths = {}
    for name, direction, msb, lsb in declarations:
        widths[name] = (direction, 1 if msb is None else abs(msb - lsb) + 1)
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports, widths


# LEF abstract

def parse_lef(path):
    lines = read_text(path).splitlines()
    macro = None
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.rstrip(";").split()
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if words[0] == "UNITS":
                state = "units"
            elif words[0] == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second MACRO")
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise ParseError(f"{where}: cannot read '{line}'")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise ParseError(f"{where}: cannot read '{line}'")
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                state = "port"
                layer = None
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise ParseError(f"{where}: cannot read '{line}'")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                try:
                    rect = tuple(float(value) for value in words[1:])
                except ValueError:
                    raise ParseError(f"{where}: cannot read '{line}'") from None
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise ParseError(f"{where}: cannot read '{line}'")
        else:
            raise ParseError(f"{where}: text after END LIBRARY")
    if macro is None or macro["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    if state != "done":
        raise ParseError(f"{path}: ends inside a section or without END LIBRARY")
    return macro


# Liberty

# Read the library as nested groups of attributes
def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))',
                       re.S)
    stack = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}: cannot read the Liberty text near line {line}")
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "argument": match.group(2).strip().strip('"'), "attributes": {},
                     "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(3):
            if not stack:
                raise ParseError(f"{path}: an attribute outside every group")
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            if not stack:
                raise ParseError(f"{path}: a statement outside every group")
            stack[-1]["attributes"].setdefault(match.group(5), match.group(6))
        else:
            if not stack:
                raise ParseError(f"{path}: an unmatched closing brace")
            group = stack.pop()
            if not stack:
                return group
    raise ParseError(f"{path}: the library group does not end")


def parse_liberty(path, cell_name):
    library = liberty_groups(read_text(path), path)
    types = {}
    for group in library["children"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            try:
                types[group["argument"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ParseError(f"{path}: bus type {group['argument']} has no bit range") from None
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["argument"] == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0]["children"]:
        if group["kind"] == "pin":
            pins[group["argument"]] = group["attributes"].get("direction")
        elif group["kind"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise ParseError(f"{path}: bus {group['argument']} has no known bus type")
            direction = group["attributes"].get("direction")
            for bit in expand(group["argument"], *types[bus_type]):
                pins[bit] = direction
            for child in group["children"]:
                if child["kind"] == "pin":
                    name = child["argument"]
                    if not name.startswith(group["argument"] + "["):
                        name = f"{group['argument']}[{name}]"
                    pins[name] = child["attributes"].get("direction", direction)
    delays = []
    for group in walk(cells[0]):
        if group["kind"] in ("cell_rise", "cell_fall"):
            values = group["attributes"].get("values")
            if values is None:
                raise ParseError(f"{path}: a delay table without values")
            delays.extend(float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values))
    attributes = library["attributes"]
    try:
        nominal = (float(attributes["nom_voltage"]), float(attributes["nom_temperature"]))
    except (KeyError, ValueError):
        raise ParseError(f"{path}: no nominal voltage and temperature") from None
    return {"pins": pins, "nominal": nominal, "delays": delays, "name": library["argument"],
            "time_unit": attributes.get("time_unit")}


def walk(group):
    for child in group["children"]:
        yield child
        yield from walk(child)


# Geometry

def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def open_spans(low, high, rects):
    spans = sorted((max(rect[1], low), min(rect[3], high)) for rect in rects if rect[3] > low and rect[1] < high)
    result = []
    last = low
    for start, end in spans:
        if start > last + 1e-6:
            result.append((last, start))
        last = max(last, end)
    if high > last + 1e-6:
        result.append((last, high))
    return result


# Technology rules

# Routing layers in order, each with its spacing table as (run lengths, [(width, spacings)])
def parse_tech(path):
    text = read_text(path)
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        body = re.sub(r'PROPERTY\s+\S+\s+"[^"]*"\s*;', "", body, flags=re.S)
        body = re.sub(r"#[^\n]*", "", body)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*?)\s*;", body, re.S)
        if table:
            words = table.group(1).split()
            try:
                first = words.index("WIDTH")
                lengths = [float(word) for word in words[:first]]
                rows = []
                for row in " ".join(words[first:]).split("WIDTH")[1:]:
                    values = [float(word) for word in row.split()]
                    if len(values) != len(lengths) + 1:
                        raise ValueError
                    rows.append((values[0], values[1:]))
            except ValueError:
                raise ParseError(f"{path}: cannot read the spacing table of {name}") from None
        else:
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if not spacing:
                raise ParseError(f"{path}: routing layer {name} has no spacing")
            lengths, rows = [0.0], [(0.0, [float(spacing.group(1))])]
        layers.append((name, (lengths, rows)))
    if not layers:
        raise ParseError(f"{path}: no routing layer")
    return {"order": [name for name, _ in layers], "tables": dict(layers)}


# Spacing that a layer asks between two shapes, from the row of the wider one and
# the column of their run length (LEF counts a row or column when the value exceeds it)
def required_spacing(table, width, run):
    lengths, rows = table
    values = rows[0][1]
    for row_width, row_values in rows:
        if width > row_width + 1e-9:
            values = row_values
    spacing = values[0]
    for length, value in zip(lengths, values):
        if run > length + 1e-9:
            spacing = value
    return spacing


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5, 0.0
    if dx > 0:
        return dx, min(a[3], b[3]) - max(a[1], b[1])
    return dy, min(a[2], b[2]) - max(a[0], b[0])


# Pin access: no obstruction on the layers that must reach a pin overlaps it or stands
# nearer than that layer's spacing, taken for the wider of the two and their run length
def check_pin_access(report, level, macro, tech, access):
    order = tech["order"]
    faults = []
    shapes = 0
    for name, pin in sorted(macro["pins"].items()):
        offsets = access["supply" if pin["use"] in ("POWER", "GROUND") else "signal"]
        for layer, rect in pin["shapes"]:
            if not offsets:
                continue
            if layer not in order:
                raise ParseError(f"{level}: pin {name} is on {layer}, which the technology does not route")
            shapes += 1
            fault = None
            for offset in offsets:
                if order.index(layer) + offset >= len(order):
                    continue
                reach = order[order.index(layer) + offset]
                for obstruction in macro["obs"].get(reach, []):
                    distance, run = gap(rect, obstruction)
                    width = max(min(rect[2] - rect[0], rect[3] - rect[1]),
                                min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1]))
                    need = required_spacing(tech["tables"][reach], width, run)
                    if distance < need - 1e-6:
                        fault = f"{name} on {layer}, {reach} obstruction {distance:.3f} um off, {need:.3f} asked"
                        break
                if fault:
                    break
            if fault:
                faults.append((name, fault))
    phrases = {(0,): "its own layer", (1,): "the layer above", (0, 1): "its own layer and the one above"}
    if access["signal"] == access["supply"]:
        text = f"every pin reachable on {phrases[access['signal']]}"
    elif not access["supply"]:
        text = f"every signal pin reachable on {phrases[access['signal']]}"
    else:
        text = (f"every signal pin reachable on {phrases[access['signal']]}, "
                f"every supply pin on {phrases[access['supply']]}")
    examples = list({name: fault for name, fault in faults}.values())[:3]
    report.check(not faults, f"{level}: {text} "
                 + (f"({len(faults)} of {shapes} pin shapes not, such as {'; '.join(examples)})" if faults
                    else f"({shapes} pin shapes)"))


# Checks of one level

def check_level(report, level, netlist, lef_path, lib_paths, tech, sdc_paths=None):
    rules = LEVELS[level]
    design = rules["design"]
    progress(f"{level}: reading {netlist}")
    ports, widths = netlist_ports(netlist, design)
    progress(f"{level}: {len(ports)} port bits in the netlist")

    # Port list against the specification
    table = {"top": TOP_PORTS, "bank": BANK_PORTS}.get(level)
    if table is not None:
        wrong = [name for name, (direction, width, *_) in table.items() if widths.get(name) != (direction, width)]
        extra = sorted(set(widths) - set(table))
        report.check(not wrong and not extra,
                     f"{level}: netlist ports equal the specification's table"
                     + (f" (differs: {', '.join(wrong + extra)})" if wrong or extra else f" ({len(widths)} ports)"))

    progress(f"{level}: reading {lef_path}")
    macro = parse_lef(lef_path)
    report.check(macro["name"] == design, f"{level}: LEF macro is {macro['name']}")
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    flipped = sorted(name for name in ports if name in signal_pins and signal_pins[name]["direction"] != ports[name])
    report.check(not missing and not extra and not flipped,
                 f"{level}: every port is a LEF pin with its direction"
                 + summary(missing=missing, extra=extra, flipped=flipped, total=len(ports)))

    # Pin edges and layers
    if rules["edges"] is None:
        progress(f"{level}: the specification gives no pin edge for this level, so none is checked")
    else:
        misplaced = []
        for name, pin in signal_pins.items():
            base = name.split("[")[0]
            edge = TOP_PORTS[base][2] if level == "top" and base in TOP_PORTS else next(iter(rules["edges"]))
            layer = rules["edges"][edge]
            if not pin["shapes"]:
                misplaced.append(f"{name} has no shape")
            for shape_layer, rect in pin["shapes"]:
                if shape_layer != layer or edge not in edge_of(rect, macro["size"]):
                    where = "/".join(edge_of(rect, macro["size"])) or "inside"
                    misplaced.append(f"{name} on {shape_layer} at the {where} edge, not {layer} {edge}")
        report.check(not misplaced, f"{level}: every signal pin on its edge and layer"
                     + (f" ({len(misplaced)} not: {'; '.join(misplaced[:4])})" if misplaced
                        else f" ({len(signal_pins)} pins)"))

    # Supply pins
    supply = {name: pin for name, pin in macro["pins"].items() if name in ("VDD", "VSS")}
    uses = {name: pin["use"] for name, pin in supply.items()}
    report.check(uses == {"VDD": "POWER", "VSS": "GROUND"}, f"{level}: supply pins VDD and VSS ({uses})")
    layers = sorted({layer for pin in supply.values() for layer, _ in pin["shapes"]})
    report.check(layers == [rules["supply_layer"]], f"{level}: supply pins on {', '.join(layers) or 'no layer'}, "
                 f"expected {rules['supply_layer']}")

    # Obstructions
    absent = [layer for layer in rules["obstruction_layers"] if not macro["obs"].get(layer)]
    if rules["obstruction_layers"]:
        report.check(not absent, f"{level}: obstructions on {rules['obstruction_layers'][0]} to "
                     f"{rules['obstruction_layers'][-1]}" + (f" (none on {', '.join(absent)})" if absent else ""))
    covered = []
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            if any(overlap(rect, obstruction) for obstruction in macro["obs"].get(layer, [])):
                covered.append(f"{name} on {layer}")
    report.check(not covered, f"{level}: no obstruction covers a pin on its own layer"
                 + (f" ({len(covered)} covered, such as {', '.join(covered[:4])})" if covered else ""))
    check_pin_access(report, level, macro, tech, rules["access"])

    # Liberty views, one corner each
    means = {}
    time_units = set()
    for corner, path in lib_paths.items():
        progress(f"{level}: reading {path}")
        library = parse_liberty(path, design)
        time_units.add(library["time_unit"])
        pins = library["pins"]
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        flipped = sorted(name for name in ports if name in pins and pins[name] != ports[name])
        report.check(not missing and not extra and not flipped,
                     f"{level}/{corner}: every port is a Liberty pin with its direction"
                     + summary(missing=missing, extra=extra, flipped=flipped, total=len(ports)))
        voltage, temperature = CORNERS[corner]
        report.check(abs(library["nominal"][0] - voltage) < 1e-3 and abs(library["nominal"][1] - temperature) < 1e-3,
                     f"{level}/{corner}: nominal {library['nominal'][0]} V, {library['nominal'][1]} C")
        if not library["delays"]:
            report.check(False, f"{level}/{corner}: no delay table")
        else:
            means[corner] = sum(library["delays"]) / len(library["delays"])
    if len(means) == 3:
        report.check(means["ss"] > means["tt"] > means["ff"],
                     f"{level}: mean arc delay falls from SS to FF "
                     f"({means['ss']:.1f}, {means['tt']:.1f}, {means['ff']:.1f} ps)")

    # Constraints of each mode and grade, in the Liberty's time unit
    for name, path in (sdc_paths or {}).items():
        if len(time_units) != 1:
            raise ParseError(f"{level}: the Liberty views differ in their time unit ({time_units})")
        check_constraints(report, f"{level}/{name}", path, ports, name.split("_")[0], next(iter(time_units)))
    return ports, macro


def summary(missing, extra, flipped, total):
    parts = []
    for label, names in (("missing", missing), ("extra", extra), ("direction differs", flipped)):
        if names:
            parts.append(f"{label}: {', '.join(names[:4])}{' ...' if len(names) > 4 else ''} ({len(names)})")
    return f" ({'; '.join(parts)})" if parts else f" ({total} bits)"


# Checks of the top beyond the pins

def check_bumps(report, macro, config_path):
    progress(f"top: reading the bump feed points in {config_path}")
    try:
        config = tomllib.loads(read_text(config_path))
        sources = config["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise ParseError(f"{config_path}: no [power] sources ({error})") from None
    for net in ("VDD", "VSS"):
        shapes = [rect for layer, rect in macro["pins"][net]["shapes"] if layer == "M9"]
        points = sources.get(net, [])
        if not points:
            raise ParseError(f"{config_path}: no feed points of {net}")
        outside = [point for point in points if point[0] != "M9" or not any(
            rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3] for rect in shapes)]
        report.check(not outside, f"top: every {net} feed point on an M9 shape of the {net} pin ({len(points)} points)"
                     + (f", {len(outside)} not, such as {outside[0]}" if outside else ""))
        empty = [rect for rect in shapes if not any(
            rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3] for point in points)]
        report.check(not empty, f"top: every {net} pin shape under a bump ({len(shapes)} shapes)"
                     + (f", {len(empty)} not, such as {empty[0]}" if empty else ""))


def bank_placements(def_path):
    progress(f"top: reading the bank placements in {def_path}")
    placements = {}
    units = None
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+bpu_bank\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    path = pathlib.Path(def_path)
    if not path.is_file():
        raise ParseError(f"{def_path} is missing")
    with path.open() as file:
        pending = ""
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if line.rstrip().endswith(";"):
                    match = pattern.search(pending)
                    if match:
                        name, x, y, orientation = match.groups()
                        placements[name] = (int(x), int(y), orientation)
                    pending = ""
    if units is None or len(placements) != 8:
        raise ParseError(f"{def_path}: found {len(placements)} banks and units {units}, expected 8 banks")
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in placements.items()}


def check_free_m6(report, top, bank, placements, tech):
    width, height = bank["size"]

    # Count the bank's M6 pins as taken, with the spacing that a wire must keep from them,
    # since its abstract leaves them out of the obstructions
    taken = list(bank["obs"].get("M6", []))
    for pin in bank["pins"].values():
        for layer, rect in pin["shapes"]:
            if layer == "M6":
                length = max(rect[2] - rect[0], rect[3] - rect[1])
                space = required_spacing(tech["tables"]["M6"], min(rect[2] - rect[0], rect[3] - rect[1]), length)
                taken.append((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space))
    bank_open = sum(end - start for start, end in open_spans(0.0, height, taken))
    report.check(bank_open >= M6_FREE_SHARE * height,
                 f"bank: M6 open over {100 * bank_open / height:.1f}% of the height in its abstract")
    obstructions = top["obs"].get("M6", [])
    for name in sorted(placements):
        x, y, orientation = placements[name]
        if orientation not in ("N", "FS"):
            report.check(False, f"top: {name} placed {orientation}, not R0 or MX")
            continue
        inside = [rect for rect in obstructions if rect[2] > x + 1e-6 and rect[0] < x + width - 1e-6]
        spans = open_spans(y, y + height, inside)
        share = sum(end - start for start, end in spans) / height
        report.check(share >= M6_FREE_SHARE and share >= bank_open / height - 0.01,
                     f"top: M6 open over {100 * share:.1f}% of {name}'s height in the top abstract "
                     f"({len(spans)} bands)")


def check_gds(report, path, design, size, children):
    try:
        import klayout.db as db
    except ImportError:
        report.check(False, f"{path}: the KLayout Python module is missing")
        return
    progress(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ParseError(f"{path}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [design], f"{path.name}: top cell {', '.join(tops)}")
    if tops != [design]:
        return
    box = layout.top_cell().dbbox()
    report.check(abs(box.left) < 0.01 and abs(box.bottom) < 0.01 and abs(box.right - size[0]) < 0.01
                 and abs(box.top - size[1]) < 0.01,
                 f"{path.name}: outline {box.width():.3f} x {box.height():.3f} um, LEF {size[0]} x {size[1]} um")
    for child in children:
        index = layout.cell_by_name(child) if layout.has_cell(child) else None
        ok = index is not None and not layout.cell(index).is_empty()
        report.check(ok, f"{path.name}: holds the layout of {child}")


def check_spef(report, path, design, ports):
    progress(f"reading {path}")
    directions = {}
    found_design = None
    section = None
    names = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("*DESIGN "):
                found_design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            elif line.startswith("*") and section == "names" and " " in line:
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "ports" and line:
                words = line.split()
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ParseError(f"{path}: cannot read the port line '{line}'")
                directions[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    if found_design is None:
        raise ParseError(f"{path}: no *DESIGN line")
    report.check(found_design == design, f"{path.name}: design {found_design}")
    letter = {"input": "I", "output": "O", "inout": "B"}
    wrong = sorted(name for name in ports if directions.get(name) != letter[ports[name]])
    report.check(not wrong, f"{path.name}: every port in the port section with its direction"
                 + (f" ({len(wrong)} not, such as {', '.join(wrong[:4])})" if wrong else f" ({len(ports)} bits)"))


# Constraints that stand alone: nothing sourced, every port delay a figure with the clock
# arrival that it counts from written above it, scan_en free with its reason, and in the
# functional mode the layout flow's two-cycle path on scan_en
def check_constraints(report, label, path, ports, mode, time_unit):
    progress(f"reading {path}")
    try:
        entries = handoff_sdc.items(read_text(path), path)
        commands = []
        block = []
        for kind, text in entries:
            if kind == "comment":
                block.append(text)
                continue
            if kind == "command":
                commands.append((text, handoff_sdc.words(text), " ".join(block)))
            block = []
        delays = handoff_sdc.port_delays(path)
    except handoff_sdc.GenerateError as error:
        raise ParseError(str(error)) from None

    outside = [text for text, parts, _ in commands if parts[0] == "source" or "$" in text or "-reference_pin" in text
               or "at_mean_arrival" in text or "mean_clock_arrival" in text]
    report.check(not outside, f"{label}: stands alone, with no source line, variable or reference pin"
                 + (f" ({len(outside)} not, such as '{outside[0][:70]}')" if outside else ""))

    units = [parts for _, parts, _ in commands if parts[0] == "set_units" and "-time" in parts]
    declared = units[0][units[0].index("-time") + 1] if units else None
    expected = (time_unit or "").lstrip("1")
    report.check(declared is not None and declared.lstrip("1") == expected,
                 f"{label}: times in {declared or 'no declared unit'}, as the Liberty's {time_unit}")

    clocks = {}
    for _, parts, _ in commands:
        if parts[0] in ("create_clock", "create_generated_clock") and "-name" in parts:
            clocks[parts[parts.index("-name") + 1]] = handoff_sdc.port_names(parts[-1]) or frozenset()
    clock_ports = set().union(*clocks.values()) if clocks else set()
    report.check(bool(clocks), f"{label}: clocks {', '.join(clocks) or 'none'}")

    unreadable = [delay["text"] for delay in delays
                  if delay["clock"] not in clocks or delay["side"] is None or delay["reference"] or delay["expanded"]
                  or not handoff_sdc.NUMBER.fullmatch(delay["value"])
                  or not delay["comment"] or "arrival" not in delay["comment"]]
    report.check(delays and not unreadable, f"{label}: every port delay a figure on a clock of the file, "
                 f"with the arrival that it counts from above it ({len(delays)} delays)"
                 + (f", {len(unreadable)} not, such as '{unreadable[0][:70]}'" if unreadable else ""))

    missing = []
    for port, direction in sorted(ports.items()):
        if port in clock_ports or port.split("[")[0] in clock_ports:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for side in ("-max", "-min"):
            found = False
            for delay in delays:
                if delay["command"] != command or delay["side"] not in (side, None):
                    continue
                found = found or bool(handoff_sdc.selects(delay["objects"], port, direction, clock_ports))
            if not found:
                missing.append(f"{port} {side}")
    report.check(not missing, f"{label}: every port but the clock has a -max and a -min delay"
                 + (f" ({len(missing)} missing, such as {', '.join(missing[:4])})" if missing
                    else f" ({len(ports) - len(clock_ports)} ports)"))

    held = [text for text, parts, _ in commands if parts[0] == "set_case_analysis" and "scan_en" in text]
    if mode == "func":
        paths = [(parts, comment) for text, parts, comment in commands
                 if parts[0] == "set_multicycle_path" and "-setup" in parts and "-from" in parts
                 and "scan_en" in parts[parts.index("-from") + 1]]
        reasoned = [parts for parts, comment in paths if "2" in parts and comment and "scan_en" in comment]
        report.check(not held and reasoned, f"{label}: scan_en free and a two-cycle path, with its reason above it"
                     + (" (held by case analysis)" if held else "") + ("" if reasoned else " (no such path)"))
    else:
        noted = any(kind == "comment" and "scan_en" in text and "free" in text for kind, text in entries)
        report.check(not held and noted, f"{label}: scan_en free, with the reason where its case analysis was"
                     + (" (held by case analysis)" if held else "") + ("" if noted else " (no reason)"))


# Port slacks against the sign-off

SESSION = """\
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $design
if {$spef ne ""} { read_spef $spef }
read_sdc $sdc

# Propagate the clocks, since the tree is built
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_cmd_units -time ps
set file [open $out w]

# Write the source latency of each generated clock at both edges
foreach clock [all_clocks] {
    if {![$clock is_generated]} continue
    with_output_to_variable text [list report_clock_latency -clock [get_name $clock]]
    set latency {}
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\\\\s+min\\\\s+max\\\\s+(\\\\S+)\\\\s+\\\\S+\\\\s+source latency" $text -> value]} {
            error "cannot read the source latency of [get_name $clock]"
        }
        lappend latency $value
    }
    puts $file "clock [get_name $clock] [join $latency]"
}

# Write the worst path slack of every port that is not a clock source. The slack of the port's
# own vertex is not used, because a port that no net connects reads a finite figure there.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $clock_ports || $direction ni {input output}} continue
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst INF
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    puts $file "port [get_full_name $port] $direction $worst"
}
close $file
"""


def tcl_list(items):
    return "{" + " ".join(f"{{{item}}}" for item in items) + "}"


def kit_libraries():
    if "FLOW_HOME" not in os.environ:
        raise ParseError("no FLOW_HOME, so the kit's Liberty is unknown")
    return pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"


def cell_libraries(corner):
    folder = kit_libraries()
    libs = []
    for flavor in CELL_FLAVORS:
        for group in CELL_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_{corner.upper()}_nldm_2*.lib*"))
            if not found:
                raise ParseError(f"{folder}: no {group} {flavor} Liberty at {corner.upper()}")
            libs.append(found[0])
    return libs


# Liberty of the views inside a level: the bank and the sensor in the top, the SRAMs in the bank.
# The top takes the bank views that it was signed off with, so that it is compared on its own views.
def block_libraries(root, level, corner, bank_views):
    if level == "top":
        return [pathlib.Path(bank_views) / f"bpu_bank_{corner}.lib",
                root / "droop_sensor" / f"droop_sensor_{corner}.lib"]
    return [kit_libraries() / f"{name}.lib" for name in SRAM_MASTERS]


# A netlist that holds the level as one instance of its Liberty cell, every pin on a port of its own
def write_wrapper(root, level, path):
    design = LEVELS[level]["design"]
    _, widths = netlist_ports(root / design / f"{design}.v", design)
    declarations = [f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};"
                    for name, (direction, width) in widths.items()]
    pins = ", ".join(f".{name}({name})" for name in widths)
    path.write_text(f"module {design}_wrapper ({', '.join(widths)});\n" + "\n".join(declarations)
                    + f"\n  {design} u_{design} ({pins});\nendmodule\n")


# Start one timing session of a level's views at one corner: its delivered netlist with its SPEF, or
# its delivered Liberty cell alone in a wrapper, or the Liberty cell that the top was signed off with
def start_session(root, level, name, sdc, corner, side, work, kind, bank_views):
    design = LEVELS[level]["design"]
    stem = work / f"{design}_{name}_{corner}{SESSION_SUFFIXES[kind]}"
    if kind == "netlist":
        netlist = root / design / f"{design}.v"
        libs = cell_libraries(corner) + block_libraries(root, level, corner, bank_views)
        top = design
        spef = root / design / f"{design}.spef"
    else:
        netlist = work / f"{design}_wrapper.v"
        write_wrapper(root, level, netlist)
        folder = root / design if kind == "liberty" else pathlib.Path(bank_views)
        libs = cell_libraries(corner) + [folder / f"{design}_{corner}.lib"]
        top = f"{design}_wrapper"
        spef = ""
    absent = [str(path) for path in libs + [netlist, spef, sdc] if path and not pathlib.Path(path).is_file()]
    if absent:
        raise ParseError(f"{', '.join(absent[:3])} missing")
    settings = [f"set libs {tcl_list(libs)}", f"set netlist {{{netlist}}}", f"set design {top}",
                f"set spef {{{spef}}}", f"set sdc {{{sdc}}}", f"set side {side}", f"set out {{{stem}.slack}}"]
    pathlib.Path(f"{stem}.tcl").write_text("\n".join(settings) + "\n\n" + SESSION)
    pathlib.Path(f"{stem}.slack").unlink(missing_ok=True)
    return ["sta", "-no_init", "-no_splash", "-exit", f"{stem}.tcl"], stem


# Run the sessions, a few at a time, and read the port slacks of each or the error that stopped it
def run_sessions(jobs):
    results = {}
    waiting = list(jobs.items())
    running = {}
    while waiting or running:
        while waiting and len(running) < PARALLEL_SESSIONS:
            key, (command, stem) = waiting.pop(0)
            progress(f"timing {pathlib.Path(stem).name}, log in {stem}.log")
            log = open(f"{stem}.log", "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            running[key] = (process, log, stem, time.monotonic())
        for key, (process, log, stem, started) in list(running.items()):
            if process.poll() is None and time.monotonic() - started < SESSION_LIMIT:
                continue
            del running[key]
            try:
                results[key] = finish_session(process, log, stem)
            except ParseError as error:
                results[key] = error
        time.sleep(1)
    return results


# Read a finished session's port slacks in ps and its generated clocks' source latencies
def finish_session(process, log, stem):
    if process.poll() is None:
        process.kill()
        process.wait()
        log.close()
        raise ParseError(f"the timing session {stem}.tcl ran over {SESSION_LIMIT} s")
    log.close()
    status = process.returncode
    errors = [line for line in read_text(f"{stem}.log").splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        raise ParseError(f"the timing session {stem}.tcl failed (exit {status}"
                         + (f", {errors[0][:90]}" if errors else "") + f"), see {stem}.log")
    slacks = {}
    latencies = {}
    for number, line in enumerate(read_text(f"{stem}.slack").splitlines(), 1):
        fields = line.split()
        where = f"{stem}.slack:{number}"
        if len(fields) == 4 and fields[0] == "port":
            slacks[fields[1]] = (fields[2], slack_value(fields[3], where))
        elif len(fields) == 4 and fields[0] == "clock":
            latencies[fields[1]] = (slack_value(fields[2], where), slack_value(fields[3], where))
        else:
            raise ParseError(f"{where}: cannot read '{line}'")
    if not slacks:
        raise ParseError(f"{stem}.slack: no port")
    return slacks, latencies


def slack_value(word, where):
    if word.upper() in ("INF", "-INF"):
        return None
    try:
        value = float(word)
    except ValueError:
        raise ParseError(f"{where}: cannot read the figure '{word}'") from None
    return None if abs(value) > 1e20 else value


def sha256(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


# The sign-off run must be of the delivered layout and of the grade's committed constraints, and the
# top's run also of the bank views that the top was laid out with
def check_signoff_run(report, level, run, def_path, grade, bank_views=None):
    design = LEVELS[level]["design"]
    path = pathlib.Path(run) / "report.json"
    try:
        inputs = json.loads(read_text(path)).get("inputs", {})
    except json.JSONDecodeError as error:
        raise ParseError(f"{path}: {error}") from None
    committed = {f"constraints/{design}_{GRADES[grade][mode]}.sdc" for mode in MODES}
    # An ECO's run also reads the start of its frozen table; the delivered layout is the DEF given
    layouts = [name for name in inputs if name.endswith(".def")]
    if str(def_path) in layouts:
        layouts = [str(def_path)]
    pairs = [(name, def_path) for name in layouts]
    pairs += [(name, name) for name in inputs if name in committed]
    expected = 1 + len(committed)
    views = ""
    if level == "top":
        pairs += [(name, pathlib.Path(bank_views) / pathlib.Path(name).name) for name in inputs
                  if re.fullmatch(r"bpu_bank_(ss|tt|ff)\.lib", pathlib.Path(name).name)]
        expected += 3
        views = f", the bank views in {bank_views}"
    differ = [name for name, ours in pairs if sha256(ours) != inputs[name]]
    ok = len(pairs) == expected and not differ
    report.check(ok, f"{level} {grade} MHz: the sign-off run {run} is of the delivered layout{views} and the "
                 f"committed constraints {', '.join(sorted(committed))}"
                 + (f" (differs: {', '.join(differ)})" if differ else "" if ok else
                    f" (it names {len(pairs)} of the {expected} files)"))
    return ok


# The worst path of every port as the sign-off run times it, from the port listing: side, port,
# direction, slack in ps and the pin where the path ends
def read_ports(path, side):
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("max", "min") or fields[2] not in ("input", "output"):
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        if fields[0] == side:
            listed[fields[1]] = (fields[2], slack_value(fields[3], f"{path}:{number}"), fields[4])
    if not listed:
        raise ParseError(f"{path}: no port at {side}")
    return listed


# The sign-off's port slacks of one mode, corner and side, in ps. The run lists the worst path of
# each endpoint only, so an input whose paths all end where another starts is worse has no path of
# its own in its list. The port listing gives the worst path from every input and to every output,
# timed as the run times them, and it is taken only where it agrees with the run's list: an
# output's slack equals that of its endpoint, and an input's lies between the worst listed path
# into the pin where its own path ends and the worst listed path from it. The run's audit tells
# which ports it times. Clock ports, and the ports that it holds constant in the mode, are left out.
def signoff_slacks(report, label, level, run, ports, mode, corner, side):
    design = LEVELS[level]["design"]
    timing = pathlib.Path(run) / "timing" / mode
    path = timing / corner.upper() / "sta.tsv"
    ends = {}
    starts = {}
    roles = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise ParseError(f"{path}:{number}: cannot read the slack row '{line}'")
            if fields[1] != side:
                continue
            value = float(fields[4]) * 1000
            for table, name in ((ends, fields[5]), (starts, fields[6])):
                table[name] = min(value, table.get(name, value))
        elif fields[0] == "port":
            if len(fields) < 6:
                raise ParseError(f"{path}:{number}: cannot read the port row '{line}'")
            roles[fields[1]] = "held" if "1" in (fields[3], fields[4]) else "clock" if fields[5] == "1" else "data"
    if not roles:
        raise ParseError(f"{path}: no port rows")
    audits = sorted(timing.glob("*/audit.tsv"))
    if not audits:
        raise ParseError(f"{timing} has no audit; run the sign-off with its sdc and slack checks")
    kind = "after-port" if side == "max" else "after-hold"
    timed = {line.split("\t")[1] for line in read_text(audits[0]).splitlines() if line.startswith(kind + "\t")}
    held = {name for name, role in roles.items() if role == "held"}

    listing = pathlib.Path(ports) / f"{design}_{mode}_{corner.upper()}.ports"
    listed = read_ports(listing, side)
    figures = {}
    faults = []
    counts = {"input": 0, "output": 0}
    own = 0
    for name, role in sorted(roles.items()):
        if role != "data":
            continue
        if name not in listed:
            faults.append(f"{name} (not listed)")
            continue
        direction, value, end = listed[name]
        figures[name] = value
        if (value is not None) != (name in timed):
            faults.append(f"{name} ({'untimed' if value is None else 'timed'} in the listing, not in the run)")
            continue
        if value is None:
            continue
        counts[direction] += 1
        if direction == "output":
            if name not in ends or abs(ends[name] - value) > handoff_sdc.RESOLUTION:
                faults.append(f"{name} ({value:.3f} ps against {ends.get(name, math.nan):.3f} in the run)")
            continue
        low = ends.get(end, math.nan)
        high = starts.get(name, math.inf)
        own += name in starts
        if not low - handoff_sdc.RESOLUTION <= value <= high + handoff_sdc.RESOLUTION:
            faults.append(f"{name} ({value:.3f} ps to {end}, the run {low:.3f} there and {high:.3f} from it)")
    report.check(not faults, f"{label}: the listing of the sign-off's worst path from every input and to every "
                 "output agrees with the run's own list"
                 + (f" ({len(faults)} not, such as {'; '.join(faults[:SHOWN])})" if faults else
                    f" ({counts['output']} outputs, {counts['input']} inputs, of which {counts['input'] - own} start "
                    "no path in the run's list)"))
    return figures, held


# The SPEF less the header lines that the hand-off adds and the extraction's date
def extraction_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        line = file.readline()
        while line.startswith(b"//"):
            line = file.readline()
        while line and not line.startswith(b"*D_NET"):
            if not line.startswith(b"*DATE"):
                digest.update(line)
            line = file.readline()
        digest.update(line)
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# The delivered parasitics must be the sign-off's own extraction at the corners that are compared
def check_parasitics(report, label, root, level, run):
    design = LEVELS[level]["design"]
    ours = extraction_digest(root / design / f"{design}.spef")
    corners = [corner.upper() for corner, _, _ in SLACK_CHECKS]
    differ = [corner for corner in corners
              if extraction_digest(pathlib.Path(run) / "parasitics" / f"{corner}.spef") != ours]
    report.check(not differ, f"{label}: {design}.spef is the extraction of {run} at {' and '.join(corners)}, "
                 "its date aside" + (f" (differs at {', '.join(differ)})" if differ else ""))


# The header of the delivered constraints names, for each clock and corner, the delivered reference
# register and the sign-off's, each with its early and late arrival
def read_references(sdc):
    written = {}
    for line in read_text(sdc).splitlines():
        match = REFERENCE_LINE.match(line)
        if match:
            clock, corner, ours, early, late, theirs, their_early, their_late = match.groups()
            written[clock, corner] = {"ours": (ours, float(early), float(late)),
                                      "theirs": (theirs, float(their_early), float(their_late))}
    return written


# The sign-off's reference registers in the header must be those that the run's port budget helper
# picked at each corner, with the same arrival. The delivered ones must be registers other than a
# spare, whose arrival, late at SS and early at FF as the figures take it, lies within the agreement
# of the sign-off's.
def check_references(report, label, sdc, run, mode):
    written = read_references(sdc)
    picked = {}
    for corner in (corner.upper() for corner, _, _ in SLACK_CHECKS):
        path = pathlib.Path(run) / "timing" / mode / corner / "sta.tsv"
        for number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "reference":
                continue
            if len(fields) != 4:
                raise ParseError(f"{path}:{number}: cannot read the reference row '{line}'")
            picked[fields[1], corner] = (fields[2], float(fields[3]) * 1000)
    faults = []
    for key in sorted(set(written) | set(picked)):
        clock, corner = key
        if key not in picked:
            faults.append(f"{clock} at {corner} has no reference register in the run")
        elif key not in written:
            faults.append(f"{clock} at {corner} is not in the header")
        else:
            theirs, early, late = written[key]["theirs"]
            if theirs != picked[key][0]:
                faults.append(f"{clock} at {corner}: {theirs} against {picked[key][0]}")
            elif abs((early + late) / 2 - picked[key][1]) > ARRIVAL_TOLERANCE:
                faults.append(f"{clock} at {corner}: {(early + late) / 2:.3f} ps against {picked[key][1]:.3f} ps")
    report.check(bool(picked) and not faults, f"{label}: the header gives the sign-off's reference registers"
                 + (f" ({'; '.join(faults[:SHOWN])})" if faults else
                    f" ({', '.join(f'{clock} at {corner}' for clock, corner in sorted(picked))})"))

    shown = []
    faults = []
    for (clock, corner), entry in sorted(written.items()):
        ours, theirs = entry["ours"], entry["theirs"]
        column, edge = (2, "late") if corner == "SS" else (1, "early")
        difference = ours[column] - theirs[column]
        register = ours[0].split("/")[0]
        text = f"{clock} at {corner}: {ours[0]} {edge} {difference:+.3f} ps against {theirs[0]}"
        shown.append(text)
        if register.startswith(SPARE_PREFIX):
            faults.append(f"{text}, a spare cell")
        elif abs(difference) > AGREEMENT + ARRIVAL_TOLERANCE:
            faults.append(text)
    report.check(bool(written) and not faults, f"{label}: port delays count from registers other than a spare, "
                 f"within {AGREEMENT:g} ps of the sign-off's reference"
                 + (f" ({'; '.join(faults[:SHOWN])})" if faults else f" ({'; '.join(shown)})"))


# Compare the delivered views of the levels with the sign-off runs of each grade
def check_port_slacks(report, root, runs, def_paths, bank_views, ports, work, sdc=None, levels=("top", "bank"),
                      grades=tuple(GRADES)):
    with tempfile.TemporaryDirectory(prefix="handoff-slack-") as scratch:
        folder = pathlib.Path(work or scratch)
        folder.mkdir(parents=True, exist_ok=True)
        check_grades(report, pathlib.Path(root), runs, def_paths, bank_views, ports, folder, sdc or {}, levels, grades)


def check_grades(report, root, runs, def_paths, bank_views, ports, folder, sdc, levels, grades):
    usable = {}
    for level in levels:
        for grade in grades:
            run = runs.get((grade, level))
            label = f"{level} {grade} MHz"
            if run is None or not (pathlib.Path(run) / "timing").is_dir():
                report.check(False, f"{label}: port slacks against the sign-off (no sign-off run folder with timing "
                             f"at {run or 'none given'})")
                continue
            listing = pathlib.Path(ports or "") / grade
            if ports is None or not listing.is_dir():
                report.check(False, f"{label}: port slacks against the sign-off (no port listing at {listing})")
                continue
            try:
                check_signoff_run(report, level, run, def_paths[level], grade, bank_views)
            except (ParseError, OSError) as error:
                report.check(False, f"{label}: the sign-off run {run} is of the delivered layout ({error})")
            try:
                check_parasitics(report, label, root, level, run)
            except OSError as error:
                report.check(False, f"{label}: the SPEF is the sign-off's own extraction ({error})")
            usable[grade, level] = (run, listing)

    # Time each delivered constraints file that a grade uses, at both corners, and the bank's Liberty
    # cell alone with the bank's constraints
    jobs = {}
    files = {}
    try:
        for grade, level in usable:
            design = LEVELS[level]["design"]
            for mode in MODES:
                name = GRADES[grade][mode]
                files[level, name] = pathlib.Path(sdc.get(name, root / design / f"{design}_{name}.sdc"))
                for corner, _, side in SLACK_CHECKS:
                    for kind in session_kinds(level):
                        if (level, name, corner, kind) not in jobs:
                            jobs[level, name, corner, kind] = start_session(root, level, name, files[level, name],
                                                                            corner, side, folder, kind, bank_views)
    except (ParseError, OSError) as error:
        report.check(False, f"port slacks against the sign-off ({error})")
        return
    results = run_sessions(jobs)

    for grade, level in sorted(usable):
        run, listing = usable[grade, level]
        for mode in MODES:
            name = GRADES[grade][mode]
            label = f"{level}/{mode} {grade} MHz"
            try:
                check_references(report, label, files[level, name], run, mode)
            except (ParseError, ValueError, OSError) as error:
                report.check(False, f"{label}: port delays count from the sign-off's reference registers ({error})")
            for corner, check, side in SLACK_CHECKS:
                where = f"{label} {corner.upper()}"
                try:
                    figures, held = signoff_slacks(report, where, level, run, listing, mode, corner, side)
                except (ParseError, ValueError, OSError) as error:
                    report.check(False, f"{where}: {check} slack against the sign-off ({error})")
                    continue
                for kind in session_kinds(level):
                    result = results[level, name, corner, kind]
                    what = {"netlist": "the delivered constraints",
                            "liberty": "the delivered Liberty cell with the delivered constraints",
                            "signed": f"the Liberty cell in {bank_views} with the delivered constraints"}[kind]
                    try:
                        if isinstance(result, ParseError):
                            raise result
                        slacks, latencies = result
                        if kind == "netlist":
                            lost = [f"{clock} {edge}" for clock, values in sorted(latencies.items())
                                    for edge, value in zip(("rise", "fall"), values) if not value or value <= 0]
                            report.check(not lost, f"{where}: every generated clock has a source latency with the "
                                         "delivered constraints" + (f" (none at {', '.join(lost)})" if lost
                                         else f" ({', '.join(sorted(latencies)) or 'no such clock'})"))
                        compare_slacks(report, where, check, what, slacks, figures, held, kind == "signed")
                    except (ParseError, ValueError, OSError) as error:
                        report.check(False, f"{where}: {check} slack with {what} against the sign-off ({error})")


def session_kinds(level):
    return ("netlist", "liberty", "signed") if level in LIBERTY_LEVELS else ("netlist",)


# Compare every port's slack with the sign-off's. A view that is not delivered gets a note of its
# range instead of a check.
def compare_slacks(report, label, check, what, delivered, figures, held, noted=False):
    missing = []
    apart = []
    extremes = {}
    untimed = 0
    counts = {"input": 0, "output": 0}
    for port in sorted(set(delivered) | set(figures)):
        if port in held:
            continue
        if port not in delivered or port not in figures:
            missing.append(f"{port} ({'not in the delivered netlist' if port not in delivered else 'no sign-off port'})")
            continue
        direction, ours = delivered[port]
        theirs = figures[port]
        if ours is None and theirs is None:
            untimed += 1
        elif ours is None or theirs is None:
            missing.append(f"{port} ({f'untimed with {what}' if ours is None else 'untimed by the sign-off'})")
        else:
            counts[direction] += 1
            difference = ours - theirs
            for key, better in (("low", difference < extremes.get("low", (math.inf,))[0]),
                                ("high", difference > extremes.get("high", (-math.inf,))[0])):
                if better:
                    extremes[key] = (difference, port)
            if abs(difference) > AGREEMENT:
                apart.append((abs(difference), difference, port, ours, theirs))
    compared = sum(counts.values())
    if noted:
        print(f"note: {label}: {check} slack with {what} against the sign-off's"
              + (f", from {extremes['low'][0]:+.3f} ps at {extremes['low'][1]} to {extremes['high'][0]:+.3f} ps at "
                 f"{extremes['high'][1]} over {compared} ports" if compared else ", no port compared")
              + (f", {len(missing)} not timed in both" if missing else ""), flush=True)
        return
    report.check(not missing, f"{label}: every port is timed with {what} where the sign-off times it"
                 + (f" ({len(missing)} not, such as {'; '.join(missing[:SHOWN])})" if missing
                    else f" ({compared} timed, {untimed} untimed in both, {len(held)} held constant by the sign-off)"))
    worst = sorted(apart, reverse=True)[:SHOWN]
    report.check(not apart and compared > 0,
                 f"{label}: {check} slack with {what} within {AGREEMENT:g} ps of the sign-off's"
                 + (f" ({len(apart)} of {compared} ports off, worst: "
                    + "; ".join(f"{port} {ours:.3f} against {theirs:.3f} ps ({difference:+.3f})"
                                for _, difference, port, ours, theirs in worst) + ")" if apart
                    else f" ({compared} ports compared, {counts['input']} inputs and {counts['output']} outputs, "
                         f"from {extremes['low'][0]:+.3f} ps at {extremes['low'][1]} to {extremes['high'][0]:+.3f} ps "
                         f"at {extremes['high'][1]})" if compared else " (no port compared)"))


def check_manifest(report, root):
    path = root / "MANIFEST"
    progress(f"reading {path}")
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 5 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
            raise ParseError(f"{path}:{number}: cannot read '{line}'")
        listed[words[4]] = words[0]
    present = {str(file.relative_to(root)) for file in root.rglob("*") if file.is_file() and file.name != "MANIFEST"}
    unlisted = sorted(present - set(listed))
    absent = sorted(set(listed) - present)
    report.check(not unlisted and not absent, f"manifest: lists every file of {root} ({len(listed)} files)"
                 + (f", unlisted: {', '.join(unlisted[:4])}" if unlisted else "")
                 + (f", absent: {', '.join(absent[:4])}" if absent else ""))
    wrong = []
    for name, digest in sorted(listed.items()):
        file = root / name
        if file.is_file() and hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            wrong.append(name)
    report.check(not wrong, "manifest: every sha256 matches" + (f" (not: {', '.join(wrong)})" if wrong else ""))


# Constraints files of the hand-off, by the name that follows the design's
def constraint_names():
    return sorted({name for modes in GRADES.values() for name in modes.values()})


# Sign-off runs by grade and level, from entries GRADE:LEVEL:FOLDER
def read_runs(entries):
    runs = {}
    for entry in entries:
        grade, level, folder = (entry.split(":", 2) + ["", ""])[:3]
        if grade not in GRADES or level not in ("top", "bank") or not folder:
            raise ValueError(f"--run takes GRADE:LEVEL:FOLDER with a grade of {', '.join(GRADES)} and the level top "
                             f"or bank, not '{entry}'")
        runs[grade, level] = folder
    return runs


def check_handoff(report, arguments, tech):
    root = pathlib.Path(arguments.handoff)
    views = {}
    for level, folder in (("bank", "bpu_bank"), ("top", "bpu"), ("sensor", "droop_sensor")):
        design = LEVELS[level]["design"]
        base = root / folder
        netlist = base / (f"{design}.v")
        libs = {corner: base / f"{design}_{corner}.lib" for corner in CORNERS}
        sdc = {} if level == "sensor" else {name: base / f"{design}_{name}.sdc" for name in constraint_names()}
        views[level] = check_level(report, level, netlist, base / f"{design}.lef", libs, tech, sdc)

    top_ports, top = views["top"]
    bank_ports, bank = views["bank"]
    check_bumps(report, top, arguments.config)
    check_free_m6(report, top, bank, bank_placements(arguments.def_path), tech)

    # Netlist hierarchy of the top
    text = read_text(root / "bpu" / "bpu.v")
    banks = len(re.findall(r"^\s*bpu_bank\s+\S+\s*\(", text, re.M))
    sensors = len(re.findall(r"^\s*droop_sensor\s+\S+\s*\(", text, re.M))
    report.check(banks == 8 and sensors == 1, f"top: netlist holds {banks} bpu_bank and {sensors} droop_sensor instances")

    # Parasitics, layouts, constraints and the rest
    check_spef(report, root / "bpu" / "bpu.spef", "bpu", top_ports)
    check_spef(report, root / "bpu_bank" / "bpu_bank.spef", "bpu_bank", bank_ports)
    check_gds(report, root / "bpu" / "bpu.gds", "bpu", top["size"], ["bpu_bank"])
    check_gds(report, root / "bpu_bank" / "bpu_bank.gds", "bpu_bank", bank["size"], [])
    check_port_slacks(report, root, read_runs(arguments.run), {"top": arguments.def_path, "bank": arguments.bank_def},
                      arguments.bank_views, arguments.ports, arguments.work)
    read_text(root / "partition_budgets.rst")
    report.check(True, "partition_budgets.rst is present")
    check_manifest(report, root)


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and check their pins.")
    parser.add_argument("handoff", nargs="?", help="hand-off folder, checked whole")
    parser.add_argument("--def", dest="def_path", default="build/bpu/8_final.def", help="final DEF of the top")
    parser.add_argument("--bank-def", default="build/bpu_bank/6_final.def", help="final DEF of the bank")
    parser.add_argument("--config", default="signoff/bpu_common.toml", help="sign-off configuration with the feed points")
    parser.add_argument("--tech", default=None, help="technology LEF with the spacing rules (default: the platform's "
                        "asap7_tech_1x_201209.lef under $FLOW_HOME)")
    parser.add_argument("--run", action="append", default=[], metavar="GRADE:LEVEL:FOLDER", help="sign-off run of "
                        "one level at one speed grade (850 or 900), whose port slacks the delivered views must agree "
                        "with")
    parser.add_argument("--ports", help="folder of the port listings, the worst path of every port as each sign-off "
                        "run times it, in a folder for each grade")
    parser.add_argument("--bank-views", default="build/bpu_bank/views", help="folder of the bank views that the top "
                        "was laid out and signed off with")
    parser.add_argument("--work", help="folder for the timing sessions (default: a temporary one)")
    parser.add_argument("--slack-only", action="store_true", help="compare the port slacks with the sign-off's and "
                        "nothing else, of both levels or of the one given by --level")
    parser.add_argument("--run-only", action="store_true", help="check only that the sign-off runs given are of the "
                        "layouts given by --def and --bank-def, and the top's of the bank views in --bank-views")
    parser.add_argument("--level", choices=sorted(LEVELS), help="check one level's views only")
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--lef", help="LEF abstract of the level")
    parser.add_argument("--lib", nargs=3, metavar=("SS", "TT", "FF"), help="Liberty of the three corners")
    parser.add_argument("--sdc", action="append", default=[], metavar="NAME=FILE", help="constraints of one mode "
                        f"and grade ({', '.join(constraint_names())}); with --slack-only, they take the place of the "
                        "level's delivered constraints")
    arguments = parser.parse_args()

    sdc = {}
    for entry in arguments.sdc:
        name, _, path = entry.partition("=")
        if name not in constraint_names() or not path:
            parser.error(f"--sdc takes NAME=FILE with a name of {', '.join(constraint_names())}, not '{entry}'")
        sdc[name] = path
    try:
        runs = read_runs(arguments.run)
    except ValueError as error:
        parser.error(str(error))
    if arguments.slack_only and not arguments.handoff:
        parser.error("--slack-only needs a hand-off folder")
    if arguments.slack_only and arguments.level not in (None, "top", "bank"):
        parser.error("--slack-only compares the top or the bank")
    if arguments.run_only and not runs:
        parser.error("--run-only needs --run")
    if sdc and not (arguments.level or arguments.slack_only) or sdc and arguments.slack_only and not arguments.level:
        parser.error("--sdc goes with --level, with or without --slack-only")

    report = Report()
    try:
        def_paths = {"top": arguments.def_path, "bank": arguments.bank_def}
        if arguments.run_only:
            for (grade, level), run in sorted(runs.items()):
                try:
                    check_signoff_run(report, level, run, def_paths[level], grade, arguments.bank_views)
                except OSError as error:
                    report.check(False, f"{level} {grade} MHz: the sign-off run {run} is of the layout ({error})")
        elif arguments.slack_only:
            names = (arguments.level,) if arguments.level else ("top", "bank")
            grades = sorted({grade for grade, _ in runs})
            check_port_slacks(report, arguments.handoff, runs, def_paths, arguments.bank_views, arguments.ports,
                              arguments.work, sdc, names, grades)
        else:
            tech_path = arguments.tech
            if tech_path is None:
                if "FLOW_HOME" not in os.environ:
                    raise ParseError("no --tech and no FLOW_HOME, so the spacing rules are unknown")
                tech_path = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
            progress(f"reading the spacing rules in {tech_path}")
            tech = parse_tech(tech_path)
            if arguments.level:
                if not (arguments.netlist and arguments.lef and arguments.lib):
                    parser.error("--level needs --netlist, --lef and --lib")
                check_level(report, arguments.level, arguments.netlist, arguments.lef,
                            dict(zip(("ss", "tt", "ff"), arguments.lib)), tech, sdc)
            elif arguments.handoff:
                check_handoff(report, arguments, tech)
            else:
                parser.error("give a hand-off folder or --level")
    except ParseError as error:
        report.check(False, str(error))
    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
