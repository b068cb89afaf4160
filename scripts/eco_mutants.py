#!/usr/bin/env python3
"""Mutants of the STATUS.alarm_held change."""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

SINCE_RESET = "if (!control_reset_n) begin\n      alarm_held <= 1'b0;"
NEXT_STATE = "alarm_held <= status_alarm | (alarm_held & ~(alarm_clear & ~alarm_clear_seen));"
SEEN_BLOCK = "always_ff @(posedge clk) begin\n    alarm_clear_seen <= alarm_clear;"
CLEAR_RESET = "if (!rst_n) begin\n      alarm_clear <= 1'b0;"
CLEAR_TERMS = "write_enable & write_strobe[0] & write_data[3] & (write_address == STATUS_OFFSET)"
READ_STATUS = "{28'b0, core_alarm_held, status}"
HELD_PORT = ".core_alarm_held     (alarm_held),"
READ_COMMENT = "// Read data. STATUS.alarm_held is read straight from its core-clock register"
CLEAR_PORT = ".alarm_clear         (alarm_clear)"
HELD_COMMENT = "// STATUS.alarm_held: set in every core cycle in which status_alarm is high"


def next_state(old, new):
    return ("bpu.sv", NEXT_STATE, NEXT_STATE.replace(old, new, 1))


def clear_terms(old, new):
    return ("bpu_registers.sv", CLEAR_TERMS, CLEAR_TERMS.replace(old, new, 1))


# Name, file, original text, mutated text, or name, file and a list of such pairs. Every line of
# an original text must lie on a line that eco/rtl.patch adds.
MUTANTS = [
    # Copy of the clear request one core edge later
    ("seen_stuck_0", "bpu.sv", "alarm_clear_seen <= alarm_clear;", "alarm_clear_seen <= 1'b0;"),
    ("seen_stuck_1", "bpu.sv", "alarm_clear_seen <= alarm_clear;", "alarm_clear_seen <= 1'b1;"),
    ("seen_inverted", "bpu.sv", "alarm_clear_seen <= alarm_clear;", "alarm_clear_seen <= ~alarm_clear;"),
    ("seen_on_axi_clk", "bpu.sv", SEEN_BLOCK, SEEN_BLOCK.replace("posedge clk", "posedge axi_clk")),
    ("seen_on_falling_edge", "bpu.sv", SEEN_BLOCK, SEEN_BLOCK.replace("posedge clk", "negedge clk")),

    # Reset of the held bit
    ("held_reset_lost", "bpu.sv", SINCE_RESET, SINCE_RESET.replace("!control_reset_n", "1'b0")),
    ("held_reset_inverted", "bpu.sv", SINCE_RESET, SINCE_RESET.replace("!control_reset_n", "control_reset_n")),
    ("held_reset_by_axi_reset", "bpu.sv", SINCE_RESET,
     SINCE_RESET.replace("!control_reset_n", "!axi_logic_reset_n")),
    ("held_reset_value_1", "bpu.sv", SINCE_RESET, SINCE_RESET.replace("<= 1'b0", "<= 1'b1")),

    # Next state of the held bit
    ("set_or_to_and", *next_state("status_alarm |", "status_alarm &")),
    ("set_stuck_0", *next_state("status_alarm |", "1'b0 |")),
    ("set_stuck_1", *next_state("status_alarm |", "1'b1 |")),
    ("set_inverted", *next_state("status_alarm |", "~status_alarm |")),
    ("set_one_cycle_early", *next_state("status_alarm |", "(sensor_alarm_raw & initialized) |")),
    ("set_masked_while_clearing", *next_state("status_alarm |", "(status_alarm & ~alarm_clear_seen) |")),
    ("set_from_axi_edge_copy", "bpu.sv", [
        (HELD_COMMENT, "logic alarm_copy;\n  always_ff @(posedge axi_clk) alarm_copy <= status_alarm;\n\n  "
                       + HELD_COMMENT),
        (NEXT_STATE, NEXT_STATE.replace("status_alarm |", "alarm_copy |"))]),
    ("hold_and_to_or", *next_state("(alarm_held & ~(", "(alarm_held | ~(")),
    ("hold_stuck_0", *next_state("(alarm_held & ~(", "(1'b0 & ~(")),
    ("hold_stuck_1", *next_state("(alarm_held & ~(", "(1'b1 & ~(")),
    ("hold_inverted", *next_state("(alarm_held & ~(", "(~alarm_held & ~(")),
    ("clear_not_inverted", *next_state("& ~(alarm_clear", "& (alarm_clear")),
    ("clear_stuck_0", *next_state("~(alarm_clear &", "~(1'b0 &")),
    ("clear_stuck_1", *next_state("~(alarm_clear &", "~(1'b1 &")),
    ("clear_inverted", *next_state("~(alarm_clear &", "~(~alarm_clear &")),
    ("clear_and_to_or", *next_state("(alarm_clear & ~alarm_clear_seen)", "(alarm_clear | ~alarm_clear_seen)")),
    ("mask_removed", *next_state("~(alarm_clear & ~alarm_clear_seen)", "~alarm_clear")),
    ("mask_not_inverted", *next_state("& ~alarm_clear_seen)", "& alarm_clear_seen)")),
    ("mask_stuck_0", *next_state("& ~alarm_clear_seen)", "& 1'b0)")),
    ("set_clear_priority_swapped", "bpu.sv", NEXT_STATE,
     "alarm_held <= (status_alarm | alarm_held) & ~(alarm_clear & ~alarm_clear_seen);"),

    # Connections at the top
    ("read_port_live_alarm", "bpu.sv", HELD_PORT, HELD_PORT.replace("(alarm_held)", "(status_alarm)")),
    ("read_port_stuck_0", "bpu.sv", HELD_PORT, HELD_PORT.replace("(alarm_held)", "(1'b0)")),
    ("read_port_stuck_1", "bpu.sv", HELD_PORT, HELD_PORT.replace("(alarm_held)", "(1'b1)")),
    ("clear_port_open", "bpu.sv", CLEAR_PORT, CLEAR_PORT.replace("(alarm_clear)", "()")),

    # Reset of the clear request
    ("request_reset_lost", "bpu_registers.sv", CLEAR_RESET, CLEAR_RESET.replace("!rst_n", "1'b0")),
    ("request_reset_inverted", "bpu_registers.sv", CLEAR_RESET, CLEAR_RESET.replace("!rst_n", "rst_n")),
    ("request_reset_value_1", "bpu_registers.sv", CLEAR_RESET, CLEAR_RESET.replace("<= 1'b0", "<= 1'b1")),

    # Terms of the clear request
    ("enable_stuck_0", *clear_terms("write_enable &", "1'b0 &")),
    ("enable_stuck_1", *clear_terms("write_enable &", "1'b1 &")),
    ("enable_and_to_or", *clear_terms("write_enable &", "write_enable |")),
    ("strobe_stuck_0", *clear_terms("write_strobe[0]", "1'b0")),
    ("strobe_stuck_1", *clear_terms("write_strobe[0]", "1'b1")),
    ("strobe_inverted", *clear_terms("write_strobe[0]", "~write_strobe[0]")),
    ("strobe_bit_1", *clear_terms("write_strobe[0]", "write_strobe[1]")),
    ("data_stuck_0", *clear_terms("write_data[3]", "1'b0")),
    ("data_stuck_1", *clear_terms("write_data[3]", "1'b1")),
    ("data_inverted", *clear_terms("write_data[3]", "~write_data[3]")),
    ("data_bit_2", *clear_terms("write_data[3]", "write_data[2]")),
    ("address_not_equal", *clear_terms("==", "!=")),
    ("address_stuck_1", *clear_terms("(write_address == STATUS_OFFSET)", "1'b1")),
] + [
    ("address_bit_%d_inverted" % bit,
     *clear_terms("STATUS_OFFSET", "(STATUS_OFFSET ^ 12'h%03X)" % (1 << bit))) for bit in range(12)
] + [
    ("address_bit_%d_ignored" % bit,
     *clear_terms("(write_address == STATUS_OFFSET)",
                  "((write_address | 12'h%03X) == (STATUS_OFFSET | 12'h%03X))" % (1 << bit, 1 << bit)))
    for bit in range(12)
] + [
    # Read data of STATUS
    ("read_bit_stuck_0", "bpu_registers.sv", READ_STATUS, "{28'b0, 1'b0, status}"),
    ("read_bit_stuck_1", "bpu_registers.sv", READ_STATUS, "{28'b0, 1'b1, status}"),
    ("read_bit_inverted", "bpu_registers.sv", READ_STATUS, "{28'b0, ~core_alarm_held, status}"),
    ("read_bit_live_alarm", "bpu_registers.sv", READ_STATUS, "{28'b0, core_alarm, status}"),
    ("read_upper_bits_1", "bpu_registers.sv", READ_STATUS, "{28'hFFFFFFF, core_alarm_held, status}"),
    ("read_fields_swapped", "bpu_registers.sv", READ_STATUS, "{28'b0, status, core_alarm_held}"),
    ("read_copied_at_axi_edge", "bpu_registers.sv", [
        (READ_COMMENT, "logic held_copy;\n  always_ff @(posedge axi_clk) held_copy <= core_alarm_held;\n\n  "
                       + READ_COMMENT),
        (READ_STATUS, "{28'b0, held_copy, status}")]),
]

# The design itself, which every run must pass, so no run may catch it
UNMUTATED = "unmutated"

RUNS = ["registers", "core_reset", "axi_reset"]
RUN_SECONDS = 120


def added_lines(patch_path):
    """Lines that the patch adds, stripped, by file name."""
    added = {}
    name = None
    with open(patch_path) as patch:
        for line in patch:
            if line.startswith("+++ "):
                name = os.path.basename(line[4:].split()[0])
                added.setdefault(name, set())
            elif line.startswith("+") and name is not None:
                added[name].add(line[1:].strip())
    return added


def changes(mutant):
    """The (original, mutated) pairs of a mutant."""
    if len(mutant) == 3:
        return mutant[2]
    return [(mutant[2], mutant[3])]


def check_mutant(mutant, sources, added):
    """Return why a mutant cannot be made, or None."""
    file_name = mutant[1]
    if file_name not in sources:
        return "%s is not in the design" % file_name
    for original, mutated in changes(mutant):
        count = sources[file_name].count(original)
        if count != 1:
            return "its text is found %d times in %s, expected once" % (count, file_name)
        for line in original.splitlines():
            if line.strip() and not any(line.strip() in text for text in added.get(file_name, ())):
                return "'%s' is not on a line that the RTL patch adds to %s" % (line.strip(), file_name)
        if mutated == original:
            return "it changes nothing"
    return None


def mutate(mutant, source):
    for original, mutated in changes(mutant):
        source = source.replace(original, mutated, 1)
    return source


def design_files(root, design_path):
    with open(design_path) as design:
        description = json.load(design)
    files = [path for path in description["files"] if not path.endswith("/droop_sensor.sv")]
    bench = description["bench"]["files"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("eco_mutants: FLOW_HOME is not set, so the clock gate model cannot be found")
    models = ["views/sim/droop_sensor.v", "views/sim/fakeram_256x64.v", "views/sim/fakeram7_128x64.v",
              "views/sim/fakeram_256x128.v",
              os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")]
    for path in files + bench + models:
        if not os.path.exists(os.path.join(root, path)):
            sys.exit("eco_mutants: %s is missing; run make eco-sources first" % path)
    return files, bench, models


def build(folder, rtl, bench, models, threads):
    """Build the bench in folder/obj, and return an error text or None."""
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "--top-module", "bpu_tb", "-j", str(threads), "--Mdir", os.path.join(folder, "obj")]
    command += models[:1] + rtl + models[1:] + bench
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return "build failed, see %s" % log_path
    return None


def run(folder, test):
    """Run one test and return (passed, message)."""
    log_path = os.path.join(folder, test + ".log")
    binary = os.path.join(folder, "obj", "Vbpu_tb")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([binary, "+test=" + test], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return False, "no end after %d s" % RUN_SECONDS
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return True, ""
    errors = [line for line in lines if line.startswith("ERROR ") or line.startswith("%Error")]
    return False, errors[0] if errors else "exit status %d" % status


def judge(name, files, rtl_folder, bench, models, mutated, out, threads, runs, keep):
    """Build one mutant and run the runs until one fails. Return (verdict, detail)."""
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    rtl = []
    for path in files:
        base = os.path.basename(path)
        if base in mutated:
            copy = os.path.join(folder, "rtl", base)
            with open(copy, "w") as source:
                source.write(mutated[base])
            rtl.append(copy)
        else:
            rtl.append(path)
    error = build(folder, rtl, bench, models, threads)
    if error:
        return "BUILD FAILED", error
    verdict = ("SURVIVED", "")
    for test in runs:
        passed, message = run(folder, test)
        if not passed:
            verdict = ("caught", "by %s: %s" % (test, message))
            break
    if not keep:
        shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="eco/design.json", help="design description of the ECO")
    parser.add_argument("--patch", default="eco/rtl.patch", help="RTL patch whose added lines are mutated")
    parser.add_argument("--rtl", default="build/eco/src/rtl", help="patched RTL folder")
    parser.add_argument("--out", default="build/eco-bench/mutants", help="build folder")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="bench runs that cover the change")
    parser.add_argument("--only", nargs="+", help="mutants to run (%s names the design itself)" % UNMUTATED)
    parser.add_argument("--jobs", type=int, default=2, help="mutants built at once")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--keep", action="store_true", help="keep every mutant's build")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    arguments = parser.parse_args()
    root = os.getcwd()

    # Read the patched sources and the lines that the patch adds
    files, bench, models = design_files(root, arguments.design)
    rtl_folder = os.path.normpath(arguments.rtl)
    files = [os.path.join(rtl_folder, os.path.basename(path)) for path in files]
    sources = {}
    for path in files:
        with open(path) as source:
            sources[os.path.basename(path)] = source.read()
    added = added_lines(arguments.patch)

    # Pick the mutants
    known = {mutant[0]: mutant for mutant in MUTANTS}
    names = arguments.only or [mutant[0] for mutant in MUTANTS]
    if arguments.list:
        for number, name in enumerate(names, 1):
            if name in known:
                for original, mutated in changes(known[name]):
                    print("%2d %-28s %s: %s -> %s" % (number, name, known[name][1], " ".join(original.split()),
                                                       " ".join(mutated.split())))
        return 0
    total = len(names)
    results = {}
    failed = False

    # Check the bench on the design itself first
    print("eco_mutants: %d mutants of %s, runs %s" % (total, arguments.patch, " ".join(arguments.runs)),
          flush=True)
    print("eco_mutants: building the unmutated design", flush=True)
    started = time.time()
    verdict, detail = judge("original", files, rtl_folder, bench, models, {}, arguments.out,
                            arguments.jobs * arguments.threads, arguments.runs, arguments.keep)
    if verdict != "SURVIVED":
        print("eco_mutants: the unmutated design fails: %s %s" % (verdict, detail), flush=True)
        print("0 of %d mutants caught" % total)
        return 1
    print("eco_mutants: the unmutated design passes every run (%.0f s)" % (time.time() - started), flush=True)

    # Make each mutant's sources
    jobs = {}
    for name in names:
        if name == UNMUTATED:
            jobs[name] = {}
            continue
        if name not in known:
            results[name] = ("BAD MUTANT", "no mutant of that name")
            continue
        problem = check_mutant(known[name], sources, added)
        if problem:
            results[name] = ("BAD MUTANT", problem)
            continue
        file_name = known[name][1]
        jobs[name] = {file_name: mutate(known[name], sources[file_name])}

    # Build and run them
    def report(name):
        verdict, detail = results[name]
        number = names.index(name) + 1
        print("mutant %2d %-28s %s %s" % (number, name, verdict, detail), flush=True)

    for name in names:
        if name in results:
            report(name)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for name, mutated in jobs.items():
            futures[pool.submit(judge, name, files, rtl_folder, bench, models, mutated, arguments.out,
                                arguments.threads, arguments.runs, arguments.keep)] = name
        done = 0
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            done += 1
            print("eco_mutants: %d of %d built and run (%.0f s)" % (done, len(jobs), time.time() - started),
                  flush=True)
            report(name)

    caught = sum(1 for verdict, _ in results.values() if verdict == "caught")
    for name in names:
        if results[name][0] != "caught":
            failed = True
            print("eco_mutants: not caught: %s (%s)" % (name, results[name][0]))
    print("%d of %d mutants caught" % (caught, total))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
