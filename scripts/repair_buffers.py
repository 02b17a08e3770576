#!/usr/bin/env python3
"""Count the buffers that layout added to a netlist, by what drives them and
what they end on."""

import argparse
import collections
import re
import sys

from power_breakdown import InputError, read_power

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "drain_data", "scan_out"}
ADDED = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|remap|hold|input|output|port_buffer_|clkbuf|clkload|"
                   r"clknet|delay|gate_clone|bridge|wgt_tree_|cure_hold|cure_noise|quiet_)")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
# registers that scan insertion rebuilt, and tie cells split by repair, keep
# their name with a number added
RENAMED = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE)")


REPAIRS = {"clkbuf": "clock tree", "clkload": "clock tree", "clknet": "clock tree",
           "hold": "hold", "port_buffer_": "port buffer", "input": "port buffer", "output": "port buffer",
           "rebuffer": "rebuffering (placement and setup)", "wgt_tree_": "planned weight tree",
           "remap": "sizing and remapping", "cure_hold": "hold with the clock nets' coupling",
           "cure_noise": "noise cures", "quiet_": "quiet-net trees"}


def repair_of(name):
    return REPAIRS.get(ADDED.match(name.lstrip("\\")).group(1), "slew, load and wire")


# cells of the netlist that are neither synthesized nor spare, and the spares
def added_cells(original, cells):
    # the functional ECO names the cells of its cone after their synthesized twin
    known = set(original) | {"eco" + name.rstrip("_") for name in original if re.match(r"^_\d+_$", name)}
    spare = {name for name, (master, _) in cells.items()
             if name not in known and not SKIPPED.match(master) and SPARE.match(name.lstrip("\\"))}
    added = {name for name, (master, _) in cells.items()
             if name not in known and not SKIPPED.match(master) and not RENAMED.match(master)} - spare
    unnamed = sorted(name for name in added if not ADDED.match(name.lstrip("\\")))
    if unnamed:
        raise InputError(f"{len(unnamed)} added cells follow no known naming, {unnamed[:5]}")
    return added, spare


# cell area from the SIZE of each LEF macro
def lef_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not macros:
            raise InputError(f"{path} holds no macro")
        for name, body in macros:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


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


def read_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    if not lines or lines[0] != "instance\tpin\tnet\tlength_um\tslack_ps":
        sys.exit(f"{path}:1: unexpected header")
    paths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            length = None if fields[3] == "unrouted" else float(fields[3])
            slack = None if fields[4] == "none" else float(fields[4])
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed line {line!r}")
        paths.setdefault(fields[0], []).append((length, slack))
    return paths


def summary(names, paths):
    lengths = []
    slacks = []
    unrouted = 0
    unconstrained = 0
    for name in names:
        timed = [slack for _, slack in paths.get(name.lstrip("\\"), []) if slack is not None]
        slacks += timed
        unconstrained += not timed
        for length, _ in paths.get(name.lstrip("\\"), []):
            if length is None:
                unrouted += 1
            else:
                lengths.append(length)
    slacks.sort()
    total = sum(lengths)
    mean = total / len(lengths) if lengths else 0.0
    longest = max(lengths) if lengths else 0.0
    worst = f"{slacks[0]:8.1f}" if slacks else f"{'-':>8s}"
    median = f"{slacks[len(slacks) // 2]:8.1f}" if slacks else f"{'-':>8s}"
    return f"{total:9.0f} {mean:6.1f} {longest:6.1f} {unrouted:4d}  {worst} {median} {unconstrained:5d}"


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


def costs(arguments, cells, added, by_repair, members):
    power = read_power(arguments.power) if arguments.power else None
    areas = lef_areas(arguments.lef) if arguments.lef else None
    if power is not None:
        missing = sorted(name.lstrip("\\") for name in added if name.lstrip("\\") not in power)
        if missing:
            raise InputError(f"{len(missing)} added cells are not in {arguments.power}, {missing[:5]}")
    if areas is not None:
        missing = sorted({cells[name][0] for name in added} - set(areas))
        if missing:
            raise InputError(f"{len(missing)} masters of added cells are in no LEF, {missing[:5]}")
    lines = ["", "area and power by repair"]
    if areas is not None:
        lines.append(f"Area is the LEF size of each cell, from {' '.join(arguments.lef)}.")
    if power is not None:
        lines.append(f"Power is from {arguments.power}, in mW.")
    lines.append(f"  {'cells':>6s}  {'':34s} {'area um2':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    rows = [(repair, count, members[repair]) for repair, count in by_repair.most_common()]
    rows.append(("all", len(added), sorted(added)))
    for repair, count, names in rows:
        area = f"{sum(areas[cells[name][0]] for name in names):9.2f}" if areas is not None else f"{'-':>9s}"
        if power is not None:
            parts = [sum(power[name.lstrip("\\")][index] for name in names) * 1e3 for index in (1, 2, 3)]
            watts = " ".join(f"{part:9.3f}" for part in parts + [sum(parts)])
        else:
            watts = " ".join(f"{'-':>9s}" for _ in range(4))
        lines.append(f"  {count:6d}  {repair:34s} {area} {watts}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--paths", help="table of driven net lengths and setup slacks from repair_paths.tcl")
    parser.add_argument("--max-added", type=int)
    parser.add_argument("--power", help="sign-off's power table, for the power of each repair")
    parser.add_argument("--lef", nargs="+", help="cell LEF files, for the area of each repair")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    original = {}
    for synth in arguments.synth:
        original.update(instances(synth))
    cells = instances(arguments.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    try:
        added, spare = added_cells(original, cells)
    except InputError as error:
        sys.exit(str(error))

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
    members = collections.defaultdict(list)
    for name in sorted(added):
        repair = repair_of(name)
        by_repair[repair] += 1
        ends = sinks(name)
        main_end = ends.most_common(1)[0][0] if ends else "nothing"
        main_end = re.sub(r"^(register|logic) .*", r"\1", main_end)
        if main_end.startswith("register"):
            main_end = "register"
        path = source(name).split()[0] + " -> " + main_end
        by_path[(repair, path)] += 1
        members[repair].append(name)
        members[(repair, path)].append(name)

    paths = read_paths(arguments.paths) if arguments.paths else None
    if paths is not None:
        lost = sorted(name for name in added if output_net(name) and name.lstrip("\\") not in paths)
        if lost:
            sys.exit(f"{len(lost)} added cells are not in {arguments.paths}, {lost[:5]}")

    cost_table = ""
    if arguments.power or arguments.lef:
        try:
            cost_table = costs(arguments, cells, added, by_repair, members)
        except InputError as error:
            sys.exit(f"repair buffers: FAIL {error}")

    with open(arguments.report, "w") as report:
        report.write(f"cells added by layout to {arguments.netlist}, generated by scripts/repair_buffers.py\n")
        report.write(f"synthesized cells {len(original)}, cells now {len(cells)}, added {len(added)}\n")
        report.write(f"spare cells {len(spare)}, not counted as added\n\n")
        report.write("by repair\n")
        for repair, count in by_repair.most_common():
            report.write(f"  {count:6d}  {repair}\n")
        report.write("\nby repair, driver and main end\n")
        for (repair, path), count in by_path.most_common():
            report.write(f"  {count:6d}  {repair:34s} {path}\n")
        if paths is not None:
            columns = f"{'wire um':>9s} {'mean':>6s} {'max':>6s} {'none':>4s}  {'worst ps':>8s} {'median':>8s} {'unconstrained':>5s}"
            report.write(f"\nwire length and setup slack, from {arguments.paths}\n")
            report.write("Wire is the routed length of the nets that the added cells drive, in um, as a total, a mean\n"
                         "and the longest net. None counts driven nets without a route. Slack is the worst setup slack\n"
                         "at SS of the paths through a cell's output, in ps, with the group's worst and median, and on\n"
                         "a clock tree cell it is that of the paths its registers launch. Unconstrained counts cells\n"
                         "that no timed path passes, such as those held constant in the functional mode.\n\n")
            report.write(f"by repair\n  {'cells':>6s}  {'':34s} {columns}\n")
            for repair, count in by_repair.most_common():
                report.write(f"  {count:6d}  {repair:34s} {summary(members[repair], paths)}\n")
            report.write(f"\nby repair, driver and main end\n  {'cells':>6s}  {'':34s} {'':24s} {columns}\n")
            for (repair, path), count in by_path.most_common():
                report.write(f"  {count:6d}  {repair:34s} {path:24s} {summary(members[(repair, path)], paths)}\n")
        report.write(cost_table)
    print(open(arguments.report).read())

    if arguments.max_added is not None and len(added) > arguments.max_added:
        sys.exit(f"repair buffers: FAIL {len(added)} cells added by layout, more than {arguments.max_added}")


if __name__ == "__main__":
    main()
