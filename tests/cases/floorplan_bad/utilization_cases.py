# Bank utilization bad cases
#
# Writes copies of a placed bank DEF whose cell area fills a chosen share of the core, by taking
# logic gates out or by placing unconnected copies of them on their originals. Flops, scan path
# buffers and inverters, spare cells, taps and macros are left alone, so that the floorplan
# check's other items read as on the source layout. The share is counted as the check counts
# it: every instance's outline over the die less the rows' margin on each side.

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_cases import CaseError, Layout  # noqa: E402

# Masters that the case leaves alone: flops and latches (scan chains), the buffers and
# inverters that a chain may pass through, taps, fillers, tie cells and clock gates
KEPT_MASTERS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|BUF|INV|HB|TAP|FILL|DECAP|TIE|ICG)")
KIT_LEF_DIR = "platforms/asap7/lef"

# The cases: name and target share, below or above the check's bounds
CASES = [("utilization_below", 0.505), ("utilization_above", 0.535), ("utilization_far_below", 0.48)]


def master_sizes(lef_dir):
    """Width and height in um of every macro of the kit's LEFs."""
    sizes = {}
    paths = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not paths:
        raise CaseError(f"no LEF in {lef_dir}")
    for path in paths:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(name, (float(words[1]), float(words[3].rstrip(";"))))
                name = None
    return sizes


def core_area(layout):
    """Core area in um2: the die less the rows' margin, as the floorplan check takes it."""
    units = die = None
    rows = []
    for line in layout.lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = numbers[:4]
        elif words[:1] == ["ROW"]:
            rows.append(float(words[4]))
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or die is None or not rows:
        raise CaseError("the layout has no units, die area or rows")
    margin = min(rows) - die[1]
    width = die[2] - die[0] - 2 * margin
    height = die[3] - die[1] - 2 * margin
    return width * height / units ** 2


def component_master(text):
    words = text.split()
    return words[2] if len(words) > 2 else ""


def cell_area(layout, sizes):
    area = 0.0
    for name, text in layout.components:
        master = component_master(text)
        if master not in sizes:
            raise CaseError(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        area += width * height
    return area


def candidates(layout):
    return [entry for entry in layout.components
            if not entry[0].startswith("spare_") and not KEPT_MASTERS.match(component_master(entry[1]))
            and component_master(entry[1]) in SIZES]


def remove_cells(layout, area_to_remove):
    """Take out gates, in DEF order, until their area reaches the given one, and their pins from every net."""
    removed = set()
    area = 0.0
    for name, text in candidates(layout):
        if area >= area_to_remove:
            break
        width, height = SIZES[component_master(text)]
        removed.add(name)
        area += width * height
    if area < area_to_remove:
        raise CaseError(f"only {area:.1f} um2 of gates to take out, {area_to_remove:.1f} um2 asked")
    layout.components = [entry for entry in layout.components if entry[0] not in removed]
    for entry in layout.nets:
        connections, _ = layout.connections(entry[1])
        kept = [connection for connection in connections if connection[0] not in removed]
        if len(kept) != len(connections):
            layout.rewrite(entry, kept)
    layout.nets = [entry for entry in layout.nets if layout.connections(entry[1])[0]]
    return len(removed), area


def add_copies(layout, area_to_add):
    """Place unconnected copies of gates on their originals until their area reaches the given one."""
    copies = []
    area = 0.0
    for name, text in candidates(layout):
        if area >= area_to_add:
            break
        width, height = SIZES[component_master(text)]
        copy = f"utilization_case_copy_{len(copies)}"
        copies.append([copy, text.replace(f"- {name} ", f"- {copy} ", 1)])
        area += width * height
    if area < area_to_add:
        raise CaseError(f"only {area:.1f} um2 of gates to copy, {area_to_add:.1f} um2 asked")
    layout.components.extend(copies)
    return len(copies), area


def main():
    global SIZES
    parser = argparse.ArgumentParser(description="Write bank layouts at utilizations outside the floorplan "
                                     "check's bounds from a placed bank DEF.")
    parser.add_argument("--source", default="build/bpu_bank/3_detail_place.def", help="placed DEF of the bank")
    parser.add_argument("--out", default="build/floorplan-cases", help="folder of the bad layouts")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    out = pathlib.Path(arguments.out)
    print(f"utilization_cases: reading {source}", flush=True)
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CaseError("FLOW_HOME is not set")
        if not source.is_file():
            raise CaseError(f"{source} is missing")
        SIZES = master_sizes(os.path.join(flow_home, KIT_LEF_DIR))
        out.mkdir(parents=True, exist_ok=True)
        layout = Layout(source)
        core = core_area(layout)
        area = cell_area(layout, SIZES)
        print(f"utilization_cases: source {100 * area / core:.2f}% ({area:.1f} um2 over {core:.1f} um2)", flush=True)
        for name, target in CASES:
            layout = Layout(source)
            change = target * core - area
            if change < 0:
                count, moved = remove_cells(layout, -change)
                what = f"{count} gates taken out ({moved:.1f} um2)"
            else:
                count, moved = add_copies(layout, change)
                what = f"{count} unconnected gate copies added ({moved:.1f} um2)"
            share = cell_area(layout, SIZES) / core
            if abs(share - target) > 0.001:
                raise CaseError(f"{name} reaches {100 * share:.2f}%, not {100 * target:.1f}%")
            layout.write(out / f"{name}.def")
            print(f"utilization_cases: {name} {100 * share:.2f}%, {what}, into {out}/{name}.def", flush=True)
    except (CaseError, OSError) as error:
        print(f"utilization_cases: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


SIZES = {}

if __name__ == "__main__":
    sys.exit(main())
