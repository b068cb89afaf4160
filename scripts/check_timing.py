# Flat timing check

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
BANKS = 8

# A clock gate held open by its test enable passes no rising edge in the timer, because the condition
# on its falling arc disables its default arc. The copies drop that condition, as sign-off does.
HELD_OPEN = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def mend_liberty(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in map(pathlib.Path, args.liberty):
        try:
            text = path.read_text()
        except OSError as error:
            print(f"check_timing: {path}: {error.strerror}")
            sys.exit(1)
        text, count = HELD_OPEN.subn(r"\1", text)
        if count == 0 and "cell (ICGx" in text:
            print(f"check_timing: {path.name} has clock gates whose arcs were not found")
            sys.exit(1)
        (out / path.name).write_text(text)
        print(f"liberty: {path.name}, {count} clock gate arcs mended", flush=True)


def read_summary(path):
    """The lines of one run's summary, or None when the run did not finish."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError:
        return None
    if not lines or lines[-1] != "end":
        return None
    return lines


def judge(args):
    folder = pathlib.Path(args.folder)
    passed = failed = 0
    notes = set()
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}/{corner}"
            lines = read_summary(folder / f"{mode}_{corner}.summary")
            if lines is None:
                print(f"FAIL  {name}: the run did not finish; see {folder / f'{mode}_{corner}.log'}", flush=True)
                failed += 2
                continue
            fields = {}
            for line in lines:
                key, _, rest = line.partition(" ")
                fields[key] = rest
            for line in lines[:-1]:
                if not re.match(r"^(banks|clocks|parasitics|unannotated|registers|setup|hold|ports|sensor) ", line):
                    print(f"FAIL  {name}: unread line '{line}'", flush=True)
                    failed += 1
            notes.add(f"parasitics {fields.get('parasitics', '?')}, clocks {fields.get('clocks', '?')}")
            unannotated = fields.get("unannotated", "").split()
            if len(unannotated) < 2:
                print(f"FAIL  {name}: no count of the nets without parasitics", flush=True)
                failed += 1
            elif unannotated[1] != "0":
                print(f"FAIL  {name}: {unannotated[1]} driven nets with loads have no parasitics, such as "
                      f"{' '.join(unannotated[2:])}", flush=True)
                failed += 1
            if fields.get("banks") != str(BANKS):
                print(f"FAIL  {name}: {fields.get('banks', 'no')} bank copies read, expected {BANKS}", flush=True)
                failed += 1
            for check in ("setup", "hold"):
                match = re.match(r"^(-?\d+\.\d+) (\S+) (\S+)$", fields.get(check, ""))
                if not match:
                    print(f"FAIL  {check}/{name}: no worst path in the summary", flush=True)
                    failed += 1
                    continue
                slack = float(match.group(1))
                ok = slack >= 0
                print(f"{'PASS' if ok else 'FAIL'}  {check}/{name}: worst slack {slack:.1f} ps, "
                      f"{match.group(2)} to {match.group(3)}", flush=True)
                passed += ok
                failed += not ok
            for line in lines:
                if line.startswith("ports "):
                    _, check, side, slack, start, end = line.split()
                    print(f"note: {check}/{name} {side}: worst slack {float(slack):.1f} ps, {start} to {end}")
    for note in sorted(notes):
        print(f"note: {note}")
        if "estimated" in note:
            print("note: placed databases, so these figures are estimates and not the routed timing")
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--out", required=True)
    liberty.add_argument("liberty", nargs="+")
    result = commands.add_parser("judge")
    result.add_argument("folder")
    args = parser.parse_args()
    if args.command == "liberty":
        mend_liberty(args)
        return
    passed, failed = judge(args)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
