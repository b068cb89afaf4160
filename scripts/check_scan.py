# Scan shift check

import argparse
import json
import pathlib
import random
import re
import subprocess
import sys

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
EXTRA_CYCLES = 256
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Broken(f"unreadable text at '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group())
    return found


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise Broken(f"expected '{expected}' and found '{item}' at token {self.at}")
        self.at += 1
        return item

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """A list of terms, most significant first: (name, index or None, range or None) or a constant bit."""
        item = self.peek()
        if item == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        if item == ")":
            return []
        self.take()
        if re.match(r"\d*'", item) or item.isdigit():
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [(item, None, (high, low))]
            self.take("]")
            return [(item, high, None)]
        return [(item, None, None)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    item = self.take()
                    if item != ",":
                        module.ports.append(item)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            item = self.take()
            if item == "endmodule":
                return
            if item in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bounds = self.bounds()
                while True:
                    name = self.take()
                    if item in ("input", "output", "inout"):
                        module.direction[name] = item
                    module.width.setdefault(name, bounds)
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                master = item
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def constant_bits(item):
    if item.isdigit():
        return [f"'{bit}" for bit in format(int(item), "b")]
    size, value = item.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b") for digit in digits)
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"'{bit}" for bit in bits]


def bit_names(module, terms):
    names = []
    for term in terms:
        if isinstance(term, str):
            names.append(term)
            continue
        name, index, bounds = term
        if index is not None:
            names.append(f"{name}[{index}]")
            continue
        bounds = bounds or module.width.get(name)
        if bounds is None:
            names.append(name)
        else:
            high, low = bounds
            step = -1 if high >= low else 1
            names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return names


def port_bits(module, port):
    bounds = module.width.get(port)
    if bounds is None:
        return [port]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    """One module with its nets joined through assign statements."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for one, other in zip(bit_names(module, left), bit_names(module, right)):
                self.join(one, other)
        self.loads = {}
        self.outputs = {}
        for master, name, pins in module.instances:
            child = modules.get(master)
            connected = {}
            for pin, terms in pins.items():
                nets = bit_names(module, terms)
                pin_names = port_bits(child, pin) if child else ([pin] if len(nets) == 1 else
                                                                [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)])
                if len(pin_names) != len(nets):
                    raise Broken(f"{module.name}: {name}.{pin} has {len(nets)} bits for {len(pin_names)} pins")
                for pin_name, net in zip(pin_names, nets):
                    connected[pin_name] = self.find(net)
                    self.loads.setdefault(self.find(net), []).append((master, name, pin_name))
            self.outputs[name] = connected
        self.masters = {name: master for master, name, _ in module.instances}
        self.ports_on = {}
        for port in module.ports:
            if port == "scan_out":
                for bit in port_bits(module, port):
                    self.ports_on.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other

    def output_net(self, instance, pin):
        net = self.outputs[instance].get(pin)
        if net is None or net.startswith("'"):
            raise Broken(f"{self.module.name}: {instance}.{pin} drives nothing")
        return net

    def next_links(self, net, inverted, seen):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        if net in seen:
            return []
        seen.add(net)
        found = [("port", bit, inverted) for bit in self.ports_on.get(net, [])]
        for master, instance, pin in self.loads.get(net, []):
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                found += self.next_links(self.output_net(instance, "Y"), inverted ^ bool(INVERTER.match(master)), seen)
            elif pin.startswith("scan_in") and not FLOP.match(master):
                found.append(("block", (instance, pin), inverted))
        return found


def trace_chain(netlists, module_name, input_bit, output_bit, prefix=""):
    """The flops from a scan input to its scan output, in shift order, and whether the chain inverts."""
    netlist = netlists[module_name]
    net = netlist.find(input_bit)
    inverted = False
    flops = []
    visited = set()
    while True:
        links = netlist.next_links(net, inverted, set())
        if len(links) != 1:
            where = flops[-1] if flops else input_bit
            what = "no scan input or port" if not links else f"{len(links)} scan inputs or ports"
            raise Broken(f"{prefix}{input_bit}: after {where} ({len(flops)} flops) the chain reaches {what}")
        kind, target, inverted = links[0]
        if kind == "port":
            if target != output_bit:
                raise Broken(f"{prefix}{input_bit} ends on {target}, not on {output_bit}")
            return flops, inverted
        if kind == "flop":
            if target in visited:
                raise Broken(f"{prefix}{input_bit}: the chain comes back to {target}")
            visited.add(target)
            flops.append(prefix + target)
            net = netlist.output_net(target, "QN")
            inverted = not inverted
            continue
        instance, pin = target
        master = netlist.masters[instance]
        if master not in netlists:
            raise Broken(f"{prefix}{instance} is a {master}, whose netlist is not given")
        inner_out = pin.replace("scan_in", "scan_out")
        inner, inner_inverted = trace_chain(netlists, master, pin, inner_out, f"{prefix}{instance}/")
        flops += inner
        inverted ^= inner_inverted
        net = netlist.output_net(instance, inner_out)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Broken(f"{path}: {error.strerror}")
        modules.update(Parser(text).modules())
    return modules


def scan_ports(module):
    inputs = port_bits(module, "scan_in") if "scan_in" in module.ports else []
    outputs = port_bits(module, "scan_out") if "scan_out" in module.ports else []
    if not inputs or len(inputs) != len(outputs):
        raise Broken(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    return list(reversed(inputs)), list(reversed(outputs))


# Models for the clock gates, which the cell models from Liberty leave out. The enable latch is
# open while the clock is low, so an enable that changes in the high phase waits for the next edge.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(args):
    """Cell models from the Liberty files by Yosys, clock gates and empty physical cells by hand."""
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.liberty)
    cells = out / "cells.v"
    print(f"models: {len(args.liberty)} Liberty files to {cells}", flush=True)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        print(result.stdout + result.stderr)
        raise Broken("Yosys could not write the cell models")
    known = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.M))
    modules = read_netlists(args.netlist)
    given = set()
    for path in args.given:
        given.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    masters = {}
    for module in modules.values():
        for master, name, pins in module.instances:
            if master not in modules:
                masters.setdefault(master, []).append(bool(pins))
    extra = []
    for master, connected in sorted(masters.items()):
        if master in known or master in given:
            continue
        if CLOCK_GATE.match(master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif not any(connected):
            extra.append(f"\nmodule {master} ();\nendmodule\n")
        else:
            raise Broken(f"no model of {master}")
    (out / "extra.v").write_text("// Clock gates and physical cells\n" + "".join(extra))
    print(f"models: {len(known)} cells from Liberty, {len(extra)} written here", flush=True)


def write_bench(args):
    """Trace the chains and write the shift bench, its pattern and its file list."""
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise Broken(f"no module {args.top} in {', '.join(args.netlist)}")
    netlists = {name: Netlist(module, modules) for name, module in modules.items()
                if "scan_in" in module.ports}
    top = modules[args.top]
    inputs, outputs = scan_ports(top)
    if args.chains and len(inputs) != args.chains:
        raise Broken(f"{args.top} has {len(inputs)} chains, expected {args.chains}")

    # Trace each chain through the netlist
    chains = []
    for index, (input_bit, output_bit) in enumerate(zip(inputs, outputs)):
        entry = {"index": index, "input": input_bit, "output": output_bit}
        try:
            flops, inverted = trace_chain(netlists, args.top, input_bit, output_bit)
            entry.update(length=len(flops), inverted=inverted, first=flops[0] if flops else None,
                         last=flops[-1] if flops else None)
            print(f"trace: chain {index} {input_bit} -> {output_bit}: {len(flops)} flops, "
                  f"{'inverting' if inverted else 'not inverting'}", flush=True)
        except Broken as error:
            entry.update(length=None, error=str(error))
            print(f"trace: chain {index} broken: {error}", flush=True)
        chains.append(entry)
    longest = max(chain["length"] or 0 for chain in chains)
    cycles = longest + EXTRA_CYCLES

    # Random pattern, one line a cycle, chain 0 in the last column
    generator = random.Random(args.seed)
    width = len(inputs)
    lines = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    (out / "pattern.txt").write_text("\n".join(lines) + "\n")
    (out / "chains.json").write_text(json.dumps({"top": args.top, "cycles": cycles, "chains": chains}, indent=1))

    # Every other input is held at 0 while scan_en is 1
    connections = []
    declarations = []
    for port in top.ports:
        direction = top.direction.get(port)
        bounds = top.width.get(port)
        size = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            declarations.append(f"  wire {size}{port};")
            connections.append(f".{port}({port})")
    bench = f"""// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clk = 1'b0;
  logic [{width - 1}:0] pattern [0:CYCLES-1];
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
{chr(10).join(declarations)}
  integer file;

  {args.top} dut ({', '.join(connections)});

  always #5 clk = ~clk;

  // Change scan_in after each falling edge and sample scan_out just before each rising edge
  initial begin
    $readmemb("{(out / 'pattern.txt').resolve()}", pattern);
    file = $fopen("{(out / 'shift_out.txt').resolve()}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(file, "%b", scan_out);
      #6;
      if (cycle % 500 == 0) $display("shift: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(file);
    $display("shift: done");
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)
    files = [str(pathlib.Path(path).resolve()) for path in args.models + args.netlist]
    (out / "files.f").write_text("\n".join(files + [str((out / "scan_shift_tb.sv").resolve())]) + "\n")
    print(f"bench: {width} chains, {cycles} cycles, written to {out}", flush=True)


def judge(args):
    out = pathlib.Path(args.out)
    try:
        setup = json.loads((out / "chains.json").read_text())
        pattern = (out / "pattern.txt").read_text().split()
        seen = (out / "shift_out.txt").read_text().split()
    except (OSError, ValueError) as error:
        raise Broken(f"cannot read the bench's files: {error}")
    cycles = setup["cycles"]
    if len(pattern) != cycles or len(seen) != cycles:
        raise Broken(f"the simulation sampled {len(seen)} of {cycles} cycles")
    passed = failed = 0
    for chain in setup["chains"]:
        column = len(pattern[0]) - 1 - chain["index"]
        sent = [line[column] for line in pattern]
        got = [line[column].lower() for line in seen]
        name = f"chain {chain['index']} ({chain['input']} -> {chain['output']})"
        problem = None
        length = chain["length"]
        if length is None:
            problem = chain["error"]
        elif length >= cycles - 64:
            problem = f"{length} flops leave too few cycles to compare"
        else:
            flip = "1" if chain["inverted"] else "0"
            for cycle in range(length, cycles):
                expected = str(int(sent[cycle - length]) ^ int(flip))
                if got[cycle] != expected:
                    problem = (f"cycle {cycle}: scan_out is {got[cycle]}, expected {expected} "
                               f"from the bit shifted in at cycle {cycle - length}")
                    break
        if problem:
            unknown = sum(value not in "01" for value in got[-EXTRA_CYCLES:])
            print(f"FAIL  {name}: {problem} ({unknown} unknown in the last {EXTRA_CYCLES} cycles)", flush=True)
            failed += 1
        else:
            print(f"PASS  {name}: {length} flops, {cycles - length} bits compared", flush=True)
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--out", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--given", nargs="*", default=[])
    bench = commands.add_parser("bench")
    bench.add_argument("--out", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", nargs="+", required=True)
    bench.add_argument("--models", nargs="*", default=[])
    bench.add_argument("--chains", type=int, default=0)
    bench.add_argument("--seed", type=int, default=1)
    result = commands.add_parser("judge")
    result.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "models":
            write_models(args)
        elif args.command == "bench":
            write_bench(args)
        else:
            passed, failed = judge(args)
            print(f"{passed} passed, {failed} failed")
            sys.exit(1 if failed or not passed else 0)
    except Broken as error:
        print(f"check_scan: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
