#!/usr/bin/env python3
"""Copy a netlist with a chain of buffers in front of the clock pin of one
SRAM, so that its clock arrives later than the tree left it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="age_top")
    parser.add_argument("--instance", required=True, help="SRAM instance, as in the netlist without its escape")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--buffers", type=int, default=16)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = re.search(rf"^module {args.module}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"{args.netlist}: no module {args.module}")
    name = args.instance if re.fullmatch(r"[A-Za-z_][\w$]*", args.instance) else f"\\{args.instance} "
    head = re.compile(rf"^\s*\S+\s+{re.escape(name)}\s*\(", re.M).search(text, body.start(), body.end())
    if not head:
        sys.exit(f"{args.netlist}: no instance {args.instance} in {args.module}")
    end = text.index(";", head.end())
    # an escaped net name ends at the blank before the closing parenthesis
    connection = re.compile(rf"\.{args.pin}\(\s*(\\\S+ |[\w$\[\]]+)\s*\)").search(text, head.end(), end)
    if not connection:
        sys.exit(f"{args.netlist}: {args.instance} has no scalar connection on {args.pin}")
    net = connection.group(1)

    wires = [f"sram_clock_delay_{index}" for index in range(args.buffers)]
    cells = [f" wire {wire};\n" for wire in wires]
    previous = net
    for index, wire in enumerate(wires):
        cells.append(f" {args.cell} sram_clock_delay_buffer_{index} (.A({previous}), .Y({wire}));\n")
        previous = wire
    text = text[:connection.start(1)] + previous + text[connection.end(1):]
    insert = text.index("endmodule", head.end())
    text = text[:insert] + "".join(cells) + text[insert:]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"{args.instance}/{args.pin}: {args.buffers} buffers after {net.strip()}")


if __name__ == "__main__":
    main()
