# Floorplan and scan check

import argparse
import math
import os
import pathlib
import re
import sys
import tomllib

# The specification's targets. The bank's utilization is the specification's 52%,
# within 51% to 53% for a placed and a routed bank alike. Its core is sized at 52%
# with room for the hold buffers that only the fast-corner repair adds, so a placed
# bank reads below a routed one.
BANK_UTILIZATION = 0.52
BANK_UTILIZATION_BELOW = 0.01
BANK_UTILIZATION_ABOVE = 0.01
CHANNEL_MAX_UM = 12.0
SENSOR_HALO_UM = 4.0
SENSOR_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4"]
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.05
WEST_STRIP_UM = 25.0
WEST_STRIP_TOLERANCE = 0.1
BANK_BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
BANK_PIN_STRIP_MAX_UM = 1.5
BANK_M6_PIN_STRIP_MAX_UM = 0.192
BANK_CORNERS = ["ss", "tt", "ff"]
BANK_COLUMNS = 4
M6_FREE_SHARE = 1.0 / 3
WEST_PORTS = ["rst_n", "fetch_*", "pred_*", "upd_*"]
SOUTH_PORTS = ["clk", "axi_*", "sensor_alarm", "scan_*"]
SCAN_CHAINS = {"top": 16, "bank": 2}
BANK_MASTER = "bpu_bank"
SENSOR_MASTER = "droop_sensor"
STORE_MASTER = "fakeram_256x128"
TABLE_MASTER = "fakeram7_128x64"
SRAM_MASTERS = ["fakeram_256x64", "fakeram7_128x64", "fakeram_256x128"]

# One spare module, by cell name, and the Vt flavours that its cells may take. The flow places
# every spare as an L cell, and the repairs leave fixed cells alone.
SPARE_MODULE = {"tie": "TIELOx1", "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
                "inv0": "INVx1", "inv1": "INVx1", "aoi": "AOI22x1", "oai": "OAI22x1", "buf": "BUFx2",
                "flop": "SDFHx1"}
SPARE_FLAVOURS = ["L"]
SPARE_NAME = re.compile(r"spare_(\d+)_(" + "|".join(SPARE_MODULE) + r")(_\d+)?")

# Where the views and the flow's settings lie
LEVELS = {
    "top": {"limits": "signoff/bpu.limits.toml", "flow": "flow/bpu", "settings": "flow/bpu/settings.tcl"},
    "bank": {"limits": "signoff/bpu_bank.limits.toml", "flow": "flow/bpu_bank", "settings": "flow/bpu_bank/config.tcl"},
}
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]


KEPT = []


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    """Read the plain 'set NAME VALUE' lines of a Tcl settings file."""
    values = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error.strerror}")
    for line in text.splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def routing_top_layer(level, settings):
    """The highest signal layer that the flow allows."""
    if "max_routing_layer" in settings:
        return settings["max_routing_layer"]
    found = set()
    for script in sorted(pathlib.Path(LEVELS[level]["flow"]).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", script.read_text()):
            found.add(match.group(2))
    if len(found) != 1:
        raise Unreadable(f"the {level} flow sets {len(found)} different top signal layers")
    return found.pop()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer {name} is not a metal layer")
    return int(match.group(1))


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def signal_wire_layers(def_path):
    """Layers of the routed signal wires in the DEF's NETS section."""
    layers = set()
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", line):
                    layers.add(match.group(1))
    return layers


def signal_wire_segments(def_path, layer_name, dbu_per_um):
    """Boxes of the routed signal wires on one layer, in DEF units, without their width."""
    pattern = re.compile(r"(?:ROUTED|NEW)\s+" + layer_name + r"\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                         r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    segments = []
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                if int(line.split()[3]) != dbu_per_um:
                    raise Unreadable(f"{def_path} has {line.split()[3]} units a micron, the LEF {dbu_per_um}")
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for match in pattern.finditer(line):
                    x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    segments.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return segments


def load(level, def_path, bank_lef):
    import odb
    from openroad import Design, Tech

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set")
    lefs = [os.path.join(flow_home, "platforms/asap7/lef", name) for name in KIT_LEFS]
    if level == "top":
        lefs += [bank_lef, "views/droop_sensor.lef"]
    else:
        lefs += [os.path.join(flow_home, "platforms/asap7/lef", f"{name}.lef") for name in SRAM_MASTERS]
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    tech = Tech()
    for path in lefs:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    # Keep the database alive, or the block's objects are freed on return
    KEPT.extend([tech, design])
    block = design.getBlock()
    if block is None or block.getDieArea().dx() == 0:
        raise Unreadable(f"{def_path} has no design or no die area")
    return block, tech.getDB().getTech().getDbUnitsPerMicron()


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def utilization(block, core=None):
    core = core or block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return area / (core.dx() * core.dy())


def bank_core(block):
    import odb

    # Rows under the wall columns are too short for taps and are dropped, so the database's core
    # (the rows' extent) is narrower than the floorplan's. Take the die less the rows' margin instead.
    die = block.getDieArea()
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise Unreadable("the bank has no rows")
    margin = min(box.yMin() for box in rows) - die.yMin()
    return odb.Rect(die.xMin() + margin, die.yMin() + margin, die.xMax() - margin, die.yMax() - margin)


def check_pins(report, block, dbu, level, top_layer):
    die = block.getDieArea()
    signal_pins = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if not signal_pins:
        raise Unreadable("the DEF has no signal pins")
    misplaced = []
    for term in signal_pins:
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{term.getName()} (unplaced)")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        name = term.getName()
        if level == "bank":
            if box.yMin() != die.yMin() or layer != "M5":
                misplaced.append(f"{name} ({layer})")
        elif matches(name, WEST_PORTS):
            if box.xMin() != die.xMin():
                misplaced.append(f"{name} (not west)")
        elif matches(name, SOUTH_PORTS):
            if box.yMin() != die.yMin():
                misplaced.append(f"{name} (not south)")
        else:
            misplaced.append(f"{name} (no edge)")
        if layer_number(layer) > layer_number(top_layer):
            misplaced.append(f"{name} (on {layer})")
    where = "the spine-facing south edge on M5" if level == "bank" else "the west and south edges by group"
    report.check("pin sides", not misplaced,
                 f"{len(signal_pins)} pins on {where}" if not misplaced else f"{len(misplaced)} misplaced: "
                 + ", ".join(misplaced[:6]))


def check_scan(report, block, level):
    """Trace every chain from scan_in[i] to scan_out[i] through scan flops, buffers and banks."""
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
            flops[inst.getName()] = inst
    plain = [name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDF")]
    report.check("scan flops", bool(flops) and not plain,
                 f"{len(flops)} flops, all scan flops" if not plain else f"{len(plain)} of {len(flops)} flops "
                 f"have no scan input, such as {plain[0]}")

    def next_links(net, chain):
        """Chain elements that a net reaches, through buffers and inverters only."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            if any(term.getName() == f"scan_out[{chain}]" for term in current.getBTerms()):
                found.append(("port", None))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if inst.getName() in flops and pin == "SI":
                    found.append(("flop", inst))
                elif master == BANK_MASTER and pin.startswith("scan_in["):
                    found.append(("bank", inst.findITerm(pin.replace("scan_in", "scan_out"))))
                elif re.match(r"^(BUF|INV|HB)", master):
                    pending.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
        return found

    expected = SCAN_CHAINS[level]
    on_chain = set()
    complete = 0
    problems = []
    for chain in range(expected):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = start.getNet()
        for _ in range(len(flops) + 2 * SCAN_CHAINS["top"] + 1):
            links = next_links(net, chain)
            if len(links) != 1:
                problems.append(f"chain {chain} {'forks' if links else 'stops'} at net {net.getName()}")
                break
            kind, item = links[0]
            if kind == "port":
                complete += 1
                break
            if kind == "flop":
                on_chain.add(item.getName())
                item = item.findITerm("QN") or item.findITerm("Q")
            net = item.getNet() if item is not None else None
            if net is None:
                problems.append(f"chain {chain} stops at an open output")
                break
    report.check("scan chains", complete == expected and not problems,
                 f"{complete} of {expected} chains run from scan_in to scan_out"
                 + ("" if not problems else "; " + "; ".join(problems[:3])))
    missing = [name for name in flops if name not in on_chain]
    report.check("flops on chains", bool(flops) and not missing,
                 f"{len(on_chain)} of {len(flops)} flops lie on a chain"
                 + ("" if not missing else f", not {missing[0]}"))
    return on_chain


def driven_from(net, port):
    """Whether a net is driven from a port, directly or through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|INV|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def spare_cells(block):
    """The spare modules by number, and the tie cells that the repair split off their tie net."""
    modules = {}
    split_ties = {}
    strays = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match and not match.group(3):
            modules.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        elif match and inst.getMaster().getType() == "CORE_TIELOW":
            split_ties.setdefault(int(match.group(1)), set()).add(name)
        else:
            strays.append(name)
    return modules, split_ties, strays


def check_spare_connections(module, number, split_ties, scan_enable, clock):
    """Problems with one module's tie-offs, open outputs, scan enable and clock."""
    problems = []
    own_ties = {f"spare_{number}_tie"} | split_ties.get(number, set())
    members = {inst.getName() for inst in module.values()}
    for role, inst in module.items():
        if role == "tie":
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            where = f"{inst.getName()}/{pin}"
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                if role != "flop" and net is not None and (net.getITermCount() > 1 or net.getBTermCount()):
                    problems.append(f"{where} drives {net.getName()}")
                continue
            if pin == "SI":
                continue
            if pin == "SE":
                if not driven_from(net, scan_enable):
                    problems.append(f"{where} is not on {scan_enable}")
                continue
            if pin == "CLK":
                if not driven_from(net, clock):
                    problems.append(f"{where} is {'open' if net is None else 'not on the clock tree of ' + clock}")
                continue
            if net is None:
                problems.append(f"{where} is open")
                continue
            drivers = [term.getInst().getName() for term in net.getITerms() if term.isOutputSignal()]
            loads = {term.getInst().getName() for term in net.getITerms() if not term.isOutputSignal()}
            if len(drivers) != 1 or drivers[0] not in own_ties or net.getBTermCount():
                problems.append(f"{where} is on {net.getName()}, not tied low by spare_{number}")
            elif not loads <= members:
                problems.append(f"{net.getName()} also feeds {sorted(loads - members)[0]}")
    return problems


def check_spares(report, block, dbu, settings, on_chain):
    modules, split_ties, strays = spare_cells(block)
    numbers = sorted(modules)
    if not numbers:
        for item in ("spare cells", "spare mix", "spare tie-offs", "spare placement", "spare reach",
                     "spare flops on chains"):
            report.check(item, False, "no spare module" + (f", only {strays[0]}" if strays else ""))
        return

    # Count the modules, numbered from 0 without a gap and each complete
    problems = []
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if gaps:
        problems.append("numbers skip " + ", ".join(str(number) for number in gaps[:6]))
    for number in numbers:
        missing = [role for role in SPARE_MODULE if role not in modules[number]]
        if missing:
            problems.append(f"spare_{number} lacks {', '.join(missing)}")
    report.check("spare cells", not problems,
                 f"{len(numbers)} modules, spare_0 to spare_{len(numbers) - 1}, each complete" if not problems
                 else f"{len(numbers)} modules, " + "; ".join(problems[:4]))

    # Check the masters, and that every split tie cell has its module
    wrong = [f"{name} (no module)" for number, names in split_ties.items() if number not in modules
             for name in sorted(names)][:4]
    wrong += [f"{name} (not a spare cell)" for name in strays[:4]]
    for number in numbers:
        for role, inst in sorted(modules[number].items()):
            master = inst.getMaster().getName()
            allowed = [f"{SPARE_MODULE[role]}_ASAP7_75t_{flavour}" for flavour in SPARE_FLAVOURS]
            if master not in allowed:
                wrong.append(f"{inst.getName()} is {master}")
    cells = " ".join(f"{list(SPARE_MODULE.values()).count(master)} {master}"
                     for master in dict.fromkeys(SPARE_MODULE.values()))
    report.check("spare mix", not wrong,
                 f"every module holds {cells}, as {' or '.join(SPARE_FLAVOURS)} cells" if not wrong
                 else f"{len(wrong)} wrong, such as " + ", ".join(wrong[:4]))

    # Check the tie-offs, open outputs, scan enable and clock
    clock = settings.get("clock_port", "clk")
    problems = []
    for number in numbers:
        problems += check_spare_connections(modules[number], number, split_ties, "scan_en", clock)
    split = sum(len(names) for number, names in split_ties.items() if number in modules)
    report.check("spare tie-offs", not problems,
                 f"every input tied low by its own module ({split} by tie cells split off the module's net), "
                 f"outputs open, flops on scan_en and the {clock} tree" if not problems
                 else f"{len(problems)} wrong, such as " + ", ".join(problems[:4]))

    # Check the placement. The database reads a DEF's FIXED as FIRM.
    loose = [inst.getName() for number in numbers for inst in modules[number].values()
             if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report.check("spare placement", not loose,
                 f"{sum(len(module) for module in modules.values())} spare cells FIXED" if not loose
                 else f"{len(loose)} spare cells not FIXED, such as {loose[0]}")

    check_spare_reach(report, block, dbu, settings, modules)

    # Find every spare flop on a chain
    flops = [modules[number]["flop"].getName() for number in numbers if "flop" in modules[number]]
    off = [name for name in flops if name not in on_chain]
    report.check("spare flops on chains", bool(flops) and not off,
                 f"{len(flops) - len(off)} of {len(flops)} spare flops lie on a chain"
                 + ("" if not off else f", not {', '.join(off[:4])}"))


def check_spare_reach(report, block, dbu, settings, modules):
    if "spare_reach" not in settings:
        report.check("spare reach", False, "the settings give no spare_reach")
        return
    reach_um = float(settings["spare_reach"])
    reach = reach_um * dbu

    # Bucket the spare cells on a grid as wide as the reach, and search it ring by ring
    bins = {}
    for module in modules.values():
        for inst in module.values():
            box = box_of(inst)
            for column in range(int(box[0] // reach), int(box[2] // reach) + 1):
                for row in range(int(box[1] // reach), int(box[3] // reach) + 1):
                    bins.setdefault((column, row), []).append(box)
    die = block.getDieArea()
    rings = int(max(die.dx(), die.dy()) // reach) + 2

    def nearest(x, y):
        column = int(x // reach)
        row = int(y // reach)
        best = math.inf
        for ring in range(rings + 1):
            # Stop once the ring lies farther out than the nearest spare found
            if (ring - 1) * reach > best:
                break
            for near_column in range(column - ring, column + ring + 1):
                edge = ring == 0 or near_column in (column - ring, column + ring)
                for near_row in range(row - ring, row + ring + 1) if edge else (row - ring, row + ring):
                    for x0, y0, x1, y1 in bins.get((near_column, near_row), ()):
                        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                        best = min(best, distance)
        return best

    # Measure from every logic cell's centre to the outline of the nearest spare cell
    kinds = {}
    checked = 0
    farthest = (-1.0, None, 0, 0)
    beyond = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kinds.get(master.getName())
        if kind is None:
            kind = kinds[master.getName()] = master.getType()
        if kind != "CORE" or not inst.isPlaced() or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distance = nearest(x, y)
        checked += 1
        if distance > reach:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), x, y)
    if not checked:
        report.check("spare reach", False, "no placed logic cell")
        return
    distance, name, x, y = farthest
    where = f"the farthest {distance / dbu:.1f} um from a spare cell ({name} at {x / dbu:.1f} {y / dbu:.1f} um)"
    report.check("spare reach", not beyond,
                 f"{checked} logic cells within {reach_um} um, {where}" if not beyond
                 else f"{beyond} of {checked} logic cells lie beyond {reach_um} um, {where}")


def check_routing(report, def_path, level, settings, limits, block):
    limit = limits.get("routing", {}).get("top_layer")
    if not limit:
        raise Unreadable(f"the limits of the {level} have no routing top_layer")
    flow_layer = routing_top_layer(level, settings)
    report.check("flow routing layers", layer_number(flow_layer) <= layer_number(limit),
                 f"the flow routes signals up to {flow_layer}, the limit is {limit}")
    used = signal_wire_layers(def_path)
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(limit))
    report.check("signal wire layers", not above,
                 f"signal wires on {', '.join(sorted(used, key=layer_number)) or 'no layer yet'}"
                 + ("" if not above else f", above {limit}: {', '.join(above)}"))

    if level == "bank":
        # Count the M6 blockages that span the die; they keep the core's bus tracks free
        die = block.getDieArea()
        spans = []
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer().getName() == "M6" and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
                spans.append((box.yMin(), box.yMax()))
        free = 0
        reach = die.yMin()
        for low, high in sorted(spans):
            low = max(low, reach)
            if high > low:
                free += high - low
                reach = high
        share = free / die.dy()
        report.check("free M6 tracks", share >= M6_FREE_SHARE - 1e-6,
                     f"{100 * share:.1f}% of the M6 tracks are kept free, at least {100 * M6_FREE_SHARE:.1f}% needed")


def check_bank_views(report, bank_lef):
    """The slow, typical and fast Liberty views beside the bank's abstract."""
    folder = os.path.dirname(bank_lef)
    missing = [f"bpu_bank_{corner}.lib" for corner in BANK_CORNERS
               if not os.path.isfile(os.path.join(folder, f"bpu_bank_{corner}.lib"))]
    report.check("bank views", not missing,
                 f"slow, typical and fast Liberty beside {bank_lef}" if not missing
                 else f"{folder} lacks {', '.join(missing)}")


def check_top_banks(report, block, dbu, def_path, banks):
    die = block.getDieArea()

    # West strip between the die's edge and the west column of banks
    west = [box_of(banks[0])[0], box_of(banks[BANK_COLUMNS])[0]]
    strip = (min(west) - die.xMin()) / dbu
    report.check("west strip", abs(strip / WEST_STRIP_UM - 1) <= WEST_STRIP_TOLERANCE and west[0] == west[1],
                 f"the banks stand {strip:.3f} um from the west edge, target {WEST_STRIP_UM} um "
                 f"within {100 * WEST_STRIP_TOLERANCE:.0f}%")

    # Routing blockages over each bank but for a strip along its pin edge, three tracks deep on M6
    open_layers = []
    for number, inst in sorted(banks.items()):
        outline = box_of(inst)
        pin_at_top = inst.getOrient() == "MX"
        for layer in BANK_BLOCKED_LAYERS:
            needed = pin_strip_cut(outline, pin_at_top, BANK_M6_PIN_STRIP_MAX_UM if layer == "M6"
                                   else BANK_PIN_STRIP_MAX_UM, dbu)
            covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                          and covers(box_of_rect(obstruction.getBBox()), needed)
                          for obstruction in block.getObstructions())
            if not covered:
                open_layers.append(f"{inst.getName()} {layer}")
    report.check("bank routing blockage", not open_layers,
                 f"M1 to M6 blocked over every bank, M6 to within {BANK_M6_PIN_STRIP_MAX_UM} um of the pin edge"
                 if not open_layers else f"{len(open_layers)} layers open, such as {', '.join(open_layers[:4])}")

    # No signal wire of the top on M6 over a bank, beyond the pin strip
    kept = [pin_strip_cut(box_of(inst), inst.getOrient() == "MX", BANK_M6_PIN_STRIP_MAX_UM, dbu)
            for inst in banks.values()]
    over = [segment for segment in signal_wire_segments(def_path, "M6", dbu)
            if any(overlaps(segment, box) for box in kept)]
    report.check("free M6 tracks", not over,
                 f"no signal wire on M6 over a bank beyond {BANK_M6_PIN_STRIP_MAX_UM} um of its pin edge" if not over
                 else f"{len(over)} M6 wires over banks, the first at {over[0][0] / dbu:.3f} {over[0][1] / dbu:.3f} um")


def pin_strip_cut(outline, pin_at_top, strip_um, dbu):
    """A bank's outline less the strip along its pin edge."""
    strip = int(round(strip_um * dbu))
    if pin_at_top:
        return outline[0], outline[1], outline[2], outline[3] - strip
    return outline[0], outline[1] + strip, outline[2], outline[3]


def box_of_rect(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def check_top(report, block, dbu, settings, def_path):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.check("aspect ratio", abs(aspect / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE,
                 f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um is {aspect:.3f}:1, target {TOP_ASPECT}:1 "
                 f"within {100 * TOP_ASPECT_TOLERANCE:.0f}%")

    banks = {}
    sensors = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == BANK_MASTER:
            match = re.search(r"(\d+)$", inst.getName())
            if not match:
                raise Unreadable(f"bank {inst.getName()} has no number")
            banks[int(match.group(1))] = inst
        elif master == SENSOR_MASTER:
            sensors.append(inst)
    if sorted(banks) != list(range(2 * BANK_COLUMNS)) or len(sensors) != 1:
        raise Unreadable(f"expected banks 0 to {2 * BANK_COLUMNS - 1} and one sensor, found {sorted(banks)} "
                         f"and {len(sensors)} sensors")

    # Orientation and rows: north row R0 above the spine, south row MX below it
    wrong = []
    north = [banks[number] for number in range(BANK_COLUMNS)]
    south = [banks[number] for number in range(BANK_COLUMNS, 2 * BANK_COLUMNS)]
    north_bottom = min(box_of(inst)[1] for inst in north)
    south_top = max(box_of(inst)[3] for inst in south)
    for inst in north:
        if inst.getOrient() != "R0" or box_of(inst)[1] < south_top:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    for inst in south:
        if inst.getOrient() != "MX" or box_of(inst)[3] > north_bottom:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    for row in (north, south):
        xs = [box_of(inst)[0] for inst in row]
        if xs != sorted(xs):
            wrong.append("banks not west to east")
    report.check("macro orientation", not wrong,
                 "banks 0 to 3 north R0 and 4 to 7 south MX, west to east" if not wrong else ", ".join(wrong))

    # Channels between the columns
    gaps = []
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            gaps.append((box_of(east)[0] - box_of(west)[2]) / dbu)
    report.check("channels", all(0 <= gap <= CHANNEL_MAX_UM + 1e-6 for gap in gaps),
                 f"{min(gaps):.3f} to {max(gaps):.3f} um between columns, at most {CHANNEL_MAX_UM} um")

    # Sensor in the spine, with its halo free of cells and no routing on M1 to M4
    sensor = box_of(sensors[0])
    in_spine = sensor[1] >= south_top and sensor[3] <= north_bottom
    report.check("sensor position", in_spine,
                 f"{sensors[0].getName()} at {sensor[0] / dbu:.3f} {sensor[1] / dbu:.3f} um, "
                 + ("in the spine" if in_spine else "outside the spine"))
    halo = int(round(SENSOR_HALO_UM * dbu))
    keep_out = (sensor[0] - halo, sensor[1] - halo, sensor[2] + halo, sensor[3] + halo)
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getName() != sensors[0].getName() and overlaps(box_of(inst), keep_out)]
    report.check("sensor halo", not intruders,
                 f"no cell within {SENSOR_HALO_UM} um of the sensor" if not intruders
                 else f"{len(intruders)} cells in the halo, such as {intruders[0]}")
    blocked = {layer: False for layer in SENSOR_BLOCKED_LAYERS}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        if layer in blocked and covers((box.xMin(), box.yMin(), box.xMax(), box.yMax()), sensor):
            blocked[layer] = True
    open_layers = [layer for layer, done in blocked.items() if not done]
    report.check("sensor routing blockage", not open_layers,
                 "M1 to M4 blocked over the sensor" if not open_layers
                 else f"no routing blockage over the sensor on {', '.join(open_layers)}")

    # Clock under the centre channel
    clock = block.findBTerm("clk")
    boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    west_edge = box_of(banks[BANK_COLUMNS // 2 - 1])[2]
    east_edge = box_of(banks[BANK_COLUMNS // 2])[0]
    centered = bool(boxes) and boxes[0].yMin() == die.yMin() and west_edge <= boxes[0].xMin() <= east_edge
    report.check("clock pin", centered,
                 "clk on the south edge under the centre channel" if centered else "clk is not under the centre channel")
    check_top_banks(report, block, dbu, def_path, banks)


def check_bank(report, block, dbu):
    core = bank_core(block)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SRAM_MASTERS]
    if len(srams) != 7:
        raise Unreadable(f"expected seven SRAMs in the bank, found {len(srams)}")

    # Pins of each SRAM, on its west edge in R0, face the bank's centre line
    center = (core.xMin() + core.xMax()) / 2
    wrong = []
    for inst in srams:
        x0, _, x1, _ = box_of(inst)
        west_of_center = (x0 + x1) / 2 < center
        faces_east = inst.getOrient() in ("MY", "R180")
        if west_of_center != faces_east:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")

    # Each wall column holds a store with a tagged table right below it
    for store in (inst for inst in srams if inst.getMaster().getName() == STORE_MASTER):
        x0, y0, x1, _ = box_of(store)
        at_wall = abs(x0 - core.xMin()) < dbu or abs(x1 - core.xMax()) < dbu
        below = [inst for inst in srams if inst.getMaster().getName() == TABLE_MASTER
                 and box_of(inst)[0] == x0 and box_of(inst)[3] <= y0]
        if not at_wall or not below:
            wrong.append(f"{store.getName()} is not a wall column over a tagged table")
    report.check("macro orientation", not wrong,
                 "SRAM pins face the centre, stores stand at the walls over a tagged table" if not wrong
                 else ", ".join(wrong[:4]))

    value = utilization(block, core)
    low = BANK_UTILIZATION - BANK_UTILIZATION_BELOW
    high = BANK_UTILIZATION + BANK_UTILIZATION_ABOVE
    report.check("utilization", low <= value <= high,
                 f"{100 * value:.1f}% of the core, target {100 * BANK_UTILIZATION:.0f}% "
                 f"({100 * low:.0f}% to {100 * high:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan and scan targets. "
                                     "Run it with openroad -exit -no_init -python from the project's root.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--settings", help="the flow's settings (default: the level's own)")
    bank_lef = os.environ.get("BANK_LEF") or os.path.join(os.environ.get("BANK_VIEWS", "build/bpu_bank/views"),
                                                          "bpu_bank.lef")
    parser.add_argument("--bank-lef", default=bank_lef, help="the bank's abstract, for the top")
    arguments = parser.parse_args()

    level = arguments.level
    report = Report()
    print(f"check_floorplan: {level} level, {arguments.def_path}", flush=True)
    try:
        settings = read_settings(arguments.settings or LEVELS[level]["settings"])
        with open(LEVELS[level]["limits"], "rb") as stream:
            limits = tomllib.load(stream)
        block, dbu = load(level, arguments.def_path, arguments.bank_lef)
        if level == "top":
            check_bank_views(report, arguments.bank_lef)
            check_top(report, block, dbu, settings, arguments.def_path)
        else:
            check_bank(report, block, dbu)
        top_layer = limits.get("routing", {}).get("top_layer", "M0")
        check_pins(report, block, dbu, level, top_layer)
        check_routing(report, arguments.def_path, level, settings, limits, block)
        on_chain = check_scan(report, block, level)
        check_spares(report, block, dbu, settings, on_chain)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  input: {error}", flush=True)
        report.failed += 1

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


sys.exit(main())
