# Sensor drop and interface check

import argparse
import csv
import pathlib
import re
import sys

SUPPLY_V = 0.7
PIN_LIMIT = 0.01
MESH_LIMIT = 0.007
STACK_LIMIT = 0.003
PIN_LAYER = "M4"
STACK_TOP_LAYER = "M8"
RAILS = ["VDD", "VSS"]
CONFIG_SETUP_PS = 150.0
CORNERS = ["SS", "FF"]
CONFIG_BITS = 4


class InputError(Exception):
    pass


def lef_pin_shapes(path, master):
    """Rectangles on the pin layer of each supply pin of the master, in its own microns."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    macro = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} has no macro {master}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise InputError(f"{path} gives no size of {master}")
    shapes = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\n(.*?)^\s*END {rail}", macro.group(1), re.M | re.S)
        if not pin:
            raise InputError(f"{path} has no pin {rail} on {master}")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                rects.append(tuple(float(word) for word in words[1:5]))
        if not rects:
            raise InputError(f"{path}: pin {rail} of {master} has no shape on {PIN_LAYER}")
        shapes[rail] = rects
    return (float(size.group(1)), float(size.group(2))), shapes


def def_placement(path, instance):
    """Master, origin in microns and orientation of one component of a DEF."""
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                if units is None:
                    found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                    if found:
                        units = int(found.group(1))
                    continue
                found = re.match(rf"^\s*- {re.escape(instance)} (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 line)
                if found:
                    master, x, y, orient = found.groups()
                    return master, int(x) / units, int(y) / units, orient
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if units is None:
        raise InputError(f"{path} has no UNITS line")
    raise InputError(f"{path} places no {instance}")


def place(rect, size, x, y, orient):
    """A rectangle of the master moved to the die by the DEF's placement."""
    width, height = size
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turn = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (width - u, height - v),
        "FN": lambda u, v: (width - u, v), "FS": lambda u, v: (u, height - v),
        "W": lambda u, v: (height - v, u), "E": lambda u, v: (v, width - u),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (height - v, width - u),
    }
    if orient not in turn:
        raise InputError(f"orientation {orient} is not a DEF orientation")
    moved = [turn[orient](u, v) for u, v in corners]
    xs = sorted(point[0] for point in moved)
    ys = sorted(point[1] for point in moved)
    return (x + xs[0], y + ys[0], x + xs[1], y + ys[1])


def read_map(path, instance):
    """Nodes of the instance in a drop map as (layer, x, y, volts)."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    columns = {"Instance", "Layer", "X location", "Y location", "Voltage"}
    if not rows or not columns <= set(rows[0]):
        raise InputError(f"{path} has no Instance, Layer, X location, Y location and Voltage columns")
    nodes = []
    for row in rows:
        if row["Instance"].replace("\\", "") != instance:
            continue
        try:
            nodes.append((row["Layer"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        except ValueError:
            raise InputError(f"{path} has a line of {instance} that is not numbers: {row}")
    return nodes


def check_drop(folder, lef, layout, instance, report):
    """Drop at the nodes on the sensor's pin shapes, and its mesh and stack parts."""
    tag = f"[{folder}]"
    try:
        master, x, y, orient = def_placement(layout, instance)
        size, shapes = lef_pin_shapes(lef, master)
    except InputError as error:
        report(f"drop {tag}", False, str(error))
        return
    for rail in RAILS:
        level = SUPPLY_V if rail == "VDD" else 0.0
        path = pathlib.Path(folder) / f"{rail}.voltage.csv"
        try:
            nodes = read_map(path, instance)
        except InputError as error:
            report(f"drop/{rail} {tag}", False, str(error))
            continue
        if not nodes:
            report(f"drop/{rail} {tag}", False, f"{path} has no node of {instance}")
            continue
        bars = [place(rect, size, x, y, orient) for rect in shapes[rail]]
        on_pins = [node for node in nodes if node[0] == PIN_LAYER and
                   any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for x0, y0, x1, y1 in bars)]
        if not on_pins:
            seen = ", ".join(sorted({f"{node[0]} ({node[1]:.2f}, {node[2]:.2f})" for node in nodes})[:3])
            report(f"drop/{rail} {tag}", False, f"no node on the {PIN_LAYER} pin shapes of {instance}; "
                                                f"its nodes in {path.name}: {seen}")
            continue

        # Whole drop at the pins
        drops = [(abs(node[3] - level), node) for node in on_pins]
        drop, worst = max(drops)
        limit = PIN_LIMIT * SUPPLY_V
        report(f"drop/{rail} {tag}", drop <= limit,
               f"{1e3 * drop:.2f} mV ({100 * drop / SUPPLY_V:.3f}%) at ({worst[1]:.3f}, {worst[2]:.3f}) of "
               f"{len(on_pins)} nodes on {PIN_LAYER}, limit {1e3 * limit:.1f} mV")

        # Mesh part at the top of the local stack, stack part from there to each pin node
        box = place((0.0, 0.0, size[0], size[1]), size, x, y, orient)
        tops = [node for node in nodes if node[0] == STACK_TOP_LAYER and
                box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3]]
        if not tops:
            report(f"mesh/{rail} {tag}", False, f"no {STACK_TOP_LAYER} node over {instance}, so the mesh and "
                                                f"stack parts are not known")
            continue
        mesh, mesh_node = max((abs(node[3] - level), node) for node in tops)
        report(f"mesh/{rail} {tag}", mesh <= MESH_LIMIT * SUPPLY_V,
               f"{1e3 * mesh:.2f} mV on {STACK_TOP_LAYER} at ({mesh_node[1]:.3f}, {mesh_node[2]:.3f}) of "
               f"{len(tops)} nodes, limit {1e3 * MESH_LIMIT * SUPPLY_V:.1f} mV")
        stacks = []
        for pin_drop, node in drops:
            above = min(tops, key=lambda top: (top[1] - node[1]) ** 2 + (top[2] - node[2]) ** 2)
            stacks.append((pin_drop - abs(above[3] - level), node))
        stack, stack_node = max(stacks)
        report(f"stack/{rail} {tag}", stack <= STACK_LIMIT * SUPPLY_V,
               f"{1e3 * stack:.2f} mV from {STACK_TOP_LAYER} down to ({stack_node[1]:.3f}, {stack_node[2]:.3f}) on "
               f"{PIN_LAYER}, limit {1e3 * STACK_LIMIT * SUPPLY_V:.1f} mV")


def check_timing(folder, report):
    """Setup and hold of the configuration pins and of the alarm's register at each corner."""
    folder = pathlib.Path(folder)
    for corner in CORNERS:
        try:
            lines = (folder / f"func_{corner}.summary").read_text().splitlines()
        except OSError as error:
            report(f"timing/{corner}", False, f"no summary: {error.strerror}")
            continue
        if not lines or lines[-1] != "end":
            report(f"timing/{corner}", False, "the timing run did not finish")
            continue
        pins = re.search(r"^sensor pins (\d+) (\d+)$", "\n".join(lines), re.M)
        if not pins or pins.groups() != (str(CONFIG_BITS), "1"):
            report(f"timing/{corner}", False, "the sensor's configuration and alarm pins were not found")
            continue
        for check in ("setup", "hold"):
            config = [line.split() for line in lines if line.startswith(f"sensor config {check} ")]
            slacks = [float(fields[4]) for fields in config if len(fields) == 6 and fields[4] != "none"]
            if len(slacks) != CONFIG_BITS:
                report(f"config/{check}/{corner}", False, f"{len(slacks)} of {CONFIG_BITS} pins have a timed path")
            else:
                worst = min(config, key=lambda fields: float(fields[4]))
                report(f"config/{check}/{corner}", min(slacks) >= 0,
                       f"worst slack {min(slacks):.1f} ps at {worst[3]} from {worst[5]}")
            alarm = [line.split() for line in lines if line.startswith(f"sensor alarm {check} ")]
            if len(alarm) != 1 or len(alarm[0]) != 6:
                report(f"alarm/{check}/{corner}", False, "no timed path from the alarm")
            else:
                fields = alarm[0]
                report(f"alarm/{check}/{corner}", float(fields[4]) >= 0,
                       f"slack {float(fields[4]):.1f} ps into {fields[3]}")

    # The slow corner's view holds the specification's setup figure
    path = folder / "func_SS.sensor.config_setup"
    try:
        text = path.read_text()
    except OSError as error:
        report("config/figure", False, f"{path}: {error.strerror}")
        return
    found = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time$", text, re.M)
    if not found:
        report("config/figure", False, f"{path} has no library setup time")
    else:
        setup = -float(found.group(1))
        report("config/figure", abs(setup - CONFIG_SETUP_PS) < 0.5,
               f"setup of the configuration pins at SS is {setup:.1f} ps, the specification says {CONFIG_SETUP_PS:.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, nargs="+", help="folders of VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layout", required=True, help="DEF that places the instance")
    parser.add_argument("--timing", help="folder of the flat timing runs in func; without it no timing is judged")
    parser.add_argument("--instance", default="u_sensor")
    args = parser.parse_args()
    counts = {"passed": 0, "failed": 0}

    def report(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        counts["passed" if ok else "failed"] += 1

    for folder in args.ir:
        print(f"sensor: drop map in {folder}", flush=True)
        check_drop(folder, args.lef, args.layout, args.instance, report)
    if args.timing:
        print(f"sensor: timing from {args.timing}", flush=True)
        check_timing(args.timing, report)
    else:
        print("note: no timing folder given, so the interface timing is not judged", flush=True)
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] or not counts["passed"] else 0)


if __name__ == "__main__":
    main()
