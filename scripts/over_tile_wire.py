#!/usr/bin/env python3
"""Length of the top's signal wires that run over the tiles, by layer."""
import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"FAIL over-tile wire: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--tile-macro", default="age_tile")
    parser.add_argument("--tile-size", required=True, help="width,height of the tile in DEF units")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    width, height = (int(value) for value in args.tile_size.split(","))
    text = open(args.top).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {args.top}")
    scale = int(units.group(1))

    # tile outlines
    tiles = []
    for match in re.finditer(rf"^\s*- (\S+) {args.tile_macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        tiles.append((match.group(1), x, y, x + width, y + height))
    if not tiles:
        fail(f"no {args.tile_macro} in {args.top}")

    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS section in {args.top}")
    over = Counter()
    total = Counter()
    segments = 0
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    for statement in text[start:end].split(";"):
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = point.findall(part)
            if len(points) < 2:
                continue
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None:
                    (x1, y1), (x2, y2) = previous, (x, y)
                    if x1 != x2 and y1 != y2:
                        fail(f"diagonal wire on {layer} at ({x1} {y1}) ({x2} {y2})")
                    length = abs(x2 - x1) + abs(y2 - y1)
                    total[layer] += length
                    segments += 1
                    for _, left, bottom, right, top in tiles:
                        if y1 == y2 and bottom < y1 < top:
                            low, high = sorted((x1, x2))
                            over[layer] += max(0, min(high, right) - max(low, left))
                        elif x1 == x2 and left < x1 < right:
                            low, high = sorted((y1, y2))
                            over[layer] += max(0, min(high, top) - max(low, bottom))
                previous = (x, y)
    if not segments:
        fail(f"no routed segment read from {args.top}")

    lines = [f"top signal wires over the {len(tiles)} tiles of {args.top} (um)",
             f"{'layer':8} {'over tiles':>12} {'all':>12} {'share':>7}"]
    for layer in sorted(total):
        lines.append(f"{layer:8} {over[layer] / scale:12.1f} {total[layer] / scale:12.1f} "
                     f"{100.0 * over[layer] / total[layer]:6.1f}%")
    lines.append(f"{'all':8} {sum(over.values()) / scale:12.1f} {sum(total.values()) / scale:12.1f} "
                 f"{100.0 * sum(over.values()) / sum(total.values()):6.1f}%")
    lines.append("")
    lines.append(f"PASS over-tile wire: {sum(over.values()) / scale:.1f} um of the top's {sum(total.values()) / scale:.1f} um "
                 f"of signal wire over {len(tiles)} tiles ({100.0 * sum(over.values()) / sum(total.values()):.1f} %)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")
