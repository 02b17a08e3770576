#!/usr/bin/env python3
"""Write the fan-in cones of the named registers of a synthesized netlist as
a list of cells and connections, for the functional ECO of a routed design.

Each cone runs back from a register's inputs through combinational cells and
ends at register and macro outputs and at ports. Those ends are written as
sources, named by instance and pin or by port, because the routed design has
the same registers and ports under the same names while its gates and nets are
named differently."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "age_tile": {"drain_data", "scan_out"}}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        cells[clean(name)] = (master, pins)
    if not cells:
        sys.exit(f"{path} holds no cells")
    return ports, cells


def outputs_of(master):
    for macro, pins in MACRO_OUTPUTS.items():
        if master == macro:
            return pins
    return OUTPUT_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    patterns = []
    for line in open(args.registers):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        sys.exit(f"{args.registers} names no register")

    # drivers
    driver = {}
    for name, (master, pins) in cells.items():
        outputs = outputs_of(master)
        found = False
        for pin, net in pins.items():
            if pin in outputs:
                found = True
                if net in driver:
                    sys.exit(f"net {net} has two drivers, {driver[net]} and {name}/{pin}")
                driver[net] = (name, pin)
        if not found:
            sys.exit(f"{name} ({master}) has no known output pin")

    registers = []
    for pattern in patterns:
        # * is the only wildcard, so bus bits need no escape
        regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = sorted(name for name, (master, _) in cells.items()
                         if SEQUENTIAL.match(master) and regex.match(name))
        if not matched:
            sys.exit(f"register pattern {pattern} matches nothing in {args.netlist}")
        registers.extend(m for m in matched if m not in registers)

    # cones, breadth first from every input of each register
    lines = []
    cone = []
    seen = set()
    internal = set()
    sources = {}

    def source_of(net):
        match = CONSTANT.match(net)
        if match:
            return f"const {match.group(1)}"
        if net in driver:
            name, pin = driver[net]
            master = cells[name][0]
            if SEQUENTIAL.match(master) or master in MACRO_OUTPUTS:
                return f"source {name} {pin}"
            return None
        if ports.get(net) == "input":
            return f"port {net}"
        sys.exit(f"net {net} has no driver and is no input port")

    def visit(net, queue):
        kind = source_of(net)
        if kind is not None:
            sources[net] = kind
            return
        internal.add(net)
        name = driver[net][0]
        if name not in seen:
            seen.add(name)
            cone.append(name)
            queue.append(name)

    for register in registers:
        master, pins = cells[register]
        lines.append(f"register {register} {master}")
        queue = []
        for pin, net in pins.items():
            if pin not in outputs_of(master):
                visit(net, queue)
        while queue:
            name = queue.pop(0)
            for pin, net in cells[name][1].items():
                if pin not in outputs_of(cells[name][0]):
                    visit(net, queue)

    # the registers' outputs feed the cones of other registers in the list
    for register in registers:
        for pin, net in cells[register][1].items():
            if pin in outputs_of(cells[register][0]):
                internal.discard(net)

    for name in cone:
        lines.append(f"cell {name} {cells[name][0]}")
    for name in registers + cone:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if name in registers and pin in outputs_of(master):
                lines.append(f"pin {name} {pin} output {net}")
            elif net in sources:
                lines.append(f"pin {name} {pin} {sources[net]}")
            elif net in internal:
                lines.append(f"pin {name} {pin} net {net}")
            elif pin in outputs_of(master):
                lines.append(f"pin {name} {pin} net {net}")
            else:
                # an input that another listed register drives
                lines.append(f"pin {name} {pin} source {driver[net][0]} {driver[net][1]}")

    with open(args.out, "w") as out:
        out.write(f"# fan-in cones of {len(registers)} registers from {args.netlist}\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco cone: {len(registers)} registers, {len(cone)} cells, {len(internal)} nets, "
          f"{len(set(sources.values()))} sources")


if __name__ == "__main__":
    main()
