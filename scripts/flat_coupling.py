#!/usr/bin/env python3
"""Flat slack of each group without coupling beside the coupling change of its
paths at each level, setup at SS and hold at FF."""
import argparse
import re
import sys

GROUPS = ["stall", "first", "last", "weight", "activation", "reset", "read", "address", "drain"]


def fail(message):
    print(f"flat coupling: {message}")
    sys.exit(1)


def read_flat(path, check):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS and fields[1] == check:
            slacks[fields[0]] = float(fields[4])
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        fail(f"{path} has no {check} row for {', '.join(missing)}")
    return slacks


def read_changes(path):
    changes = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines[4:]:
        match = re.match(r"(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        changes[match.group(1)] = (float(match.group(5)), match.group(6))
    missing = [group for group in GROUPS if group not in changes]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return changes


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--flat-ss", required=True)
parser.add_argument("--flat-ff", required=True)
parser.add_argument("--tile-ss", required=True)
parser.add_argument("--tile-ff", required=True)
parser.add_argument("--top-ss", required=True)
parser.add_argument("--top-ff", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

rows = []
for check, flat_path, tile_path, top_path in [
        ("setup SS", args.flat_ss, args.tile_ss, args.top_ss),
        ("hold FF", args.flat_ff, args.tile_ff, args.top_ff)]:
    flat = read_flat(flat_path, check.split()[0])
    tile = read_changes(tile_path)
    top = read_changes(top_path)
    for group in GROUPS:
        bound = flat[group] + top[group][0] + tile[group][0]
        rows.append((group, check, flat[group], top[group][0], tile[group][0], bound))

lines = [
    "flat slack without coupling (own flat timing) beside the largest coupling change of the group's",
    "paths at each level (layout tool's estimate); the sum is a bound that takes both changes on one path",
    f"{'group':<11}{'check':<10}{'flat':>9}{'top':>9}{'tile':>9}{'sum':>9}",
]
for group, check, flat, top, tile, bound in rows:
    lines.append(f"{group:<11}{check:<10}{flat:>9.1f}{top:>9.1f}{tile:>9.1f}{bound:>9.1f}")
negative = [f"{group} {check}" for group, check, _, _, _, bound in rows if bound < 0]
lines.append("")
# a bound, not a verdict: the groups are judged on the flat layout with its
# couplings (make flat-coupled), so this report never fails on its sums
lines.append("flat coupling bound, shown and not judged: the sum stays positive in every group" if not negative
             else f"flat coupling bound, shown and not judged: the sum is negative in {', '.join(negative)}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(lines[-1])
