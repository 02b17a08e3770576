#!/usr/bin/env python3
"""Merge the routed top DEF and the routed tile DEF into one flat DEF."""

import argparse
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}
ROTATED = {"E", "W", "FE", "FW"}
REGULAR_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS",
            "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES",
            "PINPROPERTIES", "SLOTS", "TECHNOLOGY", "HISTORY"}


class MergeError(Exception):
    pass


def fail(message):
    raise MergeError(message)


# statements

def read_def(path):
    """Header lines, and each section as (keyword, count line, statements of tokens)."""
    header = []
    sections = []
    with open(path) as stream:
        lines = iter(enumerate(stream, 1))
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:] == ["DESIGN"]:
                return header, sections
            if words[0] in SECTIONS:
                if words[0] in ("HISTORY", "TECHNOLOGY"):
                    fail(f"{path}:{number}: {words[0]} is not handled")
                sections.append((words[0], line.rstrip("\n"), read_statements(path, lines, words[0])))
                continue
            if words[-1] != ";":
                fail(f"{path}:{number}: header statement does not end on its line: {line.strip()}")
            header.append((number, words))
    fail(f"{path}: END DESIGN is missing")


def read_statements(path, lines, keyword):
    statements = []
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not tokens and words[:2] == ["END", keyword]:
            return statements
        for word in words:
            if start is None:
                start = number
                if word != "-":
                    fail(f"{path}:{number}: statement in {keyword} does not start with '-'")
            if word == ";":
                statements.append((start, tokens))
                tokens = []
                start = None
            elif word.endswith(";") and keyword != "GROUPS":
                fail(f"{path}:{number}: ';' joined to '{word}'")
            else:
                tokens.append(word)
    fail(f"{path}: END {keyword} is missing")


def section(sections, keyword):
    found = [entry for entry in sections if entry[0] == keyword]
    if len(found) > 1:
        fail(f"two {keyword} sections")
    return found[0] if found else None


def number(token, where):
    try:
        return int(token)
    except ValueError:
        fail(f"{where}: '{token}' is not an integer")


# lef

def read_lefs(paths):
    """Macro sizes in DEF units and each fixed via's rectangles by layer."""
    sizes = {}
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        units = 1000
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", match.group(2), re.M)
            if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
                fail(f"{path}: macro {match.group(1)} has origin {origin.group(1)} {origin.group(2)}")
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            shapes = []
            layer = None
            for statement in match.group(2).split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [round(float(word) * units) for word in words[1:5]]
                    shapes.append((layer, values))
                elif words[0] in ("RESISTANCE", "FOREIGN"):
                    continue
                else:
                    fail(f"{path}: via {match.group(1)} has '{words[0]}', which is not handled")
            vias[match.group(1)] = shapes
    return sizes, vias


def symmetric_in_x(shapes):
    def key(values):
        return tuple(values)
    own = sorted((layer, key(values)) for layer, values in shapes)
    mirrored = sorted((layer, (-values[2], values[1], -values[0], values[3])) for layer, values in shapes)
    return own == mirrored


def def_via_shapes(tokens, where):
    """Rectangles of a DEF via given by RECT, or None for a symmetric VIARULE via."""
    if "VIARULE" in tokens:
        for keyword in ("ORIGIN", "OFFSET", "PATTERN"):
            if "+" in tokens and keyword in tokens:
                index = tokens.index(keyword)
                if keyword == "PATTERN" or any(number(token, where) != 0 for token in tokens[index + 1:index + 5:2]):
                    return [("asymmetric", [0, 0, 1, 1])]
        return None
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            layer = tokens[index + 1]
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] != "(" or tokens[index + 9] != ")":
                fail(f"{where}: via rectangle not understood")
            values = [number(tokens[index + i], where) for i in (3, 4, 7, 8)]
            shapes.append((layer, values))
            index += 10
        elif tokens[index] == "POLYGON":
            return [("polygon", [0, 0, 1, 1])]
        else:
            index += 1
    return shapes


# placement of a tile

class Placement:
    def __init__(self, name, x, y, orient, width):
        if orient not in ("N", "FN"):
            fail(f"{name} has orientation {orient}; only N and FN are handled")
        self.name = name
        self.x = x
        self.y = y
        self.mirror = orient == "FN"
        self.width = width

    def fx(self, token):
        if token == "*":
            return token
        value = int(token)
        return str(self.x + (self.width - value if self.mirror else value))

    def fy(self, token):
        if token == "*":
            return token
        return str(self.y + int(token))

    def rect(self, x1, y1, x2, y2):
        left, right = sorted((int(self.fx(x1)), int(self.fx(x2))))
        return left, int(self.fy(y1)), right, int(self.fy(y2))

    def relative(self, values):
        a, b, c, d = (int(value) for value in values)
        if self.mirror:
            return [str(-c), str(b), str(-a), str(d)]
        return [str(a), str(b), str(c), str(d)]


def orient_rect(orient, x1, y1, x2, y2):
    """A rectangle given about a pin's origin, turned by the pin's orientation."""
    corners = [(x1, y1), (x2, y2)]
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    points = [table[orient](x, y) for x, y in corners]
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return xs[0], ys[0], xs[1], ys[1]


# routing

def transform_wiring(tokens, start, placement, vias_used, via_names, where, special):
    """Transformed copy of wiring tokens from start up to a '+' that is no wiring attribute."""
    out = []
    index = start
    count = len(tokens)
    expect_layer = True
    while index < count:
        token = tokens[index]
        if expect_layer:
            if token in ("(", "+", "NEW") or re.fullmatch(r"-?\d+", token):
                fail(f"{where}: wiring without a layer near '{' '.join(tokens[index:index + 6])}'")
            out.append(token)
            expect_layer = False
            index += 1
        elif token == "(":
            if tokens[index + 3] == ")":
                out += ["(", placement.fx(tokens[index + 1]), placement.fy(tokens[index + 2]), ")"]
                index += 4
            elif tokens[index + 4] == ")":
                out += ["(", placement.fx(tokens[index + 1]), placement.fy(tokens[index + 2]), tokens[index + 3], ")"]
                index += 5
            else:
                fail(f"{where}: point not understood near '{' '.join(tokens[index:index + 6])}'")
        elif token == "RECT" and not special:
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"{where}: RECT not understood")
            out += ["RECT", "("] + placement.relative(tokens[index + 2:index + 6]) + [")"]
            index += 7
        elif token == "VIRTUAL":
            out.append(token)
            index += 1
        elif token == "NEW":
            out.append(token)
            expect_layer = True
            index += 1
        elif token == "TAPER":
            out.append(token)
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            out += [token, tokens[index + 1]]
            index += 2
        elif token == "+":
            keyword = tokens[index + 1]
            if special and keyword in ("SHAPE", "STYLE", "MASK"):
                out += ["+", keyword, tokens[index + 2]]
                index += 3
            else:
                break
        elif token == "DO":
            fail(f"{where}: via arrays are not handled")
        elif re.fullmatch(r"-?\d+", token):
            out.append(token)
            index += 1
        elif token in ORIENTS and out and out[-1] in vias_used:
            if placement.mirror:
                fail(f"{where}: turned via {out[-1]} {token} in a mirrored tile")
            out.append(token)
            index += 1
        else:
            previous = out[-1]
            if previous == ")" or previous in ORIENTS:
                name = via_names.get(token, token)
                vias_used.add(name)
                out.append(name)
            else:
                fail(f"{where}: token '{token}' not understood in wiring")
            index += 1
    return out, index


# the merge

def merge(args):
    started = time.time()
    sizes, lef_vias = read_lefs(args.lef)
    top_header, top_sections = read_def(args.top)
    tile_header, tile_sections = read_def(args.tile)
    notes = []

    # tile outline
    die = [words for _, words in tile_header if words[0] == "DIEAREA"]
    if len(die) != 1 or len(die[0]) != 10:
        fail(f"{args.tile}: DIEAREA not understood")
    if die[0][2] != "0" or die[0][3] != "0":
        fail(f"{args.tile}: DIEAREA does not start at 0 0")
    tile_width = int(die[0][6])
    tile_height = int(die[0][7])
    for _, words in tile_header + top_header:
        if words[0] == "UNITS" and words[3] != "1000":
            fail(f"DEF units are {words[3]}, not 1000")
        if words[0] == "DIVIDERCHAR" and words[1] != '"/"':
            fail(f"divider is {words[1]}, not /")
    for keyword, _, statements in tile_sections:
        if keyword in ("REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS", "PROPERTYDEFINITIONS", "SLOTS", "STYLES", "PINPROPERTIES") and statements:
            fail(f"{args.tile}: {keyword} of the tile are not handled")

    # tiles in the top
    top_components = section(top_sections, "COMPONENTS")
    placements = {}
    for line, tokens in top_components[2]:
        if len(tokens) > 2 and tokens[2] == args.tile_macro:
            if "FIXED" not in tokens and "PLACED" not in tokens:
                fail(f"{args.top}:{line}: tile {tokens[1]} is not placed")
            key = tokens.index("FIXED") if "FIXED" in tokens else tokens.index("PLACED")
            placements[tokens[1]] = Placement(tokens[1], number(tokens[key + 2], line), number(tokens[key + 3], line),
                                              tokens[key + 5], tile_width)
    if not placements:
        fail(f"{args.top}: no instance of {args.tile_macro}")
    tiles = sorted(placements)
    for option, tile in (("--drop-tile-nets", args.drop_tile_nets), ("--drop-tile-routing", args.drop_tile_routing)):
        if tile and tile not in placements:
            fail(f"{option} {tile} is no tile instance")

    # vias
    top_vias = {tokens[1]: tokens for _, tokens in (section(top_sections, "VIAS") or ("", "", []))[2]}
    tile_vias = {tokens[1]: tokens for _, tokens in (section(tile_sections, "VIAS") or ("", "", []))[2]}
    via_names = {}
    added_vias = []
    for name, tokens in tile_vias.items():
        if name in top_vias:
            if top_vias[name][2:] == tokens[2:]:
                continue
            new_name = f"{name}_tile"
            while new_name in top_vias or new_name in tile_vias:
                new_name += "_"
            via_names[name] = new_name
            notes.append(f"tile via {name} is renamed {new_name}")
            added_vias.append(["-", new_name] + tokens[2:])
        else:
            added_vias.append(tokens)

    # rules
    top_rules = {tokens[1]: tokens for _, tokens in (section(top_sections, "NONDEFAULTRULES") or ("", "", []))[2]}
    tile_rules = {tokens[1]: tokens for _, tokens in (section(tile_sections, "NONDEFAULTRULES") or ("", "", []))[2]}
    rule_names = {}
    added_rules = []
    for name, tokens in tile_rules.items():
        if name in top_rules:
            if top_rules[name][2:] == tokens[2:]:
                continue
            new_name = f"{name}_tile"
            rule_names[name] = new_name
            notes.append(f"tile rule {name} is renamed {new_name}")
            added_rules.append(["-", new_name] + tokens[2:])
        else:
            added_rules.append(tokens)

    # tile pins and the nets that hold them
    tile_pins = {}
    for line, tokens in section(tile_sections, "PINS")[2]:
        name = tokens[1]
        where = f"{args.tile}:{line}"
        pin = {"net": None, "special": False, "shapes": []}
        ports = []
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{where}: pin {name} not understood at '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword == "NET":
                pin["net"] = tokens[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                pin["special"] = True
                index += 2
            elif keyword in ("DIRECTION", "USE"):
                index += 3
            elif keyword == "PORT":
                if shapes:
                    fail(f"{where}: pin {name} has shapes before its first PORT")
                index += 2
            elif keyword == "LAYER":
                if tokens[index + 3] != "(" or tokens[index + 6] != ")" or tokens[index + 7] != "(" or tokens[index + 10] != ")":
                    fail(f"{where}: pin {name} layer shape not understood")
                shapes.append((tokens[index + 2], [number(tokens[index + i], where) for i in (4, 5, 8, 9)]))
                index += 11
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x = number(tokens[index + 3], where)
                y = number(tokens[index + 4], where)
                orient = tokens[index + 6]
                if orient not in ORIENTS:
                    fail(f"{where}: pin {name} orientation {orient}")
                ports.append((x, y, orient, shapes))
                shapes = []
                index += 7
            else:
                fail(f"{where}: pin {name} has '+ {keyword}', which is not handled")
        if shapes:
            fail(f"{where}: pin {name} has shapes that are not placed")
        if pin["net"] is None:
            fail(f"{where}: pin {name} names no net")
        for x, y, orient, port_shapes in ports:
            for layer, values in port_shapes:
                x1, y1, x2, y2 = orient_rect(orient, *values)
                pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
        tile_pins[name] = pin

    # tile nets
    tile_nets = {}
    tile_order = []
    for line, tokens in section(tile_sections, "NETS")[2]:
        tile_nets[tokens[1]] = (line, tokens)
        tile_order.append(tokens[1])
    for name, pin in tile_pins.items():
        if not pin["special"] and pin["net"] not in tile_nets:
            fail(f"{args.tile}: pin {name} is on net {pin['net']}, which is not in NETS")

    # top nets: joins over tile pins
    parent = {}

    def find(key):
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if first[0] == "top" and second[0] == "top":
                notes.append(f"top nets {first[1]} and {second[1]} are joined through a tile")
            if first[0] == "top" or second[0] != "top":
                parent[second] = first
            else:
                parent[first] = second

    top_nets = section(top_sections, "NETS")[2]
    joins = []
    for line, tokens in top_nets:
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            component, pin_name = tokens[index + 1], tokens[index + 2]
            if component in placements:
                if pin_name not in tile_pins:
                    fail(f"{args.top}:{line}: {component} has no pin {pin_name}")
                pin = tile_pins[pin_name]
                if pin["special"]:
                    fail(f"{args.top}:{line}: special tile pin {pin_name} on the regular net {tokens[1]}")
                if component != args.drop_tile_nets:
                    union(("top", tokens[1]), ("tile", component, pin["net"]))
                joins.append((component, pin_name, tokens[1]))
            index = end + 1

    # checks of the vias that mirrored tiles use
    def check_via(name):
        if name in lef_vias:
            return symmetric_in_x(lef_vias[name])
        original = {new: old for old, new in via_names.items()}.get(name, name)
        if original in tile_vias:
            shapes = def_via_shapes(tile_vias[original], f"{args.tile} via {original}")
            return shapes is None or symmetric_in_x(shapes)
        fail(f"via {name} is neither in the LEF nor in the tile's VIAS")

    mirrored = [placements[name] for name in tiles if placements[name].mirror]

    out = open(args.output, "w")
    write = out.write

    # header
    for _, words in top_header:
        write(" ".join(words) + "\n")

    stats = {"components": 0, "nets": 0, "joined": 0, "pin_shapes": 0, "special_wires": 0, "fills": 0}
    vias_used = set()

    for keyword, count_line, statements in top_sections:
        if keyword == "VIAS":
            write(f"VIAS {len(statements) + len(added_vias)} ;\n")
            for _, tokens in statements:
                write("    " + " ".join(tokens) + " ;\n")
            for tokens in added_vias:
                write("    " + " ".join(tokens) + " ;\n")
            write("END VIAS\n")
        elif keyword == "NONDEFAULTRULES":
            write(f"NONDEFAULTRULES {len(statements) + len(added_rules)} ;\n")
            for _, tokens in statements:
                write("    " + " ".join(tokens) + " ;\n")
            for tokens in added_rules:
                write("    " + " ".join(tokens) + " ;\n")
            write("END NONDEFAULTRULES\n")
        elif keyword == "COMPONENTS":
            lines = []
            for _, tokens in statements:
                if tokens[1] in placements:
                    continue
                lines.append("    " + " ".join(tokens) + " ;\n")
            tile_components = section(tile_sections, "COMPONENTS")[2]
            for name in tiles:
                placement = placements[name]
                for line, tokens in tile_components:
                    where = f"{args.tile}:{line}"
                    new = ["-", f"{name}/{tokens[1]}", tokens[2]]
                    index = 3
                    while index < len(tokens):
                        if tokens[index] != "+":
                            fail(f"{where}: component not understood at '{tokens[index]}'")
                        attribute = tokens[index + 1]
                        if attribute in ("PLACED", "FIXED", "COVER"):
                            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                                fail(f"{where}: location not understood")
                            x = number(tokens[index + 3], where)
                            y = number(tokens[index + 4], where)
                            orient = tokens[index + 6]
                            if tokens[2] not in sizes:
                                fail(f"{where}: master {tokens[2]} is in no LEF")
                            width, height = sizes[tokens[2]]
                            span = height if orient in ROTATED else width
                            if placement.mirror:
                                x = tile_width - x - span
                                orient = FLIPPED[orient]
                            new += ["+", attribute, "(", str(placement.x + x), str(placement.y + y), ")", orient]
                            index += 7
                        elif attribute in ("SOURCE", "WEIGHT"):
                            new += tokens[index:index + 3]
                            index += 3
                        elif attribute == "UNPLACED":
                            new += tokens[index:index + 2]
                            index += 2
                        else:
                            fail(f"{where}: component attribute '{attribute}' is not handled")
                    lines.append("    " + " ".join(new) + " ;\n")
            stats["components"] = len(lines)
            write(f"COMPONENTS {len(lines)} ;\n")
            out.writelines(lines)
            write("END COMPONENTS\n")
        elif keyword == "FILLS":
            lines = []
            tile_boxes = [placements[name].rect("0", "0", str(tile_width), str(tile_height)) for name in tiles]
            for _, tokens in statements:
                if args.no_top_fill_over_tiles and "RECT" in tokens:
                    at = tokens.index("RECT")
                    x1, y1, x2, y2 = (int(tokens[at + i]) for i in (2, 3, 6, 7))
                    if any(x1 < right and x2 > left and y1 < top and y2 > bottom
                           for left, bottom, right, top in tile_boxes):
                        continue
                lines.append("    " + " ".join(tokens) + " ;\n")
            tile_fills = (section(tile_sections, "FILLS") or ("", "", []))[2]
            for name in tiles:
                placement = placements[name]
                for line, tokens in tile_fills:
                    where = f"{args.tile}:{line}"
                    if tokens[1:3] != ["LAYER", tokens[2]] or len(tokens) < 4:
                        fail(f"{where}: fill not understood")
                    new = tokens[:3]
                    index = 3
                    while index < len(tokens):
                        if tokens[index] == "+" and tokens[index + 1] in ("MASK",):
                            new += tokens[index:index + 3]
                            index += 3
                        elif tokens[index] == "+" and tokens[index + 1] == "OPC":
                            new += tokens[index:index + 2]
                            index += 2
                        elif tokens[index] == "RECT" and tokens[index + 1] == "(" and tokens[index + 4] == ")" \
                                and tokens[index + 5] == "(" and tokens[index + 8] == ")":
                            x1, y1, x2, y2 = placement.rect(tokens[index + 2], tokens[index + 3], tokens[index + 6], tokens[index + 7])
                            new += ["RECT", "(", str(x1), str(y1), ")", "(", str(x2), str(y2), ")"]
                            index += 9
                        else:
                            fail(f"{where}: fill not understood at '{tokens[index]}'")
                    lines.append("    " + " ".join(new) + " ;\n")
            stats["fills"] = len(lines)
            write(f"FILLS {len(lines)} ;\n")
            out.writelines(lines)
            write("END FILLS\n")
        elif keyword == "SPECIALNETS":
            tile_special = {tokens[1]: (line, tokens) for line, tokens in section(tile_sections, "SPECIALNETS")[2]}
            top_special = {tokens[1] for _, tokens in statements}
            for name in tile_special:
                if name not in top_special:
                    fail(f"tile special net {name} is not a special net of the top")
            write(count_line + "\n")
            for _, tokens in statements:
                name = tokens[1]
                pieces = [" ".join(tokens).replace(" NEW ", "\n      NEW ")]
                if name in tile_special:
                    line, tile_tokens = tile_special[name]
                    where = f"{args.tile}:{line}"
                    first = tile_tokens.index("+")
                    for tile in tiles:
                        placement = placements[tile]
                        index = first
                        while index < len(tile_tokens):
                            if tile_tokens[index] != "+":
                                fail(f"{where}: special net {name} not understood at '{tile_tokens[index]}'")
                            attribute = tile_tokens[index + 1]
                            if attribute in REGULAR_WIRING:
                                wiring, index = transform_wiring(tile_tokens, index + 2, placement, vias_used,
                                                                 via_names, where, True)
                                pieces.append("+ " + attribute + " " + " ".join(wiring).replace(" NEW ", "\n      NEW "))
                                stats["special_wires"] += wiring.count("NEW") + 1
                            elif attribute == "USE":
                                index += 3
                            elif attribute == "RECT":
                                layer = tile_tokens[index + 2]
                                x1, y1, x2, y2 = placement.rect(tile_tokens[index + 4], tile_tokens[index + 5],
                                                                tile_tokens[index + 8], tile_tokens[index + 9])
                                pieces.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
                                index += 11
                            else:
                                fail(f"{where}: special net attribute '{attribute}' is not handled")
                write("    " + "\n      ".join(pieces) + " ;\n")
            write("END SPECIALNETS\n")
        elif keyword == "NETS":
            write_nets(args, write, statements, placements, tiles, tile_nets, tile_order, tile_pins, find,
                       vias_used, via_names, rule_names, stats, notes)
        else:
            write(count_line + "\n")
            for _, tokens in statements:
                write("    " + " ".join(tokens) + " ;\n")
            write(f"END {keyword}\n")
    write("END DESIGN\n")
    out.close()

    # vias of the mirrored tiles
    if mirrored:
        bad = sorted(name for name in vias_used if not check_via(name))
        if bad:
            fail(f"vias that are not symmetric in x are used in mirrored tiles: {' '.join(bad)}")

    # join map
    with open(args.map, "w") as stream:
        stream.write("tile_pin\tflat_net\n")
        for component, pin_name, top_net in sorted(joins):
            if component == args.drop_tile_nets:
                continue
            stream.write(f"{component}/{pin_name}\t{find(('top', top_net))[1]}\n")

    stats["seconds"] = round(time.time() - started, 1)
    print(f"flat def {args.output}: {stats['components']} components, {stats['nets']} nets, "
          f"{stats['joined']} nets joined over tile pins, {stats['pin_shapes']} tile pin shapes, "
          f"{stats['fills']} fills, {len(added_vias)} tile vias, {len(vias_used)} vias used in tiles "
          f"({len(mirrored)} tiles mirrored), {stats['seconds']} s")
    for note in notes:
        print(f"note: {note}")


def net_parts(tokens, where):
    """Connections, attributes and wiring blocks of a regular net."""
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tokens[index + 1:end])
        index = end + 1
    attributes = {}
    wiring = []
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: net {tokens[1]} not understood at '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in REGULAR_WIRING:
            start = index + 2
            index = start
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            wiring.append((keyword, start, index))
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            attributes[keyword] = tokens[index + 2]
            index += 3
        else:
            fail(f"{where}: net attribute '+ {keyword}' is not handled")
    return connections, attributes, wiring


def write_nets(args, write, statements, placements, tiles, tile_nets, tile_order, tile_pins, find,
               vias_used, via_names, rule_names, stats, notes):
    # gather each flat net's parts
    groups = {}
    order = []
    for line, tokens in statements:
        root = find(("top", tokens[1]))
        if root not in groups:
            groups[root] = []
            order.append(root)
        groups[root].append(("top", None, line, tokens))
    for tile in tiles:
        if tile == args.drop_tile_nets:
            continue
        for name in tile_order:
            line, tokens = tile_nets[name]
            root = find(("tile", tile, name))
            if root not in groups:
                groups[root] = []
                order.append(root)
            groups[root].append(("tile", tile, line, tokens))
    pin_of_net = {}
    for pin_name, pin in tile_pins.items():
        if not pin["special"]:
            pin_of_net.setdefault(pin["net"], []).append(pin_name)

    write(f"NETS {len(order)} ;\n")
    for root in order:
        parts = groups[root]
        flat_name = root[1] if root[0] == "top" else f"{root[1]}/{root[2]}"
        connections = []
        blocks = []
        primary = None
        for level, tile, line, tokens in parts:
            where = f"{args.tile if level == 'tile' else args.top}:{line}"
            conns, attributes, wiring = net_parts(tokens, where)
            if primary is None:
                primary = attributes
                rule = attributes.get("NONDEFAULTRULE")
                if level == "tile" and rule:
                    rule = rule_names.get(rule, rule)
                    primary = dict(attributes, NONDEFAULTRULE=rule)
            own_rule = attributes.get("NONDEFAULTRULE")
            if level == "tile" and own_rule:
                own_rule = rule_names.get(own_rule, own_rule)
            for conn in conns:
                if level == "top":
                    if conn[0] in placements:
                        continue
                    connections.append(conn)
                else:
                    if conn[0] == "PIN":
                        continue
                    connections.append([f"{tile}/{conn[0]}"] + conn[1:])
            if level == "tile" and tile == args.drop_tile_routing:
                wiring = []
            for keyword, start, end in wiring:
                if level == "top":
                    segment = tokens[start:end]
                else:
                    segment, stop = transform_wiring(tokens, start, placements[tile], vias_used, via_names, where, False)
                    if stop != end:
                        fail(f"{where}: wiring of net {tokens[1]} not understood")
                blocks.append((keyword, segment, own_rule))
            if level == "tile" and tile != args.drop_tile_routing:
                for pin_name in pin_of_net.get(tokens[1], []):
                    placement = placements[tile]
                    for layer, x1, y1, x2, y2 in tile_pins[pin_name]["shapes"]:
                        left, bottom, right, top = placement.rect(str(x1), str(y1), str(x2), str(y2))
                        blocks.append(("ROUTED", [layer, "(", str(left), str(bottom), ")", "RECT", "(", "0", "0",
                                                  str(right - left), str(top - bottom), ")"], own_rule))
                        stats["pin_shapes"] += 1
        if len(parts) > 1:
            stats["joined"] += 1
        rule = primary.get("NONDEFAULTRULE")
        pieces = [f"- {flat_name}"] + [f"( {' '.join(conn)} )" for conn in connections]
        for attribute in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            if attribute in primary:
                pieces.append(f"+ {attribute} {primary[attribute]}")
        wiring_out = []
        for keyword, segment, own_rule in blocks:
            if own_rule != rule:
                segment = retaper(segment, own_rule)
            if not wiring_out:
                wiring_out.append(f"+ {keyword} " + " ".join(segment))
            else:
                wiring_out.append("NEW " + " ".join(segment))
        wiring_text = "\n      ".join(wiring_out).replace(" NEW ", "\n      NEW ")
        write("    " + " ".join(pieces) + ("\n      " + wiring_text if wiring_out else "") + " ;\n")
        stats["nets"] += 1
    write("END NETS\n")


def retaper(segment, rule):
    """Wires of a part whose rule differs from the flat net's keep their own widths."""
    out = []
    for index, token in enumerate(segment):
        out.append(token)
        if index == 0 or segment[index - 1] == "NEW":
            if index + 1 < len(segment) and segment[index + 1] in ("TAPER", "TAPERRULE"):
                continue
            out.append(f"TAPERRULE {rule}" if rule else "TAPER")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tile-macro", default="age_tile")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--map", required=True, help="TSV of tile pins and their flat nets")
    parser.add_argument("--drop-tile-nets", default="", help="leave out the nets of this tile instance")
    parser.add_argument("--drop-tile-routing", default="", help="leave out the wires of this tile instance's nets")
    parser.add_argument("--no-top-fill-over-tiles", action="store_true",
                        help="leave out the top's fill shapes over the tiles, for the control extraction")
    args = parser.parse_args()
    try:
        merge(args)
    except (MergeError, OSError) as error:
        print(f"flat_def: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
