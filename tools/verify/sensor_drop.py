# Inputs and drop maps of the sensor's own drop analysis

import argparse
import csv
import json
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_sensor  # noqa: E402

RAILS = ["VDD", "VSS"]
SOURCE_SIZE_UM = 2.0


def fail(message):
    print(f"sensor_drop: {message}", flush=True)
    sys.exit(1)


def write_inputs(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Feed points of each rail from the sign-off configuration
    try:
        power = tomllib.loads(pathlib.Path(args.config).read_text())["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: no [power] table ({error})")
    for rail in RAILS:
        points = power.get("sources", {}).get(rail)
        if not points:
            fail(f"{args.config} has no sources.{rail}")
        layers = {point[0] for point in points}
        if layers != {"M9"}:
            fail(f"sources.{rail} lie on {sorted(layers)}, and the solver feeds the top layer M9 only")
        with open(out / f"{rail}.sources.csv", "w") as stream:
            for _, x, y in points:
                stream.write(f"{x:.3f},{y:.3f},{SOURCE_SIZE_UM},{args.supply if rail == 'VDD' else 0.0}\n")
        print(f"sources: {rail}, {len(points)} feed points on M9", flush=True)

    # Power of the top's cells from the sign-off's table, of each bank copy from the bank's sign-off
    try:
        bank_mw = json.loads(pathlib.Path(args.bank_report).read_text())["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.bank_report}: no power_mw figure ({error})")
    rows = 0
    total = 0.0
    banks = 0
    try:
        with open(args.instances, newline="") as source, open(out / "power.tsv", "w") as target:
            reader = csv.DictReader(source, delimiter="\t")
            if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
                fail(f"{args.instances} has no instance, cell and total_w columns")
            for row in reader:
                watts = float(row["total_w"])
                if row["cell"] == args.bank_master:
                    watts = bank_mw * 1e-3
                    banks += 1
                elif row["cell"] == args.sensor_master:
                    watts = args.sensor_mw * 1e-3
                if watts <= 0:
                    continue
                target.write(f"{row['instance']}\t{watts:.6e}\n")
                rows += 1
                total += watts
    except OSError as error:
        fail(f"{args.instances}: {error.strerror}")
    except ValueError:
        fail(f"{args.instances} has a power that is not a number")
    if banks != args.banks:
        fail(f"{args.instances} lists {banks} instances of {args.bank_master}, expected {args.banks}")
    print(f"power: {rows} instances, {1e3 * total:.2f} mW, each bank copy {bank_mw:.2f} mW, "
          f"sensor {args.sensor_mw:.2f} mW", flush=True)


def read_heatmap(path):
    """Bins of one heat map as (x0, y0, x1, y1, millivolts)."""
    bins = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != ["x0", "y0", "x1", "y1", "value (mV)"]:
                fail(f"{path} has not the header x0,y0,x1,y1,value (mV)")
            for row in reader:
                bins.append(tuple(float(field) for field in row))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except ValueError:
        fail(f"{path} has a line that is not five numbers")
    if not bins:
        fail(f"{path} holds no bin")
    return bins


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def write_maps(args):
    folder = pathlib.Path(args.out)
    try:
        master, x, y, orient = check_sensor.def_placement(args.layout, args.instance)
        size, shapes = check_sensor.lef_pin_shapes(args.lef, master)
    except check_sensor.InputError as error:
        fail(str(error))
    outline = check_sensor.place((0.0, 0.0, size[0], size[1]), size, x, y, orient)
    for rail in RAILS:
        level = args.supply if rail == "VDD" else 0.0
        bars = [check_sensor.place(rect, size, x, y, orient) for rect in shapes[rail]]
        lines = []

        # A pin-layer bin that overlaps a pin shape holds nodes of that shape only, since the rail has
        # no other wire on that layer there. It is written at its centre, moved onto the shape.
        for x0, y0, x1, y1, millivolts in read_heatmap(folder / f"{rail}.{check_sensor.PIN_LAYER}.heatmap.csv"):
            for bar in bars:
                if overlap((x0, y0, x1, y1), bar):
                    node_x = min(max((x0 + x1) / 2, bar[0]), bar[2])
                    node_y = min(max((y0 + y1) / 2, bar[1]), bar[3])
                    lines.append((check_sensor.PIN_LAYER, node_x, node_y, millivolts))
                    break

        # Mesh bins over the sensor at their centres
        for x0, y0, x1, y1, millivolts in read_heatmap(folder / f"{rail}.{check_sensor.STACK_TOP_LAYER}.heatmap.csv"):
            if overlap((x0, y0, x1, y1), outline):
                lines.append((check_sensor.STACK_TOP_LAYER, (x0 + x1) / 2, (y0 + y1) / 2, millivolts))

        with open(folder / f"{rail}.voltage.csv", "w") as stream:
            stream.write(f"# Generated by tools/verify/sensor_drop.py from the heat maps in {folder}\n")
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for layer, node_x, node_y, millivolts in lines:
                # A rail's voltage moves toward the other rail
                voltage = level - millivolts * 1e-3 if rail == "VDD" else level + millivolts * 1e-3
                stream.write(f"{args.instance},{rail},{layer},{node_x:.4f},{node_y:.4f},{voltage:.6f}\n")
        counts = {layer: sum(1 for line in lines if line[0] == layer)
                  for layer in (check_sensor.PIN_LAYER, check_sensor.STACK_TOP_LAYER)}
        print(f"map: {rail}, " + ", ".join(f"{count} bins on {layer}" for layer, count in counts.items()), flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--out", required=True)
    inputs.add_argument("--config", required=True)
    inputs.add_argument("--instances", required=True)
    inputs.add_argument("--bank-report", required=True)
    inputs.add_argument("--bank-master", default="bpu_bank")
    inputs.add_argument("--banks", type=int, default=8)
    inputs.add_argument("--sensor-master", default="droop_sensor")
    inputs.add_argument("--sensor-mw", type=float, default=1.0)
    inputs.add_argument("--supply", type=float, default=0.7)
    maps = commands.add_parser("maps")
    maps.add_argument("--out", required=True)
    maps.add_argument("--instance", default="u_sensor")
    maps.add_argument("--lef", required=True)
    maps.add_argument("--layout", required=True, help="DEF that places the instance")
    maps.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()
    if args.command == "inputs":
        write_inputs(args)
    else:
        write_maps(args)


if __name__ == "__main__":
    main()
