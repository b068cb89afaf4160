# DRC window coverage

import argparse
import json
import math
import pathlib
import re
import sys
from collections import Counter

import klayout.db as db

WINDOW_UM = 10.0
DEPTH_UM = 2.5


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def drawn_windows(folder):
    """The die's window count and the windows whose clips lie in the run's drc folder."""
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"{folder}: no readable report.json ({error})")
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{folder}: the drc check's notes give no window count")
    ran, total = int(counts[0].group(1)), int(counts[0].group(2))

    # Locate each clip by the window that holds most of its small shapes, since a clip also
    # keeps whole the long wires and the cells that cross its edge
    windows = set()
    unlocated = []
    die = None
    clips = sorted((folder / "drc").glob("window*.gds"))
    if len(clips) != ran:
        fail(f"{folder}: {len(clips)} window clips for {ran} windows run")
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        die = top.dbbox() if die is None else die
        columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
        if columns * rows != total:
            fail(f"{folder}: a {die.width():.2f} x {die.height():.2f} um die gives {columns * rows} windows, "
                 f"the report says {total}")
        # Count the small shapes deep inside each window. A clip reaches only a cell's width past its
        # window's edge, so its own window holds most shapes deeper than that.
        step_x, step_y = die.width() / columns, die.height() / rows
        deep = Counter()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                extent = shape.dbbox()
                if extent.width() >= 1 or extent.height() >= 1:
                    continue
                centre = extent.center()
                column = min(columns - 1, int(centre.x / step_x))
                row = min(rows - 1, int(centre.y / step_y))
                inner_x = min(centre.x - column * step_x, (column + 1) * step_x - centre.x)
                inner_y = min(centre.y - row * step_y, (row + 1) * step_y - centre.y)
                if min(inner_x, inner_y) > DEPTH_UM:
                    deep[(column, row)] += 1
        ranked = deep.most_common(2)
        if not ranked or (len(ranked) == 2 and ranked[0][1] < 3 * ranked[1][1]):
            print(f"note: {clip.name} not located: {ranked}", flush=True)
            unlocated.append(clip.name)
            continue
        best = ranked[0][0]
        if best in windows:
            fail(f"{clip}: located to column {best[0]} row {best[1]}, which another clip of the run holds")
        windows.add(best)
    failed = [item.get("name", "?") for item in report["checks"]["drc"].get("items", []) if item.get("status") != "pass"]
    return total, columns, rows, die, windows, unlocated, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", help="windows that a change touched, as scripts/eco_wires.py lists them")
    parser.add_argument("--before", help="an earlier list of this script's, whose runs' folders are gone: "
                        "the windows that it does not list as undrawn count as drawn")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    covered = set()
    total = None
    lines = []
    before_undrawn = None
    if args.before:
        before_undrawn = set()
        for line in open(args.before):
            line = line.rstrip("\n")
            if line.startswith("#") or line.startswith("changed"):
                continue
            match = re.match(r"undrawn column (\d+) row (\d+):", line)
            summary = re.match(r"covered (\d+) of (\d+) windows", line)
            if match:
                before_undrawn.add((int(match.group(1)), int(match.group(2))))
            elif summary:
                total = int(summary.group(2))
            elif re.match(r"\S+: drc ", line):
                lines.append(line)
            else:
                fail(f"{args.before}: unparsed line '{line}'")
        if total is None or not lines:
            fail(f"{args.before}: no run and no window count")
    for name in args.folders:
        folder = pathlib.Path(name)
        cache = folder / "drc_windows.json"
        if cache.exists():
            saved = json.loads(cache.read_text())
            count, columns, rows, unlocated, failed = (saved[key] for key in
                                                       ("total", "columns", "rows", "unlocated", "failed"))
            die = db.DBox(*saved["die"])
            windows = {tuple(window) for window in saved["windows"]}
        else:
            count, columns, rows, die, windows, unlocated, failed = drawn_windows(folder)
            cache.write_text(json.dumps({"total": count, "columns": columns, "rows": rows, "unlocated": unlocated,
                                         "failed": failed, "die": [die.left, die.bottom, die.right, die.top],
                                         "windows": sorted(windows)}))
        if total is not None and count != total:
            fail(f"{folder}: {count} windows, earlier runs had {total}")
        total = count
        if before_undrawn is not None and not covered:
            covered = {(column, row) for column in range(columns) for row in range(rows)} - before_undrawn
            if len(covered) + len(before_undrawn) != total:
                fail(f"{args.before}: its undrawn windows do not lie on this die's {columns} x {rows} grid")
        new = windows - covered
        covered |= windows
        verdict = f"failed {' '.join(failed)}" if failed else "every item passed"
        line = (f"{folder.name}: drc {verdict}, {len(windows)} windows located, {len(unlocated)} not, "
                f"{len(new)} new, {len(covered)} of {total} so far")
        print(line, flush=True)
        lines.append(line)
    missing = sorted((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in covered)
    summary = f"covered {len(covered)} of {total} windows ({100 * len(covered) / total:.1f}%), {len(missing)} never drawn"
    print(summary, flush=True)
    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/drc_windows.py from the DRC runs below; do not edit.\n")
        stream.write("\n".join(lines + [summary]) + "\n")
        step_x, step_y = die.width() / columns, die.height() / rows
        for column, row in missing:
            stream.write(f"undrawn column {column} row {row}: x {column * step_x:.1f} to {(column + 1) * step_x:.1f}, "
                         f"y {row * step_y:.1f} to {(row + 1) * step_y:.1f} um\n")
    print(f"drc windows: list written to {args.out}")
    if args.changed:
        changed = set()
        for line in open(args.changed):
            match = re.match(r"column (\d+) row (\d+)", line)
            if match:
                changed.add((int(match.group(1)), int(match.group(2))))
        if not changed:
            fail(f"{args.changed} lists no window")
        undrawn = sorted(changed - covered)
        with open(args.out, "a") as stream:
            stream.write(f"changed windows drawn: {len(changed) - len(undrawn)} of {len(changed)} ({args.changed})\n")
            for column, row in undrawn:
                stream.write(f"changed and undrawn column {column} row {row}\n")
        for column, row in undrawn:
            print(f"FAIL  changed window column {column} row {row} was not drawn", flush=True)
        print(f"drc windows: {len(changed) - len(undrawn)} of the {len(changed)} changed windows drawn", flush=True)
        if undrawn:
            sys.exit(1)


if __name__ == "__main__":
    main()
