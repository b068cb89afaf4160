#!/usr/bin/env python3
"""Compare the signal pins of two LEF abstracts: names, directions, layers and shapes.

    scripts/compare_pins.py REFERENCE.lef NEW.lef

Prints one line per pin that differs and fails on any difference, on a macro size that differs,
or on an abstract without pins.
"""
import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 4) for value in rect.groups())))
        found[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (size.groups() if size else None), found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py REFERENCE.lef NEW.lef")
    reference_size, reference = pins(sys.argv[1])
    new_size, new = pins(sys.argv[2])
    if not reference or not new:
        print(f"FAIL  no signal pins in {sys.argv[1] if not reference else sys.argv[2]}")
        sys.exit(1)
    differences = []
    if reference_size != new_size:
        differences.append(f"size {reference_size} against {new_size}")
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            differences.append(f"{name}: missing from the new abstract")
        elif name not in reference:
            differences.append(f"{name}: not in the reference")
        elif reference[name] != new[name]:
            differences.append(f"{name}: {reference[name]} against {new[name]}")
    for line in differences[:20]:
        print(f"DIFF  {line}")
    if differences:
        print(f"FAIL  {len(differences)} differences in {len(reference)} signal pins")
        sys.exit(1)
    print(f"PASS  {len(new)} signal pins equal, each with its direction, layer and shape; size {new_size[0]} x {new_size[1]} um")


if __name__ == "__main__":
    main()
