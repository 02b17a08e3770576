#!/usr/bin/env python3
"""Write a tile's routed DEF with the top's supply shapes on chosen layers that
lie over one placed tile, moved into the tile's own frame."""

import argparse
import re
import sys

from flat_def import MergeError, Placement, def_via_shapes, fail, number, read_def, section, symmetric_in_x


def via_layers(tokens):
    """Metal layers of a DEF via, from its LAYERS or its rectangles."""
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        return {tokens[at + 1], tokens[at + 3]}
    return {tokens[index + 1] for index, token in enumerate(tokens) if token == "RECT" and not tokens[index + 1].startswith("V")}


def wiring_pieces(tokens, where):
    """Each path or via of a special net: layer, width, shape, points, via."""
    pieces = []
    index = tokens.index("+") if "+" in tokens else len(tokens)
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            current = {"layer": tokens[index + 2], "width": tokens[index + 3], "shape": None, "points": [], "via": None}
            pieces.append(current)
            index += 4
        elif token == "NEW":
            current = {"layer": tokens[index + 1], "width": tokens[index + 2], "shape": None, "points": [], "via": None}
            pieces.append(current)
            index += 3
        elif token == "+" and tokens[index + 1] == "SHAPE" and current is not None:
            current["shape"] = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] == "USE":
            index += 3
        elif token == "+":
            fail(f"{where}: special wiring '+ {tokens[index + 1]}' is not handled")
        elif token == "(" and current is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                fail(f"{where}: point '{' '.join(values)}' is not handled")
            previous = current["points"][-1] if current["points"] else None
            x = previous[0] if values[0] == "*" else number(values[0], where)
            y = previous[1] if values[1] == "*" else number(values[1], where)
            current["points"].append((x, y))
            index = close + 1
        elif current is not None and current["points"] and current["via"] is None and not re.fullmatch(r"-?\d+", token):
            current["via"] = token
            index += 1
        else:
            fail(f"{where}: special wiring not understood at '{token}'")
    return pieces


def clip(points, width, box):
    """A straight path cut to a box, or None where it misses the box."""
    (x1, y1), (x2, y2) = points
    left, bottom, right, top = box
    half = width // 2
    if y1 == y2:
        if not bottom - half < y1 < top + half:
            return None
        low, high = max(min(x1, x2), left), min(max(x1, x2), right)
        return ((low, y1), (high, y1)) if low < high else None
    if x1 == x2:
        if not left - half < x1 < right + half:
            return None
        low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
        return ((x1, low), (x1, high)) if low < high else None
    fail(f"diagonal supply path {points}")


def to_tile(placement, x, y):
    """A point of the top in the frame of a placed tile."""
    x -= placement.x
    return str(placement.width - x if placement.mirror else x), str(y - placement.y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--tile", required=True, help="the tile's routed DEF")
    parser.add_argument("--instance", required=True, help="tile instance whose outline and frame are taken")
    parser.add_argument("--tile-macro", default="age_tile")
    parser.add_argument("--layers", default="M6,M7", help="metal layers of the top's supply to take")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    layers = set(args.layers.split(","))

    try:
        top_header, top_sections = read_def(args.top)
        tile_header, _ = read_def(args.tile)
        die = [words for _, words in tile_header if words[0] == "DIEAREA"]
        if len(die) != 1 or len(die[0]) != 10 or die[0][2:4] != ["0", "0"]:
            fail(f"{args.tile}: DIEAREA not understood")
        width, height = int(die[0][6]), int(die[0][7])

        placement = None
        for line, tokens in section(top_sections, "COMPONENTS")[2]:
            if tokens[1] == args.instance:
                if tokens[2] != args.tile_macro:
                    fail(f"{args.top}:{line}: {args.instance} is a {tokens[2]}")
                at = tokens.index("FIXED") if "FIXED" in tokens else tokens.index("PLACED")
                placement = Placement(args.instance, number(tokens[at + 2], line), number(tokens[at + 3], line),
                                      tokens[at + 5], width)
        if placement is None:
            fail(f"{args.top}: no instance {args.instance}")
        box = (placement.x, placement.y, placement.x + width, placement.y + height)

        top_vias = {tokens[1]: tokens for _, tokens in (section(top_sections, "VIAS") or ("", "", []))[2]}
        wires = {}
        vias_used = set()
        counts = {"paths": 0, "vias": 0}
        for line, tokens in section(top_sections, "SPECIALNETS")[2]:
            name = tokens[1]
            for piece in wiring_pieces(tokens, f"{args.top}:{line}"):
                if piece["via"]:
                    via = piece["via"]
                    if via not in top_vias:
                        fail(f"{args.top}: via {via} is not in VIAS")
                    if not via_layers(top_vias[via]) <= layers | {"M5"}:
                        continue
                    x, y = piece["points"][0]
                    if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                        continue
                    if placement.mirror:
                        shapes = def_via_shapes(top_vias[via], via)
                        if shapes is not None and not symmetric_in_x(shapes):
                            fail(f"via {via} over the mirrored {args.instance} is not symmetric in x")
                    vias_used.add(via)
                    wires.setdefault(name, []).append(
                        f"{piece['layer']} {piece['width']} + SHAPE {piece['shape']} "
                        f"( {' '.join(to_tile(placement, x, y))} ) {via}")
                    counts["vias"] += 1
                    continue
                if piece["layer"] not in layers:
                    continue
                if len(piece["points"]) != 2:
                    fail(f"{args.top}:{line}: supply path with {len(piece['points'])} points on {piece['layer']}")
                cut = clip(piece["points"], int(piece["width"]), box)
                if cut is None:
                    continue
                (x1, y1), (x2, y2) = cut
                shape = f" + SHAPE {piece['shape']}" if piece["shape"] else ""
                wires.setdefault(name, []).append(
                    f"{piece['layer']} {piece['width']}{shape} ( {' '.join(to_tile(placement, x1, y1))} ) "
                    f"( {' '.join(to_tile(placement, x2, y2))} )")
                counts["paths"] += 1
        if not counts["paths"]:
            fail(f"no supply path of the top on {args.layers} lies over {args.instance}")

        text = open(args.tile).read()

        # vias that the tile lacks
        vias = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS\n", text, re.M | re.S)
        if not vias:
            fail(f"{args.tile}: no VIAS section")
        tile_vias = {line.split()[1]: line.split()[2:] for line in vias.group(2).splitlines() if line.split()[:1] == ["-"]}
        added = []
        for via in sorted(vias_used):
            if via in tile_vias:
                if tile_vias[via] != top_vias[via][2:]:
                    fail(f"via {via} differs between the top and the tile")
                continue
            added.append("    " + " ".join(top_vias[via]) + " ;\n")
        text = (text[:vias.start()] + f"VIAS {int(vias.group(1)) + len(added)} ;\n" + vias.group(2) + "".join(added)
                + "END VIAS\n" + text[vias.end():])

        # the shapes join the tile's own supply nets
        special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
        if not special:
            fail(f"{args.tile}: no SPECIALNETS section")
        body = special.group(1)
        for name, lines in wires.items():
            statement = re.search(rf"^    - {re.escape(name)} .*?;\n", body, re.M | re.S)
            if not statement:
                fail(f"{args.tile}: supply net {name} of the top is not a special net of the tile")
            own = statement.group(0)[:-2].rstrip()
            extra = "\n      + ROUTED " + "\n      NEW ".join(lines)
            body = body[:statement.start()] + own + extra + " ;\n" + body[statement.end():]
        text = text[:special.start(1)] + body + text[special.end(1):]
        with open(args.output, "w") as stream:
            stream.write(text)
    except (MergeError, OSError) as error:
        print(f"tile_straps_def: {error}", file=sys.stderr)
        return 1
    print(f"{args.output}: {args.tile} with {counts['paths']} paths and {counts['vias']} vias of the top's supply "
          f"on {args.layers} over {args.instance} at ({placement.x} {placement.y}){' mirrored' if placement.mirror else ''}, "
          f"{len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
