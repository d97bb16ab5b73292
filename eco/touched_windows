#!/usr/bin/env python3
"""Windows of 10 um whose wiring differs between the base's and the change's DEF."""

import argparse
import re
import sys

WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final DEF of the base")
parser.add_argument("change", help="final DEF of the change")
parser.add_argument("--touched", help="the change's list of touched nets, whose whole wiring counts too")
parser.add_argument("--output", help="file for the window list, one 'column row' a line")
args = parser.parse_args()


def fail(message):
    print(f"touched_windows: FAIL, {message}")
    sys.exit(1)


def read_nets(path):
    """Units, die size, and each net's routing statements."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or NETS section")
    nets = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            if entry.strip():
                fail(f"{path}: unparsed net entry {entry.strip()[:60]}")
            continue
        routing = entry.find("+ ROUTED")
        nets[match.group(1)] = entry[routing:].split() if routing >= 0 else []
    if len(nets) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and holds {len(nets)}")
    return float(units.group(1)), tuple(int(value) for value in die.groups()), nets


def shapes_of(words):
    """The wires and vias of one net's routing, each as (layer, points or via)."""
    shapes = set()
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer = words[index + 1]
            last = None
            index += 1
        elif word == "RECT":
            index = words.index(")", index)
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                shapes.add((layer, min(last, (x, y)), max(last, (x, y))))
            last = (x, y)
            index = end
        elif last is not None and word not in ("+", "MASK", "TAPER", "TAPERRULE", "VIRTUAL") and not word.isdigit():
            shapes.add((layer, last, word))
        index += 1
    return shapes


def windows_of(shapes, scale):
    """Windows that a set of wires and vias reach."""
    found = set()
    for layer, start, end in shapes:
        if isinstance(end, str):
            end = start
        for column in range(int(start[0] / scale // WINDOW_UM), int(end[0] / scale // WINDOW_UM) + 1):
            for row in range(int(min(start[1], end[1]) / scale // WINDOW_UM), int(max(start[1], end[1]) / scale // WINDOW_UM) + 1):
                found.add((column, row))
    return found


base_scale, base_die, base = read_nets(args.base)
change_scale, change_die, change = read_nets(args.change)
if base_scale != change_scale or base_die != change_die:
    fail("the two layouts have other units or die areas")

# Compare every net's wires and vias, and keep the windows of those that differ
changed = []
windows = set()
for name in sorted(set(base) | set(change)):
    if base.get(name) == change.get(name):
        continue
    before = shapes_of(base.get(name, []))
    after = shapes_of(change.get(name, []))
    differ = before ^ after
    if differ:
        changed.append(name)
        windows |= windows_of(differ, base_scale)
# Add every window that a net of the change crosses, drawn again or not
if args.touched:
    try:
        touched = open(args.touched).read().split()
    except OSError as error:
        fail(f"cannot read {args.touched}: {error}")
    missing = [name for name in touched if name not in change]
    if not touched or missing:
        fail(f"{args.touched} names no net, or nets that the change lacks: {missing[:3]}")
    for name in touched:
        windows |= windows_of(shapes_of(change[name]), change_scale)
    print(f"touched_windows: the whole wiring of {len(touched)} touched nets counted")
columns = -int(-(base_die[2] - base_die[0]) / base_scale // WINDOW_UM)
rows = -int(-(base_die[3] - base_die[1]) / base_scale // WINDOW_UM)
print(f"touched_windows: {len(changed)} nets with other wiring, new ones included")
outside = [window for window in windows if not (0 <= window[0] < columns and 0 <= window[1] < rows)]
if outside:
    fail(f"{len(outside)} windows lie outside the die, such as {sorted(outside)[:3]}")
print(f"touched_windows: {len(windows)} of {columns * rows} windows of {WINDOW_UM:.0f} um touched")
if args.output:
    with open(args.output, "w") as handle:
        for column, row in sorted(windows):
            handle.write(f"{column} {row}\n")
    print(f"touched_windows: wrote {args.output}")
if not changed:
    fail("no net differs, so the change layout is not the change")
