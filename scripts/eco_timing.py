#!/usr/bin/env python3
"""Slack of each touched path before and after the ECO"""

import csv
import pathlib
import sys


def read(path):
    rows = {}
    with open(path) as file:
        for mode, name, side, corner, slack, start, end in csv.reader(file, delimiter="\t"):
            rows[(mode, name, side, corner)] = slack
    return rows


folder = pathlib.Path(sys.argv[1])
modes = ["func", "func_900", "shift"]
missing = [f"{layout}-{mode}.tsv" for mode in modes for layout in ("start", "eco")
           if not (folder / f"{layout}-{mode}.tsv").is_file()]
if missing:
    sys.exit(f"eco timing: missing {', '.join(missing)}")
print(f"{'mode':9s} {'path':44s} {'check':9s} {'before':>8s} {'after':>8s} {'change':>8s}")
worst = None
for mode in modes:
    before = read(folder / f"start-{mode}.tsv")
    after = read(folder / f"eco-{mode}.tsv")
    for key in after:
        _, name, side, corner = key
        old = before.get(key, "absent")
        new = after[key]
        if new in ("none", "absent", "-"):
            continue
        change = f"{float(new) - float(old):+.1f}" if old not in ("none", "absent", "-") else ""
        check = ("setup " if side == "max" else "hold ") + corner
        print(f"{mode:9s} {name:44s} {check:9s} {old:>8s} {new:>8s} {change:>8s}")
        if worst is None or float(new) < worst[0]:
            worst = (float(new), mode, name, check)
if worst is None:
    sys.exit("eco timing: no path was timed")
print(f"eco timing: worst slack after the ECO {worst[0]:.1f} ps ({worst[1]}, {worst[2]}, {worst[3]})")
