#!/usr/bin/env python3
"""Two copies of a block under chosen instance names, sharing every input."""

import argparse
import re
import sys


def block_ports(netlist, module):
    """{name: (direction, range)} from the module's port declarations."""
    ports = {}
    inside = False
    with open(netlist) as channel:
        for line in channel:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                ports[match.group(3)] = (match.group(1), match.group(2) or "")
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="age_tile")
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--top", default="tile_pair")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ports = block_ports(arguments.netlist, arguments.module)
    if not any(direction == "input" for direction, _ in ports.values()) or \
            not any(direction == "output" for direction, _ in ports.values()):
        print(f"tile pair: no ports of {arguments.module} in {arguments.netlist}")
        return 1
    outputs = {name: width for name, (direction, width) in ports.items() if direction == "output"}
    top_ports = [name for name, (direction, _) in ports.items() if direction == "input"]
    top_ports += [f"{name}_{instance}" for instance in arguments.names for name in outputs]
    lines = [f"module {arguments.top} ({', '.join(top_ports)});"]
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"  input {width} {name};".replace("  input  ", "  input "))
    for instance in arguments.names:
        for name, width in outputs.items():
            lines.append(f"  output {width} {name}_{instance};".replace("  output  ", "  output "))
    for instance in arguments.names:
        connections = [f".{name}({name if direction == 'input' else f'{name}_{instance}'})"
                       for name, (direction, _) in ports.items()]
        lines.append(f"  {arguments.module} {instance} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"tile pair: {arguments.names[0]} and {arguments.names[1]} of {arguments.module} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
