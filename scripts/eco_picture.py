#!/usr/bin/env python3
"""Draw a placed DEF with the cells that an ECO added or took from the spares
marked, and the nets whose pins it changed drawn, as SVG, and convert it to PNG
with ImageMagick."""

import argparse
import re
import subprocess
import sys
import tempfile

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True,
                        help="ECO report with 'added NAME MASTER' lines, or 'gate' and 'flop' lines naming spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    sizes = macro_sizes(args.lef)

    added = {}
    rerouted = set()
    for line in open(args.report):
        match = re.match(r"^added (\S+) (\S+)$", line.strip())
        if match:
            added[match.group(1)] = match.group(2)
        match = re.match(r"^gate \S+ +(\S+_ASAP7_\S+) +(\S+) ", line.strip())
        if match:
            added[match.group(2)] = match.group(1)
        match = re.match(r"^flop (\S+_ASAP7_\S+) +(\S+) ", line.strip())
        if match:
            added[match.group(2)] = match.group(1)
        match = re.match(r"^nets with changed pins \d+: (.*)$", line.strip())
        if match:
            rerouted.update(match.group(1).split())
    if not added:
        sys.exit(f"{args.report} lists no added cell")

    scale = args.width / width_um
    height = int(height_um * scale)

    def box(x, y, master):
        w, h = sizes.get(master, (0.0, 0.0))
        left = x / units * scale
        top = (height_um - y / units - h) * scale
        return left, top, w * scale, h * scale

    cells = []
    macros = []
    marks = []
    found = set()
    for name, master, x, y, _ in COMPONENT.findall(text):
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        left, top, w, h = box(int(x), int(y), master)
        if name in added:
            found.add(name)
            color = "#00e0ff" if master.startswith("SDFH") else "#ffe000"
            marks.append(f'<circle cx="{left + w / 2:.1f}" cy="{top + h / 2:.1f}" r="7" fill="none" '
                         f'stroke="{color}" stroke-width="2"/>')
            marks.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{max(w, 1.5):.1f}" height="{max(h, 1.5):.1f}" fill="{color}"/>')
        elif master in ("age_tile",) or master.startswith("fakeram"):
            fill = "#f0a0a8" if master == "age_tile" else "#c8f0a0"
            macros.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{fill}" stroke="#606060"/>')
        else:
            cells.append(f'<rect x="{left:.2f}" y="{top:.2f}" width="{w:.2f}" height="{h:.2f}"/>')
    missing = sorted(set(added) - found)
    if missing:
        sys.exit(f"ECO cells not placed in {args.def_file}: {', '.join(missing[:5])}")

    # wires of the nets whose pins changed, from the routed DEF
    wires = []
    nets = text[text.index("\nNETS "):text.index("END NETS")] if "\nNETS " in text else ""
    drawn = set()
    for match in re.finditer(r"\n\s*- (\S+) (.*?);", nets, re.S):
        if match.group(1).replace("\\", "") not in rerouted:
            continue
        drawn.add(match.group(1))
        for segment in re.finditer(r"(?:ROUTED|NEW) \S+ \( (\d+) (\d+) (?:\d+ )?\) \( (\d+|\*) (\d+|\*)", match.group(2)):
            x1, y1, x2, y2 = segment.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            points = [(int(x1) / units * scale, (height_um - int(y1) / units) * scale),
                      (int(x2) / units * scale, (height_um - int(y2) / units) * scale)]
            left = min(points[0][0], points[1][0]) - 1
            top = min(points[0][1], points[1][1]) - 1
            wires.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{abs(points[1][0] - points[0][0]) + 2:.1f}" '
                         f'height="{abs(points[1][1] - points[0][1]) + 2:.1f}" fill="#ff4040"/>')
    if rerouted and not drawn:
        sys.exit(f"no net of {args.report} is routed in {args.def_file}")

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">',
           f'<rect width="{args.width}" height="{height}" fill="#101010"/>',
           f'<rect x="0" y="0" width="{width_um * scale:.1f}" height="{height_um * scale:.1f}" fill="#202020" stroke="#808080"/>',
           *macros, '<g fill="#585858">', *cells, '</g>',
           *wires, *marks, '</svg>']
    with tempfile.NamedTemporaryFile("w", suffix=".svg") as out:
        out.write("\n".join(svg) + "\n")
        out.flush()
        subprocess.run(["convert", out.name, "-colors", "64", "-strip", args.out], check=True)
    flops = sum(1 for master in added.values() if master.startswith("SDFH"))
    print(f"eco picture: {flops} scan flops (cyan) and {len(added) - flops} gates and buffers (yellow) marked, "
          f"{len(drawn)} nets drawn (red), {len(cells)} other cells, {args.out}")


if __name__ == "__main__":
    main()
