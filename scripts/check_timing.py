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


CLASSES = ["top", "top-bank", "bank-top", "bank", "input", "output"]
CLASS_NAMES = {
    "top": "register to register in the top",
    "top-bank": "top into a bank",
    "bank-top": "bank to the top",
    "bank": "register to register in a bank",
    "input": "input port",
    "output": "output port",
}
SUMMARY_KEYS = ("banks", "clocks", "parasitics", "unannotated", "registers", "reference", "path", "sensor")


def signoff_references(folder, mode, corner):
    """The reference pin of each clock in the sign-off's constraints of the top, as read."""
    path = pathlib.Path(folder) / "timing" / mode / corner / "effective.sdc"
    try:
        text = path.read_text()
    except OSError:
        return None
    return dict(re.findall(r"-clock \[get_clocks \{(\S+)\}\] .*?-reference_pin \[get_pins \{(\S+)\}\]", text))


def judge(args):
    folder = pathlib.Path(args.folder)
    passed = failed = 0
    notes = set()
    table = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}/{corner}"
            lines = read_summary(folder / f"{mode}_{corner}.summary")
            if lines is None:
                print(f"FAIL  {name}: the run did not finish; see {folder / f'{mode}_{corner}.log'}", flush=True)
                failed += 1
                continue
            fields = {}
            for line in lines[:-1]:
                key, _, rest = line.partition(" ")
                if key not in SUMMARY_KEYS:
                    print(f"FAIL  {name}: unread line '{line}'", flush=True)
                    failed += 1
                fields.setdefault(key, rest)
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

            # Port budgets against the mean over the top's own registers
            references = {}
            for line in lines:
                if not line.startswith("reference "):
                    continue
                match = re.match(r"^reference (\S+) (-?\d+\.\d+) (\d+) (\S+) (-?\d+\.\d+)$", line)
                if not match:
                    print(f"FAIL  {name}: unread line '{line}'", flush=True)
                    failed += 1
                    continue
                clock, mean, count, pin, latency = match.groups()
                references[clock] = pin
                print(f"note: {name} {clock}: port budgets count from {float(mean):.1f} ps, the mean clock arrival "
                      f"over {count} registers of the top; nearest is {pin} at {float(latency):.1f} ps", flush=True)
            if fields.get("clocks") == "propagated" and "clk" not in references:
                print(f"FAIL  {name}: no reference of clk for the port budgets", flush=True)
                failed += 1
            if args.signoff_top:
                theirs = signoff_references(args.signoff_top, mode, corner)
                if theirs is None:
                    print(f"note: {name}: the top's sign-off has no constraints as read to compare with", flush=True)
                for clock, pin in sorted(references.items()):
                    if theirs is not None and theirs.get(clock) != pin:
                        print(f"note: {name} {clock}: the top's sign-off took {theirs.get(clock, 'no pin')} "
                              f"as its reference pin", flush=True)

            # Worst path of every class, setup and hold
            found = {}
            for line in lines:
                if not line.startswith("path "):
                    continue
                match = re.match(r"^path (setup|hold) (\S+) (?:none|(-?\d+\.\d+) (\S+) (\S+))$", line)
                if not match or match.group(2) not in CLASSES:
                    print(f"FAIL  {name}: unread line '{line}'", flush=True)
                    failed += 1
                    continue
                found[match.group(1), match.group(2)] = match.groups()[2:]
            for check in ("setup", "hold"):
                for kind in CLASSES:
                    item = f"{check}/{name}/{kind}"
                    if (check, kind) not in found:
                        print(f"FAIL  {item}: no line in the summary", flush=True)
                        failed += 1
                        continue
                    slack, start, end = found[check, kind]
                    if slack is None:
                        print(f"FAIL  {item}: no timed path ({CLASS_NAMES[kind]})", flush=True)
                        failed += 1
                        continue
                    slack = float(slack)
                    ok = slack >= 0
                    print(f"{'PASS' if ok else 'FAIL'}  {item}: worst slack {slack:.1f} ps, {start} to {end}",
                          flush=True)
                    passed += ok
                    failed += not ok
                    table.append((mode, corner, kind, check, f"{slack:.1f}", start, end))
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("# Generated by scripts/check_timing.py from the summaries in " + str(folder) + "\n")
            stream.write("mode\tcorner\tclass\tcheck\tslack_ps\tstart\tend\n")
            for row in table:
                stream.write("\t".join(row) + "\n")
        print(f"flat: worst paths written to {args.table}", flush=True)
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
    result.add_argument("--signoff-top", help="sign-off folder of the top, to compare the reference pins")
    result.add_argument("--table", help="file for the worst path of each class")
    args = parser.parse_args()
    if args.command == "liberty":
        mend_liberty(args)
        return
    passed, failed = judge(args)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
