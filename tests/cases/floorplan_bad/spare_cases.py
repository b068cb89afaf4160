# Spare cell bad cases

import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)(.*?)(\s\+\s.*|\s*;)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CaseError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.lines = path.read_text().splitlines()
        self.spans = {}
        self.components = self.section("COMPONENTS")
        self.nets = self.section("NETS")

    def section(self, title):
        """Entries of a section as [name, text], one for each '- NAME ... ;'."""
        try:
            start = next(index for index, line in enumerate(self.lines) if line.startswith(title + " "))
            end = self.lines.index("END " + title, start)
        except (StopIteration, ValueError):
            raise CaseError(f"the layout has no {title} section")
        self.spans[title] = (start, end)
        entries = []
        for line in self.lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                entries.append([line.split()[1], line])
            elif entries and line.strip():
                entries[-1][1] += "\n" + line
        return entries

    def connections(self, text):
        match = ENTRY.match(text)
        if not match:
            raise CaseError(f"cannot read the net entry {text[:60]}")
        return CONNECTION.findall(match.group(2)), match.group(3).strip()

    def net_with(self, inst, pin):
        for entry in self.nets:
            if (inst, pin) in self.connections(entry[1])[0]:
                return entry
        raise CaseError(f"no net reaches {inst} {pin}")

    def rewrite(self, entry, connections):
        _, tail = self.connections(entry[1])
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        entry[1] = f"    - {entry[0]} {pins} {tail}"

    def write(self, path):
        lines = list(self.lines)
        for title, entries in (("NETS", self.nets), ("COMPONENTS", self.components)):
            start, end = self.spans[title]
            body = [text for _, text in entries]
            lines[start:end + 1] = [f"{title} {len(entries)} ;"] + body + [f"END {title}"]
        path.write_text("\n".join(lines) + "\n")


def remove_module(layout, number):
    """Take out every cell of one module, its split tie cells included, and close the scan chain over its flop."""
    prefix = f"spare_{number}_"
    removed = {name for name, _ in layout.components if name.startswith(prefix)}
    if f"{prefix}flop" not in removed:
        raise CaseError(f"the layout has no spare_{number} module")
    scan_in = layout.net_with(f"{prefix}flop", "SI")
    scan_out = layout.net_with(f"{prefix}flop", "QN")
    layout.components = [entry for entry in layout.components if entry[0] not in removed]

    # Drop the module's pins from every net
    for entry in layout.nets:
        connections, _ = layout.connections(entry[1])
        kept = [connection for connection in connections if connection[0] not in removed]
        if len(kept) != len(connections):
            layout.rewrite(entry, kept)

    # Join the flop's scan output net to its scan input net
    layout.rewrite(scan_in, layout.connections(scan_in[1])[0] + layout.connections(scan_out[1])[0])
    layout.nets = [entry for entry in layout.nets if entry is not scan_out and layout.connections(entry[1])[0]]
    return len(removed)


def open_input(layout, inst, pin):
    entry = layout.net_with(inst, pin)
    layout.rewrite(entry, [connection for connection in layout.connections(entry[1])[0]
                           if connection != (inst, pin)])
    return entry[0]


def main():
    parser = argparse.ArgumentParser(description="Write bad spare cell layouts from a placed bank DEF.")
    parser.add_argument("--source", default="build/bpu_bank/3_detail_place.def", help="placed DEF of the bank")
    parser.add_argument("--out", default="build/floorplan-cases", help="folder of the bad layouts")
    parser.add_argument("--module", type=int, default=0, help="the module to remove, other than the last")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    out = pathlib.Path(arguments.out)
    print(f"spare_cases: reading {source}", flush=True)
    try:
        if not source.is_file():
            raise CaseError(f"{source} is missing")
        out.mkdir(parents=True, exist_ok=True)

        # Remove one whole module
        layout = Layout(source)
        count = remove_module(layout, arguments.module)
        layout.write(out / "spare_module_removed.def")
        print(f"spare_cases: spare_{arguments.module} removed, {count} cells, into {out}/spare_module_removed.def",
              flush=True)

        # Leave one gate input open
        layout = Layout(source)
        net = open_input(layout, f"spare_{arguments.module}_nand0", "A")
        layout.write(out / "spare_input_open.def")
        print(f"spare_cases: spare_{arguments.module}_nand0 A taken off {net}, into {out}/spare_input_open.def",
              flush=True)
    except (CaseError, OSError) as error:
        print(f"spare_cases: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
