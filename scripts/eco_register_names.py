#!/usr/bin/env python3
"""Sed script that gives the ECO's spare flops the names of their synthesized registers"""

import argparse
import re
import sys

ROLES = {"clear request": "u_registers.alarm_clear", "clear seen": "alarm_clear_seen", "held bit": "alarm_held"}

parser = argparse.ArgumentParser()
parser.add_argument("changes", help="the ECO's change report")
parser.add_argument("netlist", help="synthesis of the patched RTL")
args = parser.parse_args()

changes = open(args.changes).read()
netlist = open(args.netlist).read()
lines = []
for role, register in ROLES.items():
    flop = re.search(rf"^{role}: (spare_\d+_flop) at ", changes, re.M)
    names = set(re.findall(rf"\\?({re.escape(register)}\$_[A-Z0-9_]+)\s", netlist))
    if not flop or len(names) != 1:
        sys.exit(f"eco register names: {role}: {'no flop' if not flop else f'{len(names)} registers named {register}'}")
    name = names.pop()
    print(f"eco register names: {flop.group(1)} is {name}", file=sys.stderr)
    lines.append(f"s/\\b{flop.group(1)}\\b/\\\\{name} /g")
print("\n".join(lines))
