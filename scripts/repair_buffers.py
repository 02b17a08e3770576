#!/usr/bin/env python3
"""Count the buffers that layout added to a netlist, by what drives them and
what they end on."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "drain_data", "scan_out"}
ADDED = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|remap|hold|input|output|port_buffer_|clkbuf|clkload|"
                   r"clknet|delay|gate_clone|bridge|wgt_tree_)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# registers that scan insertion rebuilt, and tie cells split by repair, keep
# their name with a number added
RENAMED = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE)")


def instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"{path} holds no module")
    found = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        found[name.strip()] = (master, pins)
    if not found:
        sys.exit(f"{path} holds no instances")
    return found


def is_output(pin):
    return re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS


def kind(master, pin):
    pin = re.sub(r"\[\d+\]$", "", pin)
    if master.startswith("age_tile"):
        return "tile " + pin
    if master.startswith("fakeram"):
        return "SRAM " + pin
    if master.startswith(("DFF", "SDF", "ASYNC")):
        return "register " + pin
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    original = instances(arguments.synth)
    cells = instances(arguments.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    added = {name for name, (master, _) in cells.items()
             if name not in original and not SKIPPED.match(master) and not RENAMED.match(master)}
    unnamed = sorted(name for name in added if not ADDED.match(name.lstrip("\\")))
    if unnamed:
        sys.exit(f"{len(unnamed)} added cells follow no known naming, {unnamed[:5]}")

    def output_net(name):
        master, pins = cells[name]
        for pin, net in pins.items():
            if is_output(pin):
                return net
        return None

    def input_net(name):
        master, pins = cells[name]
        for pin, net in pins.items():
            if not is_output(pin):
                return net
        return None

    # the original driver behind a chain of added cells
    def source(name):
        seen = set()
        while name in added and name not in seen:
            seen.add(name)
            net = input_net(name)
            if net is None or net not in drivers:
                return "input port"
            name, pin = drivers[net]
        master = cells[name][0]
        return kind(master, drivers_pin(name))

    def drivers_pin(name):
        for pin, net in cells[name][1].items():
            if is_output(pin):
                return pin
        return "?"

    # what the chain ends on, walking forward through added cells
    def sinks(name):
        ends = collections.Counter()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            net = output_net(current)
            if net is None or not loads[net]:
                ends["output port"] += 1
                continue
            for load, pin in loads[net]:
                if load in added:
                    stack.append(load)
                else:
                    label = kind(cells[load][0], re.sub(r"\[.*", "", pin))
                    ends[label] += 1
        return ends

    by_repair = collections.Counter()
    by_path = collections.Counter()
    for name in added:
        prefix = ADDED.match(name.lstrip("\\")).group(1)
        repair = {"clkbuf": "clock tree", "clkload": "clock tree", "clknet": "clock tree",
                  "hold": "hold", "port_buffer_": "port buffer", "input": "port buffer", "output": "port buffer",
                  "rebuffer": "rebuffering (placement and setup)", "wgt_tree_": "planned weight tree", "remap": "sizing and remapping"}.get(
                      prefix, "slew, load and wire")
        by_repair[repair] += 1
        ends = sinks(name)
        main_end = ends.most_common(1)[0][0] if ends else "nothing"
        main_end = re.sub(r"^(register|logic) .*", r"\1", main_end)
        if main_end.startswith("register"):
            main_end = "register"
        by_path[(repair, source(name).split()[0] + " -> " + main_end)] += 1

    with open(arguments.report, "w") as report:
        report.write(f"synthesized cells {len(original)}, cells now {len(cells)}, added {len(added)}\n\n")
        report.write("by repair\n")
        for repair, count in by_repair.most_common():
            report.write(f"  {count:6d}  {repair}\n")
        report.write("\nby repair, driver and main end\n")
        for (repair, path), count in by_path.most_common():
            report.write(f"  {count:6d}  {repair:34s} {path}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
