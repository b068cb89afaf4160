# Sensor drop and interface check

import argparse
import csv
import pathlib
import re
import sys

SUPPLY_V = 0.7
DROP_LIMIT = 0.01
CONFIG_SETUP_PS = 150.0
CORNERS = ["SS", "FF"]
CONFIG_BITS = 4


def check_drop(folder, instance, report):
    """The sensor's worst node on each rail against 1% of the supply."""
    for net, level in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        path = pathlib.Path(folder) / f"{net}.voltage.csv"
        name = f"drop/{net}"
        try:
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            report(name, False, f"{path}: {error.strerror}")
            continue
        if not rows or not {"Instance", "Layer", "Voltage"} <= set(rows[0]):
            report(name, False, f"{path} has no Instance, Layer and Voltage columns")
            continue
        ours = [row for row in rows if row["Instance"].replace("\\", "") == instance]
        if not ours:
            report(name, False, f"{path} has no node of {instance}")
            continue
        try:
            worst = max(ours, key=lambda row: abs(float(row["Voltage"]) - level))
            drop = abs(float(worst["Voltage"]) - level)
        except ValueError:
            report(name, False, f"{path} has a voltage that is not a number for {instance}")
            continue
        limit = DROP_LIMIT * SUPPLY_V
        report(name, drop <= limit, f"{1e3 * drop:.2f} mV ({100 * drop / SUPPLY_V:.2f}%) at {worst['Layer']}, "
                                    f"limit {1e3 * limit:.1f} mV")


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
    parser.add_argument("--ir", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--instance", default="u_sensor")
    args = parser.parse_args()
    counts = {"passed": 0, "failed": 0}

    def report(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        counts["passed" if ok else "failed"] += 1

    print(f"sensor: drop maps from {args.ir}", flush=True)
    check_drop(args.ir, args.instance, report)
    print(f"sensor: timing from {args.timing}", flush=True)
    check_timing(args.timing, report)
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] or not counts["passed"] else 0)


if __name__ == "__main__":
    main()
