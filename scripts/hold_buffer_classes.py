# Hold buffer classes, table and summary

import argparse
import math
import pathlib
import statistics
import sys

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLASSES = [
    ("sram_address", "SRAM address"),
    ("sram_write_data", "SRAM write data"),
    ("sram_write_enable", "SRAM write enable"),
    ("sram_chip_enable", "SRAM chip enable"),
    ("port_register", "port register D"),
    ("bank_input", "bank input pin"),
    ("data_input", "other register D"),
    ("scan_input", "scan input (SI)"),
    ("clock_gate_enable", "clock gate enable"),
    ("output_port", "output port"),
]
LABELS = dict(CLASSES)
# Runs whose slack without the chain lies this close to the least count as needing it alike
TIE_PS = 0.05
# The layout flow repairs hold to this margin
MARGIN_PS = 10.0
# Sign-off figures and this run's may differ by rounding only
AGREE_PS = 1.0


def run_name(mode, corner):
    return f"{mode}_{corner}"


def value(text):
    return math.inf if text == "inf" else float(text)


def read_run(folder, mode, corner):
    path = folder / f"{run_name(mode, corner)}.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"hold classes: {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        sys.exit(f"hold classes: {path} is incomplete, its session did not finish")
    head = lines[0].split("\t")
    chains = {}
    worst = None
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] == "worst":
            worst = float(fields[1])
            continue
        row = dict(zip(head, fields))
        chains[row["chain"]] = row
    return chains, worst


def read_signoff(folder, mode, corner):
    """Worst hold slack and each endpoint's hold slack of the sign-off's run, in ps."""
    path = folder / mode / corner / "sta.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError:
        return None, {}
    worst = None
    ends = {}
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["worst", "min"]:
            worst = float(fields[2]) * 1000
        elif fields[:2] == ["slack", "min"]:
            slack = float(fields[4]) * 1000
            ends[fields[5]] = min(slack, ends.get(fields[5], math.inf))
    return worst, ends


def column_of(chain):
    if chain["least"] == math.inf:
        return "unconstrained"
    return chain["need"] if chain["least"] < 0 else "not needed"


def need_label(without):
    least = min(without.values())
    if least == math.inf:
        return "unconstrained", least
    alike = [run for run in RUNS if without[run] - least <= TIE_PS]
    corners = sorted({corner for _, corner in alike}, key=["SS", "FF"].index)
    modes = sorted({mode for mode, _ in alike}, key=["func", "shift"].index)
    return f"{'+'.join(corners)} {'+'.join(modes)}", least


def chain_class(chain, runs, alike):
    """The class of the pin at the end of the chain's worst hold path, in the run that needs it most."""
    for run in alike + RUNS:
        found = runs[run][chain]["endpoint_class"]
        if found != "none":
            return found
    loads = set(runs[RUNS[0]][chain]["load_classes"].split(","))
    return loads.pop() if len(loads) == 1 else "none"


def spare(chain, runs, name, margin=0.0):
    """Buffers that could go while the chain's path keeps the margin everywhere, the fastest first."""
    if chain["least"] >= margin:
        return list(range(len(chain["buffers"])))
    slack = {run: value(runs[run][name]["slack"]) for run in RUNS}
    stages = {run: [float(delay) for delay in runs[run][name]["stages"].split(",")] for run in RUNS
              if runs[run][name]["stages"]}
    need = min(stages, key=lambda run: chain["without"][run])
    chosen = []
    for position in sorted(range(len(chain["buffers"])), key=lambda position: stages[need][position]):
        trial = chosen + [position]
        if any(sum(stages[run][step] for step in trial) > slack[run] - margin for run in stages):
            break
        chosen = trial
    return chosen


def spread(values):
    finite = sorted(value for value in values if value != math.inf)
    if not finite:
        return "-"
    return f"{finite[0]:.1f} / {statistics.median(finite):.1f} / {finite[-1]:.1f}"


def text_table(head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    lines = []
    for number, row in enumerate([head] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder, to compare hold slacks with")
    parser.add_argument("--layout", default="", help="the layout's name for the summary")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    # Read the four runs
    print(f"hold classes: reading {folder}")
    runs = {}
    worst = {}
    for mode, corner in RUNS:
        runs[(mode, corner)], worst[(mode, corner)] = read_run(folder, mode, corner)
    names = set(runs[RUNS[0]])
    for run in RUNS[1:]:
        if set(runs[run]) != names:
            sys.exit(f"hold classes: the runs found different chains ({run_name(*run)})")

    # Judge each chain
    chains = {}
    for name in names:
        without = {run: value(runs[run][name]["without"]) for run in RUNS}
        need, least = need_label(without)
        alike = [run for run in RUNS if without[run] - least <= TIE_PS] if least != math.inf else []
        first = runs[RUNS[0]][name]
        chains[name] = {
            "buffers": first["buffers"].split(","),
            "loads": first["load_classes"].split(","),
            "class": chain_class(name, runs, alike),
            "need": need,
            "least": least,
            "without": without,
            "endpoint": runs[alike[0] if alike else RUNS[0]][name]["endpoint"],
        }
        chains[name]["spare"] = spare(chains[name], runs, name)
        chains[name]["spare_margin"] = spare(chains[name], runs, name, MARGIN_PS)

    # Give each buffer the chain that needs it most
    owner = {}
    for name, chain in chains.items():
        for buffer in chain["buffers"]:
            if buffer not in owner or chain["least"] < chains[owner[buffer]]["least"]:
                owner[buffer] = name
    shared = sum(1 for name, chain in chains.items() for buffer in chain["buffers"] if owner[buffer] != name)

    # Write the table of buffers
    table = folder / "hold_classes.tsv"
    with table.open("w") as out:
        head = ["buffer", "chain", "position", "length", "class", "through_logic", "endpoint", "need",
                "least_without_ps"] + [f"without_{run_name(*run)}_ps" for run in RUNS] + \
               ["spare", f"spare_at_{MARGIN_PS:.0f}"]
        out.write("\t".join(head) + "\n")
        for buffer in sorted(owner, key=lambda name: (owner[name], chains[owner[name]]["buffers"].index(name))):
            chain = chains[owner[buffer]]
            position = chain["buffers"].index(buffer)
            fields = [buffer, owner[buffer], position + 1, len(chain["buffers"]), chain["class"],
                      "yes" if "logic" in chain["loads"] else "no", chain["endpoint"], column_of(chain),
                      f"{chain['least']:.3f}"] + [f"{chain['without'][run]:.3f}" for run in RUNS] + \
                     ["yes" if position in chain[key] else "no" for key in ("spare", "spare_margin")]
            out.write("\t".join(map(str, fields)) + "\n")

    # Count buffers by class and by the run that needs them
    order = [key for key, _ in CLASSES] + sorted({chain["class"] for chain in chains.values()} - set(LABELS))
    present = [key for key in order if any(chain["class"] == key for chain in chains.values())]
    needs = sorted({chain["need"] for chain in chains.values() if chain["least"] < 0})
    count = {}
    for buffer, name in owner.items():
        column = column_of(chains[name])
        count[(chains[name]["class"], column)] = count.get((chains[name]["class"], column), 0) + 1
    columns = needs + [column for column in ("unconstrained", "not needed") if any(key[1] == column for key in count)]
    rows = []
    for key in present + ["total"]:
        cells = [sum(number for (kind, column), number in count.items() if column == need and key in (kind, "total"))
                 for need in columns]
        rows.append([LABELS.get(key, key)] + cells + [sum(cells)])
    design = "bpu_bank" if args.level == "bank" else "bpu"
    lines = [f"Hold buffers of {design} {args.layout}: {len(owner)} in {len(chains)} chains (instances named hold*)", ""]
    lines.append("Buffers by protected pin and by the corner and mode whose hold check needs them")
    lines += text_table(["class"] + columns + ["total"], rows)
    lines.append("")

    # Show how far each class is from meeting hold without its chains
    bins = [("< -20", -math.inf, -20), ("-20..-10", -20, -10), ("-10..0", -10, 0), ("0..10", 0, MARGIN_PS),
            (">= 10", MARGIN_PS, math.inf)]
    rows = []
    for key in present + ["total"]:
        members = [chain for chain in chains.values() if key in (chain["class"], "total")]
        rows.append([LABELS.get(key, key), len(members)] +
                    [sum(1 for chain in members if low <= chain["least"] < high) for _, low, high in bins] +
                    [spread(chain["least"] for chain in members), sum(len(chain["buffers"]) for chain in members),
                     sum(len(chain["spare"]) for chain in members), sum(len(chain["spare_margin"]) for chain in members)])
    lines.append("Chains by their least slack without the chain over both modes and corners (ps), and their"
                 " buffers, of which the spare ones could go with hold still met at 0 ps or at the flow's"
                 f" {MARGIN_PS:.0f} ps")
    lines += text_table(["class", "chains"] + [label for label, _, _ in bins] +
                        ["min / median / max", "buffers", "spare", f"spare at {MARGIN_PS:.0f}"], rows)
    lines.append("")
    rows = []
    for key in present:
        members = [chain for chain in chains.values() if chain["class"] == key]
        rows.append([LABELS.get(key, key)] + [spread(chain["without"][run] for chain in members) for run in RUNS])
    lines.append("Slack without the chain by mode and corner, min / median / max over the chains (ps)")
    lines += text_table(["class"] + [f"{mode} {corner}" for mode, corner in RUNS], rows)
    lines.append("")
    first = {"SRAM inputs": 0, "port registers": 0, "other": 0}
    for chain in chains.values():
        if any(kind.startswith("sram_") for kind in chain["loads"]):
            first["SRAM inputs"] += len(chain["buffers"])
        elif "port_register" in chain["loads"]:
            first["port registers"] += len(chain["buffers"])
        else:
            first["other"] += len(chain["buffers"])
    lines.append("Buffers by the pins right after their chain: " + ", ".join(f"{kind} {number}" for kind, number in first.items()))
    through = sum(1 for chain in chains.values() if "logic" in chain["loads"])
    lines.append(f"Chains that end ahead of logic and protect the pin behind it: {through}")
    lines.append(f"Buffers in more than one chain: {shared}")
    mode_gap = max((abs(chain["without"][("func", corner)] - chain["without"][("shift", corner)])
                    for chain in chains.values() for corner in ("SS", "FF")
                    if chain["without"][("func", corner)] != math.inf), default=0)
    lines.append(f"Largest difference between func and shift in one chain: {mode_gap:.3f} ps")
    lines.append("")

    # Compare with the sign-off's hold slacks
    failed = False
    for mode, corner in RUNS:
        theirs, ends = read_signoff(pathlib.Path(args.signoff), mode, corner)
        ours = worst[(mode, corner)]
        if theirs is None:
            lines.append(f"FAIL  {mode} {corner}: no sign-off figures in {args.signoff}")
            failed = True
            continue
        gaps = []
        for row in runs[(mode, corner)].values():
            slack = value(row["endpoint_slack"])
            if row["endpoint"] in ends and slack != math.inf:
                gaps.append(abs(slack - ends[row["endpoint"]]))
        agree = abs(ours - theirs) <= AGREE_PS and gaps and max(gaps) <= AGREE_PS
        failed |= not agree
        ends_text = f"{len(gaps)} chain endpoints differ by at most {max(gaps):.3f} ps" if gaps else \
            "no chain endpoint is in the sign-off's list"
        lines.append(f"{'PASS' if agree else 'FAIL'}  {mode} {corner}: worst hold {ours:.3f} ps, sign-off {theirs:.3f} ps,"
                     f" {ends_text}")

    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"hold classes: wrote {table} and {folder / 'summary.txt'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
