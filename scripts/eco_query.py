#!/usr/bin/env python3
"""Nets of a gate netlist that carry given functions"""

import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
LISTED = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read each cell's output functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            sequential = re.search(r"\b(ff|latch)\s*\(", block) is not None
            outputs = {}
            for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                if re.search(r"direction\s*:\s*\"?output", body):
                    match = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                    outputs[pin] = match.group(1) if match else None
            cells[name] = (sequential, outputs)
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", text)
    text = re.sub(r"\b1\b", "ONE", text)
    return compile(text, function, "eval")


# Read instances, their masters and pin connections, and the ports
def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    statements = module.split(";")
    ports = {"input": [], "output": []}
    instances = []
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        head = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", words)
        if head:
            kind, msb, lsb, name = head.groups()
            if msb is None:
                ports[kind].append(name)
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not match or match.group(1) in ("module", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = normal(net)
        instances.append((master, normal(name), pins))
    return ports, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def address_patterns(rng):
    values = []
    for index in range(WIDTH):
        pick = index % 4
        if pick == 0:
            values.append(rng.choice(LISTED))
        elif pick == 1:
            values.append(0x008 ^ (1 << rng.randrange(12)) if rng.random() < 0.7 else 0x008)
        elif pick == 2:
            values.append(rng.choice(LISTED) ^ (1 << rng.randrange(12)))
        else:
            values.append(rng.randrange(4096))
    return values


def bits_of(values, bit):
    word = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


def simulate(ports, instances, cells, seed):
    rng = random.Random(seed)
    values = {}
    addresses = {}
    for port in ports["input"]:
        match = re.match(r"(axi_awaddr|axi_araddr)\[(\d+)\]", port)
        if match:
            bus = addresses.setdefault(match.group(1), address_patterns(rng))
            values[port] = bits_of(bus, int(match.group(2)))
        else:
            values[port] = rng.getrandbits(WIDTH)

    # Register and macro outputs are free variables
    combinational = []
    driver = {}
    for master, name, pins in instances:
        sequential, outputs = cells.get(master, (True, {}))
        known = master in cells
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (master, name, pin)
                if sequential or not known or outputs[pin] is None:
                    values[net] = rng.getrandbits(WIDTH)
        if known and not sequential:
            combinational.append((master, name, pins))

    # Macro outputs and nets that no gate drives are free too
    gate_outputs = set()
    for master, name, pins in combinational:
        gate_outputs.update(net for pin, net in pins.items() if pin in cells[master][1])
    for master, name, pins in combinational:
        for pin, net in pins.items():
            if pin not in cells[master][1] and net not in values and net not in gate_outputs:
                values[net] = rng.getrandbits(WIDTH)

    # Evaluate the gates in order of their inputs
    pending = list(combinational)
    code = {}
    while pending:
        left = []
        for master, name, pins in pending:
            outputs = cells[master][1]
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if any(net not in values for net in inputs.values()):
                left.append((master, name, pins))
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            scope.update(ZERO=0, ONE=MASK)
            for pin, function in outputs.items():
                if pin in pins and function is not None:
                    key = (master, pin)
                    if key not in code:
                        code[key] = python_expression(function)
                    values[pins[pin]] = eval(code[key], {}, scope) & MASK
        if len(left) == len(pending):
            sys.exit(f"eco query: {len(left)} gates form a loop or read an undriven net")
        pending = left
    return values, driver


def register_output(instances, values, pattern):
    found = [pins for master, name, pins in instances if re.fullmatch(pattern, name) and "QN" in pins]
    if len(found) != 1:
        sys.exit(f"eco query: {len(found)} registers match {pattern}")
    return MASK & ~values[found[0]["QN"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or their globs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("eco query: reading Liberty and the netlist")
    cells = read_liberty(sorted(path for pattern in args.liberty for path in glob.glob(pattern)))
    if not cells:
        sys.exit("eco query: no cell in the Liberty files")
    ports, instances = read_netlist(args.netlist)
    print(f"eco query: {len(instances)} instances, {len(cells)} cell types")
    values, driver = simulate(ports, instances, cells, args.seed)

    def port(name):
        return values[name]

    def q(pattern):
        return register_output(instances, values, pattern)

    def address_is(bus, address):
        word = MASK
        for bit in range(12):
            value = port(f"{bus}[{bit}]")
            word &= value if (address >> bit) & 1 else ~value
        return word & MASK

    def upper_zero(bus):
        word = MASK
        for bit in range(4, 12):
            word &= ~port(f"{bus}[{bit}]")
        return word & MASK

    axi_reset_n = q(r"u_clock_divider\.axi_logic_reset_n\$\S*")
    write_fire = q(r"u_axi_slave\.write_ready\$\S*") & port("axi_awvalid") & port("axi_wvalid")
    read_fire = q(r"u_axi_slave\.read_ready\$\S*") & port("axi_arvalid")
    targets = {
        "alarm_n": MASK & ~q(r"status_alarm\$\S*"),
        "core_reset_n": q(r"control_reset_n\$\S*"),
        "axi_reset": MASK & ~axi_reset_n,
        "write_upper": write_fire & port("axi_wstrb[0]") & upper_zero("axi_awaddr"),
        "write_low_zero": MASK & ~port("axi_awaddr[0]") & ~port("axi_awaddr[1]"),
        "write_address_3": port("axi_awaddr[3]"),
        "write_address_2": port("axi_awaddr[2]"),
        "write_data_3": port("axi_wdata[3]"),
        "read_not_status": MASK & ~address_is("axi_araddr", 0x008),
        "read_accept": axi_reset_n & read_fire,
    }

    # Every driven net whose value equals a target's
    by_value = {}
    for net, value in values.items():
        if net in driver or net in ports["input"]:
            by_value.setdefault(value, []).append(net)
    lines = []
    for name, value in targets.items():
        if value in (0, MASK):
            sys.exit(f"eco query: the patterns never toggle {name}")
        nets = sorted(by_value.get(value, []))
        print(f"eco query: {name}: {len(nets)} nets")
        if not nets:
            sys.exit(f"eco query: no net carries {name}")
        lines.append(f"set eco_candidates({name}) {{{' '.join('{' + net + '}' for net in nets)}}}")
    with open(args.out, "w") as file:
        file.write("# Written by scripts/eco_query.py\n" + "\n".join(lines) + "\n")
    print(f"eco query: wrote {args.out}")


if __name__ == "__main__":
    main()
