#!/usr/bin/env python3
"""SRAM enable duty of the bench's workload run"""

import argparse
import os
import re
import subprocess
import sys
import time

KINDS = [
    ("256x64", "bimodal"),
    ("128x64", "tagged table"),
    ("256x128", "store"),
]
ROLES = ["bimodal", "table1", "table2", "table3", "table4", "store_a", "store_b"]
BANKS = 8
SRAM_COUNT = 56
MACROS = ["views/sim/fakeram_256x64.v", "views/sim/fakeram7_128x64.v", "views/sim/fakeram_256x128.v"]
BENCH = ["tb/bpu_tb.sv", "tb/bpu_sram_clock_check.sv"]
LINE = re.compile(r"^SRAM_CLOCK (\S+) kind (\S+) cycles (\d+) enabled (\d+) edges (\d+)$")
PATH = re.compile(r"\.u_bank(\d)\.u_(\w+)\.u_ram$")


def log(message):
    print(f"sram-duty: {message}", flush=True)


def rtl_files(rtl_dir):
    names = sorted(name for name in os.listdir(rtl_dir) if name.endswith(".sv") and name != "droop_sensor.sv")
    packages = [name for name in names if name.endswith("_pkg.sv")]
    others = [name for name in names if name not in packages]
    return [os.path.join(rtl_dir, name) for name in packages + others]


def build(rtl_dir, folder):
    if not os.path.isdir(rtl_dir):
        sys.exit(f"sram-duty: FAIL no RTL folder {rtl_dir}")
    gate_model = os.path.join(os.environ.get("FLOW_HOME", ""),
                              "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.isfile(gate_model):
        sys.exit(f"sram-duty: FAIL no clock gate model at {gate_model} (is FLOW_HOME set?)")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "--top-module", "bpu_tb",
               "-j", "4", "+define+BPU_SRAM_CLOCK_CHECK", "+define+BPU_SRAM_DUTY_ONLY", "--Mdir",
               os.path.join(folder, "obj"), "views/sim/droop_sensor.v"]
    command += rtl_files(rtl_dir) + MACROS + [gate_model] + BENCH
    log(f"building the bench on {rtl_dir} into {folder}")
    start = time.time()
    with open(os.path.join(folder, "build.log"), "w") as build_log:
        status = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"sram-duty: FAIL build exited with {status}, see {folder}/build.log")
    log(f"built in {time.time() - start:.0f} s")
    return os.path.join(folder, "obj", "Vbpu_tb")


def run(binary, folder, test):
    log(f"running +test={test}")
    start = time.time()
    result = subprocess.run([binary, f"+test={test}", "+period_ns=1.176"], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, f"{test}.log"), "w") as run_log:
        run_log.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any("%Error" in line for line in lines):
        sys.exit(f"sram-duty: FAIL run {test} did not pass, see {folder}/{test}.log")
    log(f"run took {time.time() - start:.1f} s")
    return lines


def parse(lines):
    srams = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        path, kind, cycles, enabled = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        place = PATH.search(path)
        if not place or place.group(2) not in ROLES or cycles == 0:
            sys.exit(f"sram-duty: FAIL unexpected summary line: {line}")
        srams[(int(place.group(1)), place.group(2))] = (kind, cycles, enabled)
    if len(srams) != SRAM_COUNT:
        sys.exit(f"sram-duty: FAIL {len(srams)} SRAMs in the summary, expected {SRAM_COUNT}")
    return srams


def table(srams, rtl_dir, test):
    duty = {key: enabled / cycles for key, (kind, cycles, enabled) in srams.items()}
    cycles = max(cycles for kind, cycles, enabled in srams.values())
    text = [f"SRAM enable duty, run {test}, RTL {rtl_dir}, {cycles} cycles watched per SRAM", ""]

    # Share per kind
    text.append(f"{'Kind':<10}{'Contents':<15}{'SRAMs':>6}{'Mean':>9}{'Lowest':>9}{'Highest':>9}")
    for kind, contents in KINDS:
        values = [duty[key] for key, (sram_kind, _, _) in srams.items() if sram_kind == kind]
        text.append(f"{kind:<10}{contents:<15}{len(values):>6}{100 * sum(values) / len(values):>8.1f}%"
                    f"{100 * min(values):>8.1f}%{100 * max(values):>8.1f}%")
    text.append("")

    # Share per SRAM
    text.append(f"{'SRAM':<10}" + "".join(f"{'bank' + str(bank):>8}" for bank in range(BANKS)) + f"{'mean':>8}")
    for role in ROLES:
        values = [duty[(bank, role)] for bank in range(BANKS)]
        text.append(f"{role:<10}" + "".join(f"{100 * value:>7.1f}%" for value in values)
                    + f"{100 * sum(values) / BANKS:>7.1f}%")
    text.append("")
    text.append(f"Mean over all {SRAM_COUNT} SRAMs: {100 * sum(duty.values()) / SRAM_COUNT:.1f}%")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL to simulate")
    parser.add_argument("--out", help="text file for the table")
    parser.add_argument("--tsv", help="tab-separated file with each SRAM's counts, for scripts/power_breakdown.py")
    parser.add_argument("--build", default="build/sram-check/duty", help="build folder")
    parser.add_argument("--test", default="workload", help="bench run")
    args = parser.parse_args()

    binary = build(args.rtl_dir, args.build)
    srams = parse(run(binary, args.build, args.test))
    text = table(srams, args.rtl_dir, args.test)
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        log(f"table written to {args.out}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write(f"# SRAM enable duty of run {args.test} on {args.rtl_dir}: written by scripts/sram_duty.py\n")
            out.write("sram\tkind\tcycles\tenabled\tduty\n")
            for (bank, role), (kind, cycles, enabled) in sorted(srams.items()):
                out.write(f"u_bank{bank}.u_{role}.u_ram\t{kind}\t{cycles}\t{enabled}\t{enabled / cycles:.6f}\n")
        log(f"counts written to {args.tsv}")


if __name__ == "__main__":
    main()
