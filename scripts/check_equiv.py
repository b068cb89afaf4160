# Candidate netlist for the equivalence check

import argparse
import re
import sys


class Broken(Exception):
    pass


def drop_output(text, module, port):
    """Make an output port of a module an inner wire, so that it is not compared."""
    header = re.search(rf"^module {module}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Broken(f"no module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise Broken(f"{module} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        raise Broken(f"no output declaration of {port}")
    print(f"prepare: {module}.{port} is no longer an output", flush=True)
    return text


def restore_bank_inputs(text, master, chains):
    """Connect each block's scan inputs straight to the top's scan inputs, as the RTL does."""
    pattern = re.compile(rf"^\s*{master}\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    found = 0
    pieces = []
    last = 0
    for match in pattern.finditer(text):
        name = match.group(1)
        number = re.search(r"(\d+)$", name)
        if not number:
            raise Broken(f"{master} instance {name} has no number")
        first = int(number.group(1)) * chains
        wanted = ", ".join(f"scan_in[{first + chain}]" for chain in reversed(range(chains)))
        body, count = re.subn(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", f".scan_in({{{wanted}}})", match.group(2))
        if count != 1:
            raise Broken(f"{name} has {count} scan_in connections")
        pieces += [text[last:match.start(2)], body]
        last = match.end(2)
        found += 1
        print(f"prepare: {name}.scan_in is on scan_in[{first + chains - 1}:{first}] again", flush=True)
    if found == 0:
        raise Broken(f"no instance of {master}")
    return "".join(pieces) + text[last:], found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--block")
    parser.add_argument("--block-chains", type=int, default=2)
    parser.add_argument("--blocks", type=int, default=0)
    args = parser.parse_args()
    try:
        try:
            with open(args.netlist) as stream:
                text = stream.read()
        except OSError as error:
            raise Broken(f"{args.netlist}: {error.strerror}")
        for port in args.drop_output:
            text = drop_output(text, args.top, port)
        if args.block:
            text, found = restore_bank_inputs(text, args.block, args.block_chains)
            if args.blocks and found != args.blocks:
                raise Broken(f"{found} instances of {args.block}, expected {args.blocks}")
        with open(args.out, "w") as stream:
            stream.write(text)
    except Broken as error:
        print(f"check_equiv: {args.netlist}: {error}")
        sys.exit(1)
    print(f"prepare: candidate written to {args.out}")


if __name__ == "__main__":
    main()
