#!/usr/bin/env python3
"""Worst hold and setup of the paths that the change adds, against the base's."""

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--paths", required=True, help="folder of the worst path reports, MODE_CORNER/endpoints.tsv")
parser.add_argument("--change", required=True, help="the change's connection table")
parser.add_argument("--change-hold-ps", type=float, default=6.0)
parser.add_argument("--base-hold-ps", type=float, default=12.8)
parser.add_argument("--setup-ps", type=float, default=50.1)
args = parser.parse_args()


def fail(message):
    print(f"change_paths: FAIL, {message}")
    sys.exit(1)


# Read the pins that the change connects
# Every input pin that the table names ends a path that the change adds, and
# so does every pin of a spare cell that it uses.
try:
    lines = open(args.change).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.change}: {error}")
change_pins = set()
spares = set()
for number, line in enumerate(lines, 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    fields = line.split()
    if fields[0] in ("register", "gate"):
        if len(fields) != 3:
            fail(f"{args.change}:{number}: cannot read '{line}'")
        continue
    if len(fields) != 2 or "/" not in fields[0]:
        fail(f"{args.change}:{number}: cannot read '{line}'")
    change_pins.add(fields[0])
    instance = fields[0].rsplit("/", 1)[0]
    if re.match(r"^spare_\d\d_", instance):
        spares.add(instance)
if not change_pins:
    fail(f"{args.change} names no pins")
print(f"change_paths: {len(change_pins)} pins of the change, {len(spares)} spare cells used")


def of_change(endpoint):
    return endpoint in change_pins or endpoint.rsplit("/", 1)[0] in spares


# Read each mode and corner
worst = {}
failures = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        table = os.path.join(args.paths, f"{mode}_{corner}", "endpoints.tsv")
        if not os.path.exists(table):
            fail(f"no endpoint table {table}")
        rows = list(csv.DictReader(open(table), delimiter="\t"))
        if not rows or "slack_ps" not in rows[0]:
            fail(f"{table} has no endpoint rows")
        for side in ("setup", "hold"):
            best = {"change": None, "base": None}
            for row in rows:
                if row["side"] != side:
                    continue
                try:
                    slack = float(row["slack_ps"])
                except ValueError:
                    fail(f"{table}: unparsed slack '{row['slack_ps']}'")
                group = "change" if of_change(row["endpoint"]) else "base"
                if best[group] is None or slack < best[group][0]:
                    best[group] = (slack, row["endpoint"], row["startpoint"])
            for group in ("change", "base"):
                if best[group] is None:
                    fail(f"{mode} {corner} has no {side} endpoint of the {group}")
                slack, end, start = best[group]
                worst[(mode, corner, side, group)] = slack
                print(f"change_paths: {mode:5s} {corner} {side:5s} {group:6s} {slack:8.1f} ps  {start} -> {end}")

# Hold the figures to the targets
for mode in ("func", "shift"):
    if worst[(mode, "FF", "hold", "change")] < args.change_hold_ps:
        failures.append(f"{mode} hold at FF of the change's paths is under {args.change_hold_ps} ps")
    if worst[(mode, "FF", "hold", "base")] < args.base_hold_ps:
        failures.append(f"{mode} hold at FF of the base's paths is under {args.base_hold_ps} ps")
    for corner in ("SS", "TT", "FF"):
        for group in ("change", "base"):
            if worst[(mode, corner, "hold", group)] < 0 or worst[(mode, corner, "setup", group)] < 0:
                failures.append(f"{mode} at {corner} has a negative slack on the {group}'s paths")
setup = min(worst[("func", "SS", "setup", group)] for group in ("change", "base"))
if setup < args.setup_ps:
    failures.append(f"setup at SS is {setup:.1f} ps, under {args.setup_ps} ps")
if failures:
    for failure in failures:
        print(f"change_paths: {failure}")
    fail(f"{len(failures)} targets missed")
print(f"change_paths: PASS, hold at FF at least {args.change_hold_ps} ps on the change's paths and "
      f"{args.base_hold_ps} ps on the base's, setup at SS at least {args.setup_ps} ps")
