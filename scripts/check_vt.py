# Threshold voltage share check

import argparse
import gzip
import re
import sys

SLVT_LIMIT = 0.28
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
FLAVOR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class Broken(Exception):
    pass


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Broken("no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        raise Broken(f"COMPONENTS says {section.group(1)} and holds {len(found)}")
    return [master for _, master in found]


def masters_from_verilog(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.search(rf"^\s*module\s+{top}\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise Broken(f"no module {top}")
    statements = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M)
    return [master for master, _ in statements if master not in ("module", "assign")]


def read_masters(path, top):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise Broken(f"{path}: {error.strerror or error}")
    if re.search(r"^COMPONENTS\s", text, re.M):
        return masters_from_def(text)
    return masters_from_verilog(text, top)


def count(masters, blocks):
    """Cells by flavor; macros and physical cells aside, unknown masters refused."""
    flavors = {name: 0 for name in FLAVOR.values()}
    others = {}
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavors[FLAVOR[match.group(1)]] += 1
        elif not match:
            others[master] = others.get(master, 0) + 1
    unknown = sorted(set(others) - set(blocks))
    if unknown:
        raise Broken(f"masters that are neither kit cells nor known macros: {', '.join(unknown[:5])}")
    return flavors, others


def share(flavors):
    total = sum(flavors.values())
    return (flavors["SLVT"] / total if total else None), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "TOP", "LAYOUT"), required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--copies", action="append", nargs=2, metavar=("BLOCK", "LEVEL"), default=[])
    args = parser.parse_args()
    passed = failed = 0
    counts = {}
    blocks = {}
    for name, top, path in args.level:
        print(f"vt: {name} from {path}", flush=True)
        try:
            flavors, others = count(read_masters(path, top), args.macros + [level[1] for level in args.level])
        except Broken as error:
            print(f"FAIL  {name}: {error}", flush=True)
            failed += 1
            continue
        counts[name] = flavors
        blocks[name] = others
        fraction, total = share(flavors)
        detail = ", ".join(f"{flavor} {number}" for flavor, number in flavors.items() if number)
        if fraction is None:
            print(f"FAIL  {name}: no standard cells found", flush=True)
            failed += 1
        elif fraction > SLVT_LIMIT:
            print(f"FAIL  {name}: SLVT {100 * fraction:.1f}% of {total} cells, above {100 * SLVT_LIMIT:.0f}% ({detail})",
                  flush=True)
            failed += 1
        else:
            print(f"PASS  {name}: SLVT {100 * fraction:.1f}% of {total} cells ({detail})", flush=True)
            passed += 1

    # The whole chip, with each hardened block counted once a copy
    if args.copies and not failed:
        holders = [name for name in counts if any(blocks[name].get(block) for block, _ in args.copies)]
        chip = dict(counts[holders[0]]) if holders else None
        for block, level in args.copies:
            copies = blocks[holders[0]].get(block, 0) if holders else 0
            if copies == 0 or level not in counts:
                print(f"FAIL  chip: no copies of {block} or no count of {level}", flush=True)
                failed += 1
                break
            for flavor, number in counts[level].items():
                chip[flavor] += copies * number
            print(f"vt: {copies} copies of {block} in {holders[0]} counted with the cells of {level}", flush=True)
        else:
            fraction, total = share(chip)
            ok = fraction is not None and fraction <= SLVT_LIMIT
            print(f"{'PASS' if ok else 'FAIL'}  chip: SLVT {100 * (fraction or 0):.1f}% of {total} cells", flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
