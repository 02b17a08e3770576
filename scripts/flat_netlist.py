#!/usr/bin/env python3
"""Compare the nets of a flat layout with the levels' netlists flattened."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    return [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]


def parse_modules(path):
    """Each module's ports, buses, instances and assignments."""
    tokens = tokens_of(path)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise NetlistError(f"{path}: '{value}' expected, found '{tokens[index]}'")
        index += 1

    def name_at():
        nonlocal index
        token = tokens[index]
        index += 1
        return token[1:] if token.startswith("\\") else token

    def expression():
        """A list of bit names (or None for a constant bit), most significant first."""
        nonlocal index
        if tokens[index] == "{":
            index += 1
            bits = []
            while True:
                bits += expression()
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if re.fullmatch(r"\d+'[bBhHdD].*", tokens[index]):
            width = int(tokens[index].split("'")[0])
            index += 1
            return [None] * width
        name = name_at()
        if tokens[index] == "[":
            index += 1
            high = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return [("whole", name)]

    while index < len(tokens):
        expect("module")
        module = {"name": name_at(), "ports": [], "buses": {}, "instances": [], "assigns": []}
        modules[module["name"]] = module
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                module["ports"].append(name_at())
            else:
                index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                bus = None
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                        raise NetlistError(f"{path}: range not understood in module {module['name']}")
                    bus = (high, low)
                    index += 5
                while True:
                    name = name_at()
                    if bus:
                        module["buses"][name] = bus
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module["assigns"].append((left, right))
            else:
                cell = name_at()
                instance = name_at()
                expect("(")
                connections = []
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = name_at()
                    expect("(")
                    bits = [] if tokens[index] == ")" else expression()
                    expect(")")
                    connections.append((pin, bits))
                index += 1
                expect(";")
                module["instances"].append((cell, instance, connections))
        index += 1
    return modules


def expand(module, bits):
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name in module["buses"]:
                high, low = module["buses"][name]
                step = -1 if high >= low else 1
                out += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                out.append(name)
        else:
            out.append(bit)
    return out


def expected_nets(top_path, tile_path, top_name, tile_name):
    top_modules = parse_modules(top_path)
    tile_modules = parse_modules(tile_path)
    if top_name not in top_modules or tile_name not in tile_modules:
        raise NetlistError(f"module {top_name} or {tile_name} is missing")
    top = top_modules[top_name]
    tile = tile_modules[tile_name]
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            parent[key] = parent.get(parent[key], parent[key])
            key = parent[key]
        return key

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    terminals = {}
    constants = 0

    def connect(scope, module, connections, prefix, cell):
        nonlocal constants
        for pin, bits in connections:
            bits = expand(module, bits)
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for name, bit in zip(names, bits):
                if bit is None:
                    constants += 1
                    continue
                terminals.setdefault((scope, bit), []).append(f"{prefix}{cell}/{name}")

    def add_scope(scope, module, prefix):
        for port in module["ports"]:
            for bit in expand(module, [("whole", port)]):
                find((scope, bit))
        for left, right in module["assigns"]:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                raise NetlistError(f"assignment of unequal widths in {module['name']}")
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    union((scope, a), (scope, b))

    add_scope("top", top, "")
    for port in top["ports"]:
        for bit in expand(top, [("whole", port)]):
            terminals.setdefault(("top", bit), []).append(f"PIN/{plain(bit)}")
    tiles = []
    for cell, instance, connections in top["instances"]:
        if cell == tile_name:
            tiles.append(instance)
            scope = instance
            add_scope(scope, tile, f"{instance}/")
            for pin, bits in connections:
                bits = expand(top, bits)
                ports = expand(tile, [("whole", pin)])
                if len(bits) != len(ports):
                    raise NetlistError(f"{instance}.{pin}: {len(bits)} bits on a port of {len(ports)}")
                for bit, port in zip(bits, ports):
                    if bit is None:
                        constants += 1
                        continue
                    union(("top", bit), (scope, port))
            for tile_cell, tile_instance, tile_connections in tile["instances"]:
                connect(scope, tile, tile_connections, f"{instance}/", tile_instance)
        else:
            connect("top", top, connections, "", instance)
    nets = {}
    for key, names in terminals.items():
        nets.setdefault(find(key), set()).update(plain(name) for name in names)
    return [net for net in nets.values() if net], tiles, constants


def read_flat(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 1 or not fields[0]:
                raise NetlistError(f"{path}: empty line")
            nets[fields[0]] = {plain(field) for field in fields[1:] if field}
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-module", default="age_top")
    parser.add_argument("--tile-module", default="age_tile")
    parser.add_argument("--flat-nets", required=True, help="net, then its pins (instance/pin, PIN/port), tab separated")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        expected, tiles, constants = expected_nets(args.top_netlist, args.tile_netlist, args.top_module, args.tile_module)
        flat = read_flat(args.flat_nets)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL flat netlist: {error}")
        return 1

    net_of = {}
    for name, pins in flat.items():
        for pin in pins:
            net_of[pin] = name
    faults = []
    matched = set()
    for pins in expected:
        names = {net_of.get(pin) for pin in pins}
        if None in names:
            missing = sorted(pin for pin in pins if pin not in net_of)
            faults.append(f"pins on no flat net: {' '.join(missing[:6])}{' ...' if len(missing) > 6 else ''}")
            names.discard(None)
        if len(names) > 1:
            faults.append(f"one net of the levels is split into {len(names)} flat nets: {' '.join(sorted(names)[:6])}")
        for name in names:
            if flat[name] != pins:
                extra = sorted(flat[name] - pins)
                short = sorted(pins - flat[name])
                faults.append(f"flat net {name}: {len(flat[name])} pins, {len(pins)} in the levels"
                              f"{', extra ' + ' '.join(extra[:4]) if extra else ''}{', missing ' + ' '.join(short[:4]) if short else ''}")
            matched.add(name)
    unmatched = [name for name, pins in flat.items() if pins and name not in matched]
    for name in unmatched:
        faults.append(f"flat net {name} is in no net of the levels: {' '.join(sorted(flat[name])[:4])}")

    lines = [
        f"levels: {args.top_netlist} with {len(tiles)} tiles of {args.tile_netlist}",
        f"nets with pins: {len(expected)} in the levels, {sum(1 for pins in flat.values() if pins)} in the flat layout",
        f"pins: {sum(len(pins) for pins in expected)} in the levels, {sum(len(pins) for pins in flat.values())} in the flat layout",
        f"constant bits left unconnected: {constants}",
        f"faults: {len(faults)}",
    ]
    lines += faults[:50]
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"{verdict} flat netlist: {len(faults)} faults over {len(expected)} nets")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[5:15] + lines[-1:] if faults else lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
