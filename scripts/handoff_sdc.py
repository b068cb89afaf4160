#!/usr/bin/env python3
# Hand-off constraints

import argparse
import math
import pathlib
import re
import sys
import textwrap

GENERATOR = "scripts/handoff_sdc.py"

# The kit's Liberty counts in ps and fF, and so do the committed constraints
UNITS = "set_units -time ps -capacitance fF"

# Reasons for the layout flow's exceptions, by the port that they start from
REASONS = {
    "scan_en": [
        "scan_en is low in this mode and changes only before and after a shift. It must change at",
        "least two core cycles before the first edge that must see the new value, since its buffer",
        "tree to every scan flop and clock gate may take that long, so its paths have two cycles.",
    ],
}

# Reasons for a port that the layout flow leaves free with no exception of its own
FREED = {
    "scan_en": [
        "scan_en is high throughout this mode, but it is left free here. A constant 1 on the test",
        "enable of the kit's clock gates makes OpenSTA drop their unconditional clock arc, the only",
        "one with a rising edge, so every register behind a gate would lose its clock.",
    ],
}

EXCEPTIONS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay")

NUMBER = re.compile(r"-?\d+(\.\d+)?")

# Step of the written figures in ps
STEP = 0.1

# Print resolution of the port slacks in ps
RESOLUTION = 0.001


class GenerateError(Exception):
    pass


def progress(text):
    print(f"sdc: {text}", flush=True)


# Lines of a Tcl file as blanks, comments and whole commands
def items(text, path):
    result = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            stripped = line.strip()
            if not stripped:
                result.append(("blank", ""))
                continue
            if stripped.startswith("#"):
                result.append(("comment", stripped))
                continue
        pending += line.rstrip("\\").rstrip() + " " if line.endswith("\\") else line + "\n"
        if line.endswith("\\") or not complete(pending):
            continue
        result.append(("command", " ".join(pending.split())))
        pending = ""
    if pending:
        raise GenerateError(f"{path}:{start}: the command does not end")
    return result


def complete(text):
    depth = 0
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth == 0


# Words of a command, each bracketed, braced or quoted group kept whole
def words(command):
    result = []
    word = ""
    depth = 0
    quoted = False
    for character in command:
        if character == '"' and depth == 0:
            quoted = not quoted
        elif character in "{[" and not quoted:
            depth += 1
        elif character in "}]" and not quoted:
            depth -= 1
        if character.isspace() and depth == 0 and not quoted:
            if word:
                result.append(word)
            word = ""
        else:
            word += character
    if word:
        result.append(word)
    return result


def port_names(expression):
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", expression)
    if not match:
        return None
    return frozenset(match.group(1).strip("{}\" ").split())


# Each clock's mean arrival at the level's own registers at one corner, the early and late arrival
# at the delivered reference register and at the sign-off's, and for a generated clock the early
# and late arrival at its source pin
def read_arrivals(path):
    arrivals = {}
    corner = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "clock" and len(fields) == 3:
                arrivals[fields[1]] = {"mean": float(fields[2]), "source": None}
            elif fields[0] in ("reference", "signoff") and len(fields) == 5:
                arrivals[fields[1]][fields[0]] = {"register": fields[4], "early": float(fields[2]),
                                                  "late": float(fields[3])}
            elif fields[0] == "source" and len(fields) == 4:
                arrivals[fields[1]]["source"] = {"early": float(fields[2]), "late": float(fields[3])}
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise GenerateError(f"{path}:{number}: cannot read '{line}'") from None
    if corner is None or not arrivals:
        raise GenerateError(f"{path}: no corner or no clock")
    incomplete = [clock for clock, arrival in arrivals.items() if not {"reference", "signoff"} <= set(arrival)]
    if incomplete:
        raise GenerateError(f"{path}: no reference register of {', '.join(incomplete)}")
    return corner, arrivals


def clock_period(parts, path):
    if "-waveform" in parts:
        raise GenerateError(f"{path}: a clock with a waveform of its own, which this script does not follow")
    return float(parts[parts.index("-period") + 1])


# Period and fall of a clock generated by edges or a division of its master, which starts at 0
def generated_waveform(parts, periods, path):
    source = port_names(parts[parts.index("-source") + 1])
    masters = [period for period, ports in periods.values() if source and ports == source]
    if len(masters) != 1:
        raise GenerateError(f"{path}: the master of '{' '.join(parts)}' is not one clock of this file")
    half = masters[0] / 2
    if "-edges" in parts:
        edges = [int(edge) for edge in parts[parts.index("-edges") + 1].strip("{}").split()]
        if len(edges) != 3 or edges[0] != 1:
            raise GenerateError(f"{path}: cannot follow the edges of '{' '.join(parts)}'")
        return (edges[2] - 1) * half, (edges[1] - 1) * half
    if "-divide_by" in parts:
        divide = int(parts[parts.index("-divide_by") + 1])
        return 2 * half * divide, half * divide
    raise GenerateError(f"{path}: cannot follow '{' '.join(parts)}'")


# Generated clocks, case analysis and exceptions of the constraints as the layout flow read them
def read_flow(path):
    flow = {"generated": {}, "cases": {}, "exceptions": []}
    for kind, command in items(pathlib.Path(path).read_text(), path):
        if kind != "command":
            continue
        parts = words(command)
        if parts[0] == "create_generated_clock":
            flow["generated"][parts[parts.index("-name") + 1]] = parts[-1]
        elif parts[0] == "set_case_analysis":
            flow["cases"][port_names(parts[2])] = parts[1]
        elif parts[0] in EXCEPTIONS:
            flow["exceptions"].append(command)
    return flow


def exception_lines(flow):
    lines = []
    by_port = {}
    for command in flow["exceptions"]:
        match = re.search(r"-from\s+(\[get_ports\s+[^\]]*\])", command)
        names = port_names(match.group(1)) if match else None
        if not names or len(names) != 1 or next(iter(names)) not in REASONS:
            raise GenerateError(f"the layout flow's exception '{command}' has no written reason here")
        by_port.setdefault(next(iter(names)), []).append(command)
    for port, commands in by_port.items():
        lines += [f"# {line}" for line in REASONS[port]]
        lines += sorted(commands, key=lambda command: "-hold" in command)
    return lines


# Round a figure to the tighter side, up for -max and down for -min, so that no slack reads higher
def tighter(figure, side):
    steps = round(figure / STEP, 6)
    return (math.ceil(steps) if side == "-max" else math.floor(steps)) * STEP


# Items of a committed file with each committed file that it sources put in its place, less that
# file's title. The sign-off's helper script stays a source line, which the writer drops.
def flattened(path, depth=0):
    result = []
    for kind, text in items(pathlib.Path(path).read_text(), path):
        parts = words(text) if kind == "command" else []
        if parts[:1] == ["source"] and len(parts) == 2 and parts[1].startswith("constraints/"):
            if depth > 3 or not pathlib.Path(parts[1]).is_file():
                raise GenerateError(f"{path}: cannot read the sourced file {parts[1]}")
            inner = flattened(parts[1], depth + 1)
            while inner and inner[0][0] == "comment":
                inner.pop(0)
            result += [("blank", "")] + inner
        else:
            result.append((kind, text))
    return result


def generate(arguments):
    committed = pathlib.Path(arguments.committed)
    late_corner, late = read_arrivals(arguments.late)
    early_corner, early = read_arrivals(arguments.early)
    flow = read_flow(arguments.flow)
    owner = {"top": "the top's", "bank": "the bank's"}[arguments.level]

    out = [f"# Generated by {GENERATOR} from {committed} and the layout {arguments.layout}; do not edit."]
    variables = {}
    references = {}
    periods = {}
    virtual = {}
    source_items = flattened(committed)
    source_text = "\n".join(text for kind, text in source_items if kind == "command")
    arrival_names = dict(re.findall(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", source_text, re.M))
    port_clocks = {arrival_names[name] for name in re.findall(r"_delay\s+\{\*\}\$(\w+)", source_text)
                   if name in arrival_names}
    output_clocks = {arrival_names[name] for name in re.findall(r"set_output_delay\s+\{\*\}\$(\w+)", source_text)
                     if name in arrival_names}
    derived = set()
    buffered = []
    paragraph_dropped = False
    paragraph_kept = False
    paragraph_noted = False
    exceptions_placed = False
    header_done = False

    def emit(lines):
        nonlocal paragraph_kept
        out.extend(buffered)
        buffered.clear()
        out.extend(lines)
        paragraph_kept = True

    def expand(text):
        for name, value in variables.items():
            text = re.sub(rf"\$\{{?{name}\}}?(?![\w])", lambda match: value, text)
        if "$" in text or "at_mean_arrival" in text or "mean_clock_arrival" in text:
            raise GenerateError(f"{committed}: cannot write '{text}' as a figure")
        return text

    for kind, text in source_items:
        if kind == "blank":
            if paragraph_dropped and not paragraph_kept and not paragraph_noted:
                buffered.clear()
            out.extend(buffered)
            buffered.clear()
            if out[-1] != "":
                out.append("")
            paragraph_dropped = paragraph_kept = paragraph_noted = False
            continue
        if kind == "comment":
            buffered.append(text)
            continue

        # The title comes first, then how the figures count and their units
        if not header_done:
            out.extend(buffered)
            buffered.clear()
            if out[-1] != "":
                out.append("")
            explanation = (f"Every port delay is a figure in ps. It counts from the clock arrival at one of {owner} "
                           "functional port registers, the one whose arrival lies nearest the mean of its registers, "
                           f"at {late_corner} for -max and at {early_corner} for -min. The timer takes that "
                           "register's clock late for a -max delay and early for a -min delay. An input's figure is "
                           "its budget plus the arrival, and an output's its budget less it, rounded to the tighter "
                           "tenth of a ps. The committed constraints count from the register that the sign-off's "
                           "helper picks, which may be a spare flop, and each line below gives that register too.")
            if any(late[clock]["source"] for clock in port_clocks if clock in late):
                explanation += (" An input on a generated clock counts from the clock's source pin, and the timer adds "
                                "the arrival there, so that it gives back the pessimism of the clock path that the "
                                "source shares with the capturing register, as the sign-off does. An output on a "
                                "generated clock counts from a virtual copy of it.")
            explanation += " Reference registers and their arrivals:"
            out += [f"# {line}" for line in textwrap.wrap(explanation, 96)]
            for clock in sorted(port_clocks):
                for corner, arrivals in ((late_corner, late), (early_corner, early)):
                    if clock not in arrivals:
                        raise GenerateError(f"no arrival of {clock} at {corner}")
                    arrival = arrivals[clock]
                    ours, theirs, source = arrival["reference"], arrival["signoff"], arrival["source"]
                    out.append(f"#   {clock} at {corner}: {ours['register']} {ours['early']:.3f} ps early and "
                               f"{ours['late']:.3f} ps late, mean of the registers {arrival['mean']:.1f} ps; sign-off "
                               f"{theirs['register']} {theirs['early']:.3f} ps early and {theirs['late']:.3f} ps late"
                               + (f"; source {source['early']:.3f} ps early and {source['late']:.3f} ps late"
                                  if source else ""))
            out += ["", UNITS, ""]
            header_done = True

        parts = words(text)
        command = parts[0]
        default = re.fullmatch(r"if \{!\[info exists (\w+)\]\} \{ set (\w+) (\S+) \}", text)
        if command == "source":
            paragraph_dropped = True
        elif default and default.group(1) == default.group(2):
            variables.setdefault(default.group(1), expand(default.group(3)))
            paragraph_dropped = True
            paragraph_noted = True
        elif command == "set" and len(parts) == 3:
            name, value = parts[1], parts[2]
            match = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
            if match:
                references[name] = match.group(1)
            elif value == "{}":
                derived.add(name)
            else:
                variables[name] = expand(value)
                paragraph_noted = True
            paragraph_dropped = True
        elif command == "foreach":
            if not any(re.search(rf"lappend\s+{name}\b", text) for name in derived):
                raise GenerateError(f"{committed}: cannot write the loop '{text[:60]}...'")
            paragraph_dropped = True
        elif command == "create_clock":
            parts = words(expand(text))
            periods[parts[parts.index("-name") + 1]] = (clock_period(parts, committed), port_names(parts[-1]))
            emit([" ".join(parts)])
        elif command == "create_generated_clock":
            name = parts[parts.index("-name") + 1]
            if name not in flow["generated"]:
                raise GenerateError(f"the layout flow has no generated clock {name}")
            lines = [expand(" ".join(parts[:-1])) + " " + flow["generated"][name]]
            if name in output_clocks:
                period, fall = generated_waveform(parts, periods, committed)
                virtual[name] = f"virtual_{name}"
                lines += [f"# The outputs of {name} count from the edges of a virtual copy, since a delay on the",
                          "# generated clock itself would count from the clock gate's output",
                          f"create_clock -name virtual_{name} -period {period:g} -waveform {{0 {fall:g}}}"]
            emit(lines)
        elif command in ("set_input_delay", "set_output_delay"):
            if not parts[1].startswith("{*}$") or parts[1][4:] not in references:
                raise GenerateError(f"{committed}: '{text}' does not count from a mean clock arrival")
            clock = references[parts[1][4:]]
            rest = [expand(part) for part in parts[2:]]
            if clock in flow["generated"] and command == "set_output_delay" and clock not in virtual:
                raise GenerateError(f"{committed}: a port delay on {clock} comes before the clock")
            side = "-max" if "-max" in rest else "-min" if "-min" in rest else None
            if side is None:
                raise GenerateError(f"{committed}: '{text}' is neither -max nor -min")
            budget = rest[rest.index(side) + 1]
            if not NUMBER.fullmatch(budget):
                raise GenerateError(f"{committed}: the budget '{budget}' of '{text}' is not a figure")
            corner, arrivals = (late_corner, late) if side == "-max" else (early_corner, early)
            if clock not in arrivals:
                raise GenerateError(f"no arrival of {clock} at {corner}")

            # Count an input on a generated clock from the clock's source pin
            edge = "late" if side == "-max" else "early"
            arrival = arrivals[clock]["reference"][edge]
            note = f"# {float(budget):g} ps budget from the {edge} {clock} arrival at {corner}, {arrival:.3f} ps"
            target = virtual.get(clock, clock)
            if command == "set_input_delay":
                figure = float(budget) + arrival
                source = arrivals[clock]["source"]
                if source:
                    figure -= source[edge]
                    note += f", less the {edge} arrival at its source, {source[edge]:.3f} ps"
                    target = clock
            else:
                figure = float(budget) - arrival
            rest[rest.index(side) + 1] = f"{tighter(figure, side):.1f}"
            emit([note, " ".join([command, "-clock", target] + rest)])
        elif command == "set_case_analysis":
            names = port_names(parts[2])
            if flow["cases"].get(names) == parts[1]:
                emit([expand(text)])
            else:
                progress(f"{', '.join(sorted(names))} is free in the layout flow, so its case analysis is left out")
                buffered.clear()
                lines = exception_lines(flow) or [f"# {line}" for name in sorted(names) for line in FREED.get(name, [])]
                if not lines:
                    raise GenerateError(f"{', '.join(sorted(names))} is free in the layout flow, and no reason for it "
                                        "is written here")
                emit(lines)
                exceptions_placed = True
        elif command in EXCEPTIONS:
            raise GenerateError(f"{committed}: an exception of its own ('{text}'), which this script does not merge")
        else:
            emit([expand(text)])

    out.extend(buffered)
    if flow["exceptions"] and not exceptions_placed:
        out += ["", "# Exceptions of the layout flow"] + exception_lines(flow)
    while out[-1] == "":
        out.pop()
    pathlib.Path(arguments.out).write_text("\n".join(out) + "\n")
    progress(f"wrote {arguments.out}")


# Port delays of a constraints file, each with the comment line right above it
def port_delays(path):
    delays = []
    comment = None
    for kind, text in items(pathlib.Path(path).read_text(), path):
        if kind == "comment":
            comment = text
            continue
        if kind == "command":
            parts = words(text)
            if parts[0] in ("set_input_delay", "set_output_delay"):
                delays.append(delay_fields(parts, path) | {"comment": comment, "text": text})
        comment = None
    return delays


def delay_fields(parts, path):
    fields = {"command": parts[0], "clock": None, "side": None, "reference": False, "expanded": False}
    rest = []
    position = 1
    while position < len(parts):
        word = parts[position]
        if word.startswith("{*}"):
            fields["expanded"] = True
            position += 1
            continue
        if word in ("-clock", "-reference_pin"):
            if position + 1 >= len(parts):
                raise GenerateError(f"{path}: '{' '.join(parts)}' ends after {word}")
            if word == "-clock":
                fields["clock"] = parts[position + 1]
            else:
                fields["reference"] = True
            position += 2
            continue
        if word in ("-max", "-min"):
            fields["side"] = word
        elif not word.startswith("-") or NUMBER.fullmatch(word):
            rest.append(word)
        position += 1
    if len(rest) != 2:
        raise GenerateError(f"{path}: cannot read the delay and the ports of '{' '.join(parts)}'")
    fields["value"], fields["objects"] = rest
    return fields


def glob(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


# Whether a delay's object list takes a port; None where the list is not one of ports
def selects(objects, port, direction, clock_ports):
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", objects)
    if match:
        base = port.split("[")[0]
        return any(glob(pattern).fullmatch(port) or glob(pattern).fullmatch(base)
                   for pattern in match.group(1).strip("{}\" ").split())
    match = re.fullmatch(r"\[all_(inputs|outputs)(\s+-no_clocks)?\]", objects)
    if match:
        wanted = "input" if match.group(1) == "inputs" else "output"
        return direction == wanted and not (match.group(2) and port in clock_ports)
    return None


# Compare the port slacks of the committed constraints, as the layout flow reads them, with the
# hand-off's. The committed ones count from the sign-off helper's register and the hand-off's from
# the delivered one, so a port's slack must move by the difference of their arrivals, less one step
# of rounding: an input's setup slack and an output's hold slack by minus the difference, the others
# by plus it.
def compare(arguments):
    def read(path):
        slacks = {}
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("input", "output"):
                raise GenerateError(f"{path}:{number}: cannot read '{line}'")
            slacks[fields[0]] = fields[1:]
        if not slacks:
            raise GenerateError(f"{path}: no port")
        return slacks

    flow = read(arguments.flow_slack)
    handoff = read(arguments.handoff_slack)
    if set(flow) != set(handoff):
        raise GenerateError(f"the port lists differ: {', '.join(sorted(set(flow) ^ set(handoff))[:4])}")
    corner, arrivals = read_arrivals(arguments.arrivals)
    side = {"setup": "-max", "hold": "-min"}[arguments.check]
    column = {"setup": 0, "hold": 1}[arguments.check]
    edge = {"setup": "late", "hold": "early"}[arguments.check]
    delays = [delay for delay in port_delays(arguments.sdc) if delay["side"] in (side, None)]

    faults = []
    worst = {"input": None, "output": None}
    timed = 0
    for port in sorted(flow):
        direction = flow[port][2]
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        clocks = set()
        for delay in delays:
            if delay["command"] != command:
                continue
            taken = selects(delay["objects"], port, direction, ())
            if taken is None:
                raise GenerateError(f"{arguments.sdc}: cannot read the ports of '{delay['text']}'")
            if taken:
                clocks.add(re.sub(r"^virtual_", "", delay["clock"] or ""))
        if len(clocks) != 1 or next(iter(clocks)) not in arrivals:
            faults.append(f"{port} (delays on {', '.join(sorted(clocks)) or 'no clock'})")
            continue
        clock = arrivals[next(iter(clocks))]
        a = flow[port][column]
        b = handoff[port][column]
        if a == "INF" or b == "INF":
            if a != b:
                faults.append(f"{port} ({a} against {b})")
            continue
        timed += 1
        shift = clock["reference"][edge] - clock["signoff"][edge]
        expected = -shift if (direction == "input") == (arguments.check == "setup") else shift
        error = float(b) - float(a) - expected
        if worst[direction] is None or abs(error + STEP / 2) > abs(worst[direction][0] + STEP / 2):
            worst[direction] = (error, port, expected)
        if error > RESOLUTION or error < -STEP - RESOLUTION:
            faults.append(f"{port} ({float(a):.3f} against {float(b):.3f} ps, expected {expected:+.3f} less up to "
                          f"{STEP} ps)")
    shown = "; ".join(f"{direction}s {entry[2]:+.3f} ps from the reference, off by {entry[0]:+.3f} at {entry[1]}"
                      for direction, entry in worst.items() if entry)
    print(f"{'PASS' if not faults else 'FAIL'}  {arguments.label}: {arguments.check} slack of {timed} ports against the "
          f"committed constraints, each moved by the difference of the reference arrivals less up to {STEP} ps "
          f"of rounding ({shown})"
          + (f" ({len(faults)} not, such as {'; '.join(faults[:3])})" if faults else ""), flush=True)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off constraints with every port delay as a figure.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write one mode's constraints")
    write.add_argument("committed", help="committed constraints of the mode")
    write.add_argument("--level", choices=["top", "bank"], required=True)
    write.add_argument("--layout", required=True, help="layout that the arrivals come from, for the header")
    write.add_argument("--flow", required=True, help="the constraints as the layout flow read them")
    write.add_argument("--late", required=True, help="clock arrivals of the corner for -max delays")
    write.add_argument("--early", required=True, help="clock arrivals of the corner for -min delays")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the port slacks of both sets of constraints")
    check.add_argument("flow_slack", help="port slacks of the committed constraints")
    check.add_argument("handoff_slack", help="port slacks of the hand-off constraints")
    check.add_argument("--sdc", required=True, help="the hand-off constraints")
    check.add_argument("--arrivals", required=True, help="clock arrivals of the corner")
    check.add_argument("--check", choices=["setup", "hold"], required=True)
    check.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            generate(arguments)
            return 0
        return compare(arguments)
    except (OSError, GenerateError) as error:
        print(f"sdc: {error}", file=sys.stderr, flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
