#!/usr/bin/env python3
"""Power at the workload by group, and each SRAM's power by part, from a sign-off power run.

Reads the sign-off's power/instances.tsv, the specification's assumed macro powers from the
locked limits, and the SRAM Liberty's clock pin energy. With --duty (the table written by
scripts/sram_duty.py) it also predicts the power once each SRAM is clocked only in the cycles
with its chip enable high.

    scripts/power_breakdown.py --instances RUN/power/instances.tsv --limits signoff/bpu_bank.limits.toml \\
        [--limits signoff/bpu.limits.toml] [--duty runs/sram_duty.tsv] [--period-ns 1.176]
"""
import argparse
import csv
import gzip
import os
import re
import sys
import tomllib
from collections import defaultdict

GROUPS = ["SRAMs", "bank views", "sensor", "registers", "clock gates", "clock tree", "hold buffers",
          "logic", "ties, taps and fill"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell == "bpu_bank":
        return "bank views"
    if cell == "droop_sensor":
        return "sensor"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if instance.startswith(("clkbuf", "clkload", "clkinv")) or "clknet" in instance:
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("FILLER", "TAP", "DECAP", "TIE")):
        return "ties, taps and fill"
    return "logic"


def clock_energy_pj(liberty):
    """Energy of one clock edge at the SRAM's clk pin, from its internal_power group."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        text = handle.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        sys.exit(f"power_breakdown: no clk pin in {liberty}")
    energies = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\(\"([\d.]+)", pin.group(1))
    if len(energies) != 2:
        sys.exit(f"power_breakdown: clk pin of {liberty} has {len(energies)} edge energies, expected 2")
    values = {edge: float(value) for edge, value in energies}
    if values["rise"] != values["fall"]:
        sys.exit(f"power_breakdown: {liberty} charges the clock edges differently")
    return values["rise"]


def load(entries, assumed):
    """Power by group, and the SRAM rows, of one or more power runs (COUNT:PATH for a block placed COUNT times)."""
    groups = defaultdict(float)
    srams = {}
    for entry in entries:
        count, _, path = entry.rpartition(":") if re.match(r"^\d+:", entry) else ("1", "", entry)
        count = int(count)
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"power_breakdown: {path} is empty")
        for row in rows:
            total = float(row["total_w"]) * 1e3
            groups[group_of(row["instance"], row["cell"])] += count * total
            if row["cell"] in assumed:
                groups["assumed macro power"] += count * assumed[row["cell"]]
            if row["cell"].startswith("fakeram"):
                srams[row["instance"]] = dict(row, count=count)
    return groups, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", action="append", required=True,
                        help="a run's power/instances.tsv, as COUNT:PATH for a block placed COUNT times")
    parser.add_argument("--limits", action="append", required=True)
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--duty", help="the counts that scripts/sram_duty.py --tsv writes")
    parser.add_argument("--duty-bank", type=int, default=0)
    parser.add_argument("--baseline", action="append",
                        help="the power runs before the change, as --instances; with --duty, compares by group")
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--label", default="")
    parser.add_argument("--report", help="the run's report.json, whose own power groups are printed too")
    args = parser.parse_args()

    assumed = {}
    for path in args.limits:
        with open(path, "rb") as handle:
            assumed.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    if not assumed:
        sys.exit("power_breakdown: the limits give no assumed macro power")

    groups, srams = load(args.instances, assumed)
    # Each SRAM's parts: clock pin at every edge it sees, the other pins, leakage and the assumed power
    frequency_ghz = 1.0 / args.period_ns
    energies = {}
    parts = {}
    for name, row in sorted(srams.items()):
        cell = row["cell"]
        if cell not in energies:
            energies[cell] = clock_energy_pj(os.path.join(args.liberty_dir, cell + ".lib"))
        internal = float(row["internal_w"]) * 1e3
        parts[name] = {"cell": cell, "internal": internal, "switching": float(row["switching_w"]) * 1e3,
                       "leakage": float(row["leakage_w"]) * 1e3, "assumed": assumed.get(cell, 0.0),
                       "clock_every_cycle": 2 * energies[cell] * frequency_ghz, "count": row["count"]}

    measured = sum(groups.values())
    if args.report:
        import json
        with open(args.report) as handle:
            figures = json.load(handle).get("checks", {}).get("power", {}).get("figures", {})
        names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
        missing = [name for name in names if name not in figures]
        if missing:
            sys.exit(f"power_breakdown: {args.report} has no figure {missing[0]}")
        print("The sign-off's own power figures")
        for name in names:
            print(f"  {name:24s} {figures[name]['value']:9.3f}")
        print()
    print(f"Power by group{args.label} (mW)")
    for group in GROUPS + ["assumed macro power"]:
        if group in groups:
            print(f"  {group:24s} {groups[group]:9.3f}")
    print(f"  {'total':24s} {measured:9.3f}")
    if not srams:
        return
    print()
    print("SRAMs of one bank by part (mW): internal is the clock pin and the other pins; the clock pin at every edge")
    print(f"  {'instance':34s} {'cell':18s} {'internal':>9s} {'clock pin':>9s} {'other':>7s} {'leakage':>8s} {'assumed':>8s}")
    for name, part in parts.items():
        print(f"  {name:34s} {part['cell']:18s} {part['internal']:9.3f} {part['clock_every_cycle']:9.3f} "
              f"{part['internal'] - part['clock_every_cycle'] + part['switching']:7.3f} {part['leakage']:8.3f} "
              f"{part['assumed']:8.3f}")

    if not args.duty:
        return

    # Prediction: each SRAM's clock pin scales with its chip enable's duty. The sign-off takes a bank's
    # activity from one bank of the bench (--duty-bank), and the block's power from that bank's run.
    duty = {}
    with open(args.duty) as handle:
        for row in csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            duty[row["sram"]] = float(row["duty"])
    for label, banks in ((f"bank {args.duty_bank}'s duty", [args.duty_bank]), ("each bank's own duty", range(8))):
        if args.baseline:
            break
        if label.startswith("bank"):
            print()
        saving = 0.0
        clock = 0.0
        for name, part in parts.items():
            keys = [f"u_bank{bank}.{name}" for bank in banks]
            if any(key not in duty for key in keys):
                sys.exit(f"power_breakdown: no duty for {name} in {args.duty}")
            mean = sum(duty[key] for key in keys) / len(keys)
            clock += part["count"] * part["clock_every_cycle"]
            saving += part["count"] * part["clock_every_cycle"] * (1 - mean)
        print(f"Prediction from {label}: the SRAM clock pins fall from {clock:.3f} to {clock - saving:.3f} mW, "
              f"so the total from {measured:.3f} to {measured - saving:.3f} mW")


    if not args.baseline:
        return

    # Measured against the baseline and the duty's prediction, by group and for each SRAM
    base_groups, base_srams = load(args.baseline, assumed)
    print()
    print(f"  {'group':24s} {'baseline':>9s} {'predicted':>9s} {'measured':>9s} {'difference':>10s}")
    predicted_total = 0.0
    for group in GROUPS + ["assumed macro power"]:
        if group not in groups and group not in base_groups:
            continue
        predicted = base_groups.get(group, 0.0)
        if group == "SRAMs":
            predicted = 0.0
            for name, row in base_srams.items():
                clock = 2 * energies[row["cell"]] * frequency_ghz
                keys = [f"u_bank{args.duty_bank}.{name}"]
                predicted += row["count"] * (float(row["total_w"]) * 1e3 - clock * (1 - duty[keys[0]]))
        predicted_total += predicted
        measured_group = groups.get(group, 0.0)
        print(f"  {group:24s} {base_groups.get(group, 0.0):9.3f} {predicted:9.3f} {measured_group:9.3f} "
              f"{measured_group - predicted:+10.3f}")
    print(f"  {'total':24s} {sum(base_groups.values()):9.3f} {predicted_total:9.3f} {measured:9.3f} "
          f"{measured - predicted_total:+10.3f} ({100 * (measured - predicted_total) / predicted_total:+.2f}%)")
    print()
    print(f"  {'SRAM':34s} {'duty':>7s} {'predicted':>9s} {'measured':>9s}   (Liberty power: clock pin, other pins, leakage)")
    for name, row in sorted(base_srams.items()):
        if name not in srams:
            sys.exit(f"power_breakdown: {name} is missing from the measured run")
        clock = 2 * energies[row["cell"]] * frequency_ghz
        share = duty[f"u_bank{args.duty_bank}.{name}"]
        predicted = float(row["total_w"]) * 1e3 - clock * (1 - share)
        print(f"  {name:34s} {100 * share:6.1f}% {predicted:9.3f} {float(srams[name]['total_w']) * 1e3:9.3f}")

if __name__ == "__main__":
    main()
