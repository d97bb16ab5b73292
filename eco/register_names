#!/usr/bin/env python3
"""Copy a netlist with each spare flop and gate of a change named as in its RTL."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--change", required=True, help="the change's connection table")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"register_names: FAIL, {message}")
    sys.exit(1)


# Read the register lines of the change
names = {}
try:
    for number, line in enumerate(open(args.change), 1):
        words = line.split("#", 1)[0].split()
        if words and words[0] in ("register", "gate"):
            if len(words) != 3 or not re.match(r"^spare_\d\d_\w+$", words[1]):
                fail(f"{args.change}:{number}: cannot read '{line.strip()}'")
            names[words[1]] = words[2] + ("$_DFF_P_" if words[0] == "register" else "")
    text = open(args.netlist).read()
except OSError as error:
    fail(str(error))
if not names:
    fail(f"{args.change} names no register")

# Rename each flop as synthesis names a plain register, and the gate as its cell
for spare, register in names.items():
    text, count = re.subn(rf"(?<![\\\w]){re.escape(spare)}(?!\w)", lambda _: f"\\{register} ", text)
    if count != 1:
        fail(f"{spare} is named {count} times in {args.netlist}, not once")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"register_names: {len(names)} spare flops named as their registers in {args.output}")
