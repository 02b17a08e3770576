#!/usr/bin/env python3
"""Write a block abstract's size and signal pin shapes as a table, or compare
an abstract with such a table."""

import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    size = None
    rows = []
    pin = None
    layer = None
    use = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line.strip())
            if not match:
                sys.exit(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            layer = None
            use = None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
            if not match or layer is None:
                sys.exit(f"{path}:{number}: unparsed RECT line: {line.strip()}")
            if pin not in SUPPLIES and use not in ("POWER", "GROUND"):
                box = tuple(round(float(value), 4) for value in match.groups())
                rows.append((pin, layer, box))
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    if size is None:
        sys.exit(f"{path}: no SIZE line")
    if not rows:
        sys.exit(f"{path}: no signal pin shapes")
    return size, sorted(rows)


def table_lines(size, rows):
    lines = [f"size\t{size[0]:.4f}\t{size[1]:.4f}"]
    for pin, layer, box in rows:
        lines.append("\t".join([pin, layer] + [f"{value:.4f}" for value in box]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", help="write the table of the abstract to this file")
    parser.add_argument("--against", help="compare the abstract with this table")
    args = parser.parse_args()
    if bool(args.out) == bool(args.against):
        sys.exit("give exactly one of --out and --against")

    size, rows = read_lef(args.lef)
    lines = table_lines(size, rows)
    if args.out:
        with open(args.out, "w") as output:
            output.write(f"# written by scripts/lef_pins.py from the abstract of one release\n")
            output.write("\n".join(lines) + "\n")
        print(f"{args.lef}: size {size[0]} by {size[1]} um, {len(rows)} pin shapes written to {args.out}")
        return

    try:
        reference = [line for line in open(args.against).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"cannot read {args.against}: {error}")
    if not reference or not reference[0].startswith("size\t"):
        sys.exit(f"{args.against}: no size line")
    missing = sorted(set(reference) - set(lines))
    extra = sorted(set(lines) - set(reference))
    if reference[0] != lines[0]:
        print(f"FAIL size: {lines[0].split(chr(9))[1:]} against {reference[0].split(chr(9))[1:]}")
    for line in missing[:20]:
        print(f"FAIL missing or moved: {line}")
    for line in extra[:20]:
        print(f"FAIL new or moved: {line}")
    if missing or extra or reference[0] != lines[0]:
        print(f"FAIL {args.lef}: {len(missing)} reference shapes not found, {len(extra)} shapes not in the reference")
        sys.exit(1)
    print(f"PASS {args.lef}: size {size[0]} by {size[1]} um and all {len(rows)} signal pin shapes equal {args.against}")


if __name__ == "__main__":
    main()
