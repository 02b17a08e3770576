#!/usr/bin/env python3
"""Where the signed-off tile's layout-added cells, hold cells, clock power and
multiplier power come from."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

from power_breakdown import (SEQUENTIAL, InputError, Level, Netlist, figure, read_activity, read_json, read_power,
                             synthesized_names)
from repair_buffers import added_cells, lef_areas, repair_of

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GATES = ("u_input_gate", "u_product_gate", "u_accum_gate", "g_token[*].g_out[*].u_high_gate",
         "g_shadow.u_shadow_gate", "u_drain_gate")
# accumulators: one flat register, or a low and a high half in each MAC
ACCUMS = re.compile(r"^(accums|g_token\[\d+\]\.g_out\[\d+\]\.accum_(low|high))\[")
OPERANDS = re.compile(r"^input_(act|wgt)\[")
CONTROL = re.compile(r"^(input_valid|product_valid|product_first|product_last|input_first|input_last)\$")
ADDERS = re.compile(r"^(FA|HA|MAJ)")
PARITY = re.compile(r"^(XOR|XNOR)")
REPEATERS = re.compile(r"^(BUF|INV|HB)")


# tables

def read_table(path, header):
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(path, line, text):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: unparsed number {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: unparsed number {text!r}")
    return value


class Run:
    """One mode and corner of tile_paths.tcl."""

    def __init__(self, prefix, mode, corner):
        self.mode, self.corner = mode, corner
        base = f"{prefix}_{mode}_{corner}"
        self.holds = {}
        path = base + ".hold.tsv"
        for line, row in read_table(path, ["instance", "slack_ps", "delay_ps", "start", "end", "launch_ps",
                                            "capture_ps", "bare_slack_ps", "bare_start", "bare_end"]):
            values = {key: number(path, line, row[key])
                      for key in ("slack_ps", "delay_ps", "launch_ps", "capture_ps", "bare_slack_ps")}
            if (values["slack_ps"] is None) != (row["start"] == "none"):
                raise InputError(f"{path}:{line}: a path without a slack, or a slack without a path")
            values.update(start=row["start"], end=row["end"])
            self.holds[row["instance"]] = values
        self.setup = {}
        path = base + ".pins.tsv"
        for line, row in read_table(path, ["instance", "pin", "setup_ps", "hold_ps"]):
            self.setup[(row["instance"], row["pin"])] = number(path, line, row["setup_ps"])
            number(path, line, row["hold_ps"])
        self.registers = {}
        path = base + ".registers.tsv"
        for line, row in read_table(path, ["pin", "early_ps", "late_ps", "d_hold_ps", "si_hold_ps",
                                            "d_bare_ps", "si_bare_ps"]):
            if not row["pin"].endswith("/CLK"):
                raise InputError(f"{path}:{line}: {row['pin']} is no clock pin")
            self.registers[row["pin"][:-4]] = {key: number(path, line, row[key]) for key in row if key != "pin"}


def read_components(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    names = {re.sub(r"\\(.)", r"\1", name) for name in re.findall(r"^\s*- (\S+) ", section.group(2), re.M)}
    if len(names) != int(section.group(1)):
        raise InputError(f"{path}: {len(names)} components read, {section.group(1)} declared")
    return names


def read_clock_power(path, power):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "scan_in_pin_w"]
    split = {}
    worst = 0.0
    rows = read_table(path, header)
    if len(rows) != len(power):
        raise InputError(f"{path} holds {len(rows)} instances, the power table {len(power)}")
    for line, row in rows:
        name = row["instance"]
        values = [number(path, line, row[key]) for key in header[2:5]]
        if name not in power or power[name][0] != row["cell"] or None in values:
            raise InputError(f"{path}:{line}: {name} is not in the power table as {row['cell']}")
        worst = max(worst, max(abs(mine - theirs) for mine, theirs in zip(values, power[name][1:])))
        if row["clock_pin_w"] != "-":
            clock_pin = number(path, line, row["clock_pin_w"])
            scan_in = number(path, line, row["scan_in_pin_w"])
            if clock_pin is None or scan_in is None:
                raise InputError(f"{path}:{line}: unparsed register split")
            split[name] = (clock_pin, scan_in)
    # the same timer, layout and activity must give the same power
    if worst > 1e-12:
        raise InputError(f"{path} differs from the power table by up to {worst:.3e} W in one instance")
    if not split:
        raise InputError(f"{path} splits no register")
    return split


# helpers

def mw(watts):
    return watts * 1e3


def cost(names, netlist, areas, power):
    area = sum(areas[netlist.cells[name][0]] for name in names)
    parts = [sum(power[name][index] for name in names) for index in (1, 2, 3)]
    return area, parts


def cost_text(names, netlist, areas, power):
    area, parts = cost(names, netlist, areas, power)
    return f"{len(names):6d} {area:9.2f} " + " ".join(f"{mw(part):8.3f}" for part in parts + [sum(parts)])


COST_HEADER = f"{'cells':>6s} {'area um2':>9s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} {'total mW':>8s}"


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return f"{'-':>21s}"
    return f"{statistics.mean(values):7.1f} {min(values):6.1f}..{max(values):6.1f}"


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):7.1f}" if values else f"{'-':>7s}"


def group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


class Tile:
    def __init__(self, netlist, level):
        self.netlist = netlist
        self.level = level
        self.cells = netlist.cells
        self.gate_cache = {}

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        return name is not None and bool(SEQUENTIAL.match(self.master(name)))

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def single_input(self, name):
        inputs = self.netlist.input_pins(name)
        return inputs[0][1] if len(inputs) == 1 else None

    # the clock gate behind a register's clock pin
    def gate(self, register):
        net = self.pin_net(register, "CLK")
        seen = []
        while True:
            if net in self.gate_cache:
                result = self.gate_cache[net]
                break
            seen.append(net)
            source, pin = self.netlist.driver.get(net, (None, None))
            if source is None:
                result = "free clock" if pin == "clk" else f"port {pin}"
                break
            master = self.master(source)
            if master.startswith("ICG"):
                result = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_icg$", "", source))
                break
            net = self.single_input(source)
            if net is None or len(seen) > 50:
                raise InputError(f"the clock of {register} passes {source}, which is no buffer")
        for net in seen:
            self.gate_cache[net] = result
        return result

    # the register or port behind a net, through buffers and inverters
    def source(self, net):
        for _ in range(100):
            driver, pin = self.netlist.driver.get(net, (None, None))
            if driver is None:
                return None, pin
            master = self.master(driver)
            if self.is_register(driver) or master.startswith("ICG"):
                return driver, pin
            inputs = self.netlist.input_pins(driver)
            if len(inputs) != 1 or not REPEATERS.match(master):
                return driver, pin
            net = inputs[0][1]
        raise InputError(f"a loop of buffers ends at {net}")

    # the register or port before each scan input, through repeaters
    def scan_hops(self):
        hops = {}
        for name in self.cells:
            # spare flops have tied inputs and stay off the chains
            if not self.is_register(name) or name.startswith("spare_"):
                continue
            net = self.pin_net(name, "SI")
            if net is None:
                continue
            source, pin = self.source(net)
            if source is not None and not self.is_register(source):
                raise InputError(f"the scan input of {name} comes from {source}, which is no register")
            hops[name] = (source, pin)
        return hops


# path classes of hold cells

def path_class(tile, start, end):
    end_cell, _, end_pin = end.rpartition("/")
    start_cell, _, _ = start.rpartition("/")
    if not start_cell:
        return "from ports"
    if end_pin == "SI":
        return "scan hop"
    if end_cell.startswith("g_shadow.shadow["):
        return "into the shadow bank"
    if ACCUMS.match(end_cell):
        if ACCUMS.match(start_cell):
            return "MAC, accumulator low bits"
        if start_cell.startswith("products["):
            return "MAC, product into the adder"
        if start_cell.startswith("product_first"):
            return "MAC, first-row mux"
        return "MAC, other"
    if end_cell.startswith("products["):
        return "MAC, other"
    return "other"


CLASSES = ["scan hop", "MAC, accumulator low bits", "MAC, product into the adder", "MAC, first-row mux",
           "MAC, other", "into the shadow bank", "from ports", "other"]


def end_label(tile, point):
    cell, _, pin = point.rpartition("/")
    if not cell:
        return "port " + re.sub(r"\[\d+\]$", "", point)
    return tile.gate(cell)


def hold_section(tile, runs, added, areas, power, margin, chains, stages):
    netlist = tile.netlist
    holds = sorted(name for name in added if repair_of(name) == "hold")
    for run in runs.values():
        if set(run.holds) != set(holds):
            raise InputError(f"the {run.mode} {run.corner} run holds {len(run.holds)} hold cells, "
                             f"the netlist {len(holds)}")
    lines = ["hold cells by mode and path class"]
    lines.append("  Each hold cell is timed in both modes at SS and FF with the signed-off parasitics. Slack is the")
    lines.append("  worst hold slack of the paths through the cell. Bare is that slack with the delay of every hold")
    lines.append("  cell set to zero, as if each were an ideal wire. A mode needs the cell where its bare slack is")
    lines.append(f"  negative at SS or FF. Cells that no mode needs are split at the layout's hold margin of {margin:g} ps.")
    lines.append("  The columns count the cells that both modes need, func alone, shift alone, none within the")
    lines.append("  margin, none beyond it, and those on no timed path. Alone counts the cells whose own delay is")
    lines.append("  less than their slack in every mode and corner, so that each could go if all others stay.")
    lines.append("  Cts and route count the cells that first appear in the clock tree stage's layout and in the")
    lines.append("  routed one.")

    facts = {}
    for name in holds:
        timed = [run for run in runs.values() if run.holds[name]["start"] != "none"]
        need = {}
        for mode in MODES:
            bare = [runs[(mode, corner)].holds[name]["bare_slack_ps"] for corner in CORNERS]
            bare = [value for value in bare if value is not None]
            need[mode] = min(bare) if bare else None
        if timed:
            first = timed[0].holds[name]
            start, end = first["start"], first["end"]
        else:
            # a cell that no mode times is placed by where its chain starts and ends
            start, end = chains[name]
        kind = path_class(tile, start, end)
        if need["func"] is None and need["shift"] is None:
            verdict = "untimed"
        else:
            func = need["func"] is not None and need["func"] < 0
            shift = need["shift"] is not None and need["shift"] < 0
            least = min(value for value in need.values() if value is not None)
            verdict = {(True, True): "both", (True, False): "func", (False, True): "shift"}.get(
                (func, shift), "margin" if least < margin else "none")
        alone = all(run.holds[name]["slack_ps"] is None or
                    run.holds[name]["slack_ps"] - (run.holds[name]["delay_ps"] or 0.0) >= 0 for run in runs.values())
        facts[name] = dict(kind=kind, start=start, end=end, verdict=verdict, alone=alone,
                           launch=end_label(tile, start), capture=end_label(tile, end))

    verdicts = ["both", "func", "shift", "margin", "none", "untimed"]
    cts, route = stages
    lines.append("")
    lines.append(f"  {'class':30s} {COST_HEADER} " + " ".join(f"{label:>7s}" for label in verdicts) +
                 f" {'alone':>6s} {'cts':>5s} {'route':>5s}")
    for kind in CLASSES + ["all"]:
        members = [name for name in holds if kind in ("all", facts[name]["kind"])]
        if not members and kind != "all":
            lines.append(f"  {kind:30s} {0:6d}")
            continue
        counts = collections.Counter(facts[name]["verdict"] for name in members)
        at_cts = sum(name in cts for name in members)
        at_route = sum(name in route and name not in cts for name in members)
        lines.append(f"  {kind:30s} {cost_text(members, netlist, areas, power)} " +
                     " ".join(f"{counts[label]:7d}" for label in verdicts) +
                     f" {sum(facts[name]['alone'] for name in members):6d} {at_cts:5d} {at_route:5d}")
    mismatched = sum(1 for name in holds if facts[name]["start"] != "none" and
                     (chains[name][1] != facts[name]["end"]))
    lines.append("  The path class comes from the start and end of the worst path through the cell in the first")
    lines.append("  of func SS, func FF, shift SS and shift FF that times it, and for untimed cells from where their")
    lines.append(f"  chain of buffers starts and ends. {mismatched} timed cells end elsewhere than their own chain.")

    # clocks at each end
    lines.append("")
    lines.append("hold cells by class and clock gates at the ends")
    lines.append("  Launch is the early clock arrival at the launching register, or the data arrival at a port")
    lines.append("  (the mean register clock arrival plus the minimum input delay). Capture is the late clock")
    lines.append("  arrival at the capturing register. Each is given as mean and range in ps, from the func runs.")
    lines.append("  Bare is the worst bare slack of the group over both modes, and delay the mean delay of one of")
    lines.append("  its cells at FF.")
    lines.append(f"  {'class':22s} {'launch':24s} {'capture':24s} {'cells':>5s} {'launch SS':>21s} {'capture SS':>21s} "
                 f"{'launch FF':>21s} {'capture FF':>21s} {'bare SS':>7s} {'bare FF':>7s} {'delay FF':>8s}")
    groups = collections.defaultdict(list)
    for name in holds:
        groups[(facts[name]["kind"], facts[name]["launch"], facts[name]["capture"])].append(name)
    for (kind, launch, capture), members in sorted(groups.items(), key=lambda item: (CLASSES.index(item[0][0]),
                                                                                       -len(item[1]))):
        columns = []
        for corner in CORNERS:
            run = runs[("func", corner)]
            starts, ends = [], []
            for name in members:
                start, end = facts[name]["start"], facts[name]["end"]
                start_cell = start.rpartition("/")[0]
                end_cell = end.rpartition("/")[0]
                if start_cell in run.registers:
                    starts.append(run.registers[start_cell]["early_ps"])
                elif not start_cell and run.holds[name]["start"] == start:
                    starts.append(run.holds[name]["launch_ps"])
                if end_cell in run.registers:
                    ends.append(run.registers[end_cell]["late_ps"])
            columns += [spread(starts), spread(ends)]
        bares = {corner: [runs[(mode, corner)].holds[name]["bare_slack_ps"] for mode in MODES for name in members]
                 for corner in CORNERS}
        delays = [runs[("func", "ff")].holds[name]["delay_ps"] for name in members]
        delays = [value for value in delays if value is not None]
        lines.append(f"  {kind[:22]:22s} {launch[:24]:24s} {capture[:24]:24s} {len(members):5d} " + " ".join(columns) +
                     f" {worst(bares['ss'])} {worst(bares['ff'])} {statistics.mean(delays) if delays else 0:8.1f}")

    # functional paths into the registers' D pins
    lines.append("")
    lines.append("hold slack at the D pins by register group")
    lines.append("  Worst hold slack in ps at the D pins, with the hold cells in place and bare without their delay.")
    lines.append(f"  {'group':24s} {'clock':24s} {'regs':>5s} " +
                 " ".join(f"{mode + ' ' + corner.upper():>10s}" for mode in MODES for corner in CORNERS) +
                 " " + " ".join(f"{'bare ' + mode[:2] + ' ' + corner.upper():>10s}" for mode in MODES for corner in CORNERS))
    groups = collections.defaultdict(list)
    for name in runs[("func", "ss")].registers:
        if name in tile.cells and not name.startswith("spare_"):
            groups[group(name)].append(name)
    for name, members in sorted(groups.items()):
        held = [runs[key].registers for key in ((mode, corner) for mode in MODES for corner in CORNERS)]
        lines.append(f"  {name[:24]:24s} {tile.gate(members[0])[:24]:24s} {len(members):5d} " +
                     " ".join(f"{worst(table[member]['d_hold_ps'] for member in members):>10s}" for table in held) + " " +
                     " ".join(f"{worst(table[member]['d_bare_ps'] for member in members):>10s}" for table in held))
    return "\n".join(lines) + "\n", facts


def scan_section(tile, runs, facts, hops):
    lines = ["scan hops by clock gates"]
    lines.append("  Every scan input and the register or port before it, whether or not a hold cell sits on the")
    lines.append("  hop. Skew is the late clock arrival at the capturing register less the early arrival at the")
    lines.append("  launching one, in ps (mean and range). SI slack is the hold slack at the scan input with the")
    lines.append("  hold cells in place and bare without their delay, worst of the group, in both modes alike.")
    holding = collections.Counter()
    for name, fact in facts.items():
        if fact["kind"] == "scan hop":
            holding[fact["end"].rpartition("/")[0]] += 1
    groups = collections.defaultdict(list)
    for capture, (launch, pin) in hops.items():
        start = tile.gate(launch) if launch else "port " + re.sub(r"\[.*", "", pin)
        groups[(start, tile.gate(capture))].append((launch, capture))
    lines.append(f"  {'launch':24s} {'capture':24s} {'hops':>5s} {'held':>5s} {'skew SS':>21s} {'skew FF':>21s} "
                 f"{'SI SS':>7s} {'SI FF':>7s} {'bare SS':>7s} {'bare FF':>7s} {'bare<0':>6s}")
    total = collections.Counter()
    for (start, capture), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        columns = []
        negative = set()
        slacks = {}
        for corner in CORNERS:
            skews = []
            for mode in MODES:
                run = runs[(mode, corner)]
                for launch, end in members:
                    if run.registers[end]["si_bare_ps"] is not None and run.registers[end]["si_bare_ps"] < 0:
                        negative.add(end)
            run = runs[("shift", corner)]
            for launch, end in members:
                if launch in run.registers:
                    skews.append(run.registers[end]["late_ps"] - run.registers[launch]["early_ps"])
            columns.append(spread(skews))
            slacks[corner] = ([run.registers[end]["si_hold_ps"] for _, end in members],
                              [run.registers[end]["si_bare_ps"] for _, end in members])
        held = sum(holding[end] > 0 for _, end in members)
        total.update(hops=len(members), held=held, negative=len(negative))
        lines.append(f"  {start[:24]:24s} {capture[:24]:24s} {len(members):5d} {held:5d} " + " ".join(columns) +
                     f" {worst(slacks['ss'][0])} {worst(slacks['ff'][0])} {worst(slacks['ss'][1])} "
                     f"{worst(slacks['ff'][1])} {len(negative):6d}")
    between = sum(len(members) for (start, capture), members in groups.items() if not start.startswith("port "))
    crossing = sum(len(members) for (start, capture), members in groups.items()
                   if start != capture and not start.startswith("port "))
    apart = max(abs(runs[("func", corner)].registers[end][key] - runs[("shift", corner)].registers[end][key])
                for corner in CORNERS for end in hops for key in ("si_hold_ps", "si_bare_ps")
                if runs[("func", corner)].registers[end][key] is not None
                and runs[("shift", corner)].registers[end][key] is not None)
    lines.append(f"  {'all':24s} {'':24s} {total['hops']:5d} {total['held']:5d}")
    lines.append(f"  {crossing} of the {between} hops between registers cross from one clock gate's branch to another's,")
    crossing_held = sum(holding[end] for (start, capture), members in groups.items()
                        if start != capture and not start.startswith("port ") for _, end in members)
    lines.append(f"  and {crossing_held} of the {sum(holding.values())} scan hop hold cells sit on those. The scan input")
    lines.append(f"  slacks of the func and shift runs differ by at most {apart:.3f} ps.")
    return "\n".join(lines) + "\n"


# rebuffering cells by the net they serve

NET_CLASSES = ["activation operand bits (input_act)", "weight operand bits (input_wgt)",
               "stall and enable nets", "scan enable (scan_en)", "multiplier internal nets",
               "adder nets (accumulator)", "other"]


def served_net(tile, name, added, enables):
    net = tile.single_input(name)
    if net is None:
        return "other", None
    if next(iter(tile.netlist.output_nets(name)), None) in enables:
        return NET_CLASSES[2], "enable cone"
    # back through added cells and synthesized inverters and buffers
    for _ in range(100):
        driver, pin = tile.netlist.driver.get(net, (None, None))
        if driver is None or not tile.single_input(driver) or \
                not (driver in added or REPEATERS.match(tile.master(driver))):
            break
        net = tile.single_input(driver)
    if driver is None:
        if pin == "scan_en":
            return NET_CLASSES[3], pin
        if pin == "feed_stall":
            return NET_CLASSES[2], pin
        return "other", pin
    if OPERANDS.match(driver) and tile.is_register(driver):
        return NET_CLASSES[0 if driver.startswith("input_act") else 1], driver
    if CONTROL.match(driver) or tile.master(driver).startswith("ICG"):
        return NET_CLASSES[2], driver
    if tile.is_register(driver):
        if driver.startswith("products[") or ACCUMS.match(driver):
            return NET_CLASSES[5], driver
        return "other", driver
    unit = tile.level.unit.get(driver)
    if unit == "multipliers":
        return NET_CLASSES[4], driver
    if unit in ("accumulator bank", "shadow bank"):
        return NET_CLASSES[5], driver
    return "other", driver


def enable_nets(tile):
    nets = set()
    stack = [tile.pin_net(name, "ENA") for name in tile.cells if tile.master(name).startswith("ICG")]
    while stack:
        net = stack.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        driver, _ = tile.netlist.driver.get(net, (None, None))
        if driver is None or tile.is_register(driver):
            continue
        stack.extend(net for _, net in tile.netlist.input_pins(driver))
    return nets


def rebuffer_section(tile, runs, added, areas, power):
    netlist = tile.netlist
    enables = enable_nets(tile)
    members = collections.defaultdict(list)
    roots = collections.defaultdict(collections.Counter)
    for name in sorted(added):
        if repair_of(name) != "rebuffering (placement and setup)":
            continue
        kind, root = served_net(tile, name, added, enables)
        members[kind].append(name)
        roots[kind][group(root) if root and root in tile.cells and tile.is_register(root) else
                    (root if root and root not in tile.cells else "logic")] += 1
    run = runs[("func", "ss")]
    lines = ["rebuffering cells by the net they serve"]
    lines.append("  A cell serves the net of the register, port or logic cell found behind it through layout")
    lines.append("  buffers and synthesized inverters and buffers. Logic goes by its unit in the power breakdown.")
    lines.append("  Setup slack is the worst of the paths through the cell's output at SS in the func mode, in ps.")
    lines.append(f"  {'net':38s} {COST_HEADER} {'worst':>7s} {'median':>7s} {'untimed':>7s}  main sources")
    everything = []
    for kind in NET_CLASSES:
        names = members.get(kind, [])
        everything += names
        slacks = sorted(value for value in (run.setup.get((name, "Y")) for name in names) if value is not None)
        median = f"{statistics.median(slacks):7.1f}" if slacks else f"{'-':>7s}"
        sources = ", ".join(f"{root} {count}" for root, count in roots[kind].most_common(3))
        lines.append(f"  {kind:38s} {cost_text(names, netlist, areas, power)} {worst(slacks)} {median} "
                     f"{len(names) - len(slacks):7d}  {sources}")
    lines.append(f"  {'all':38s} {cost_text(everything, netlist, areas, power)}")
    missing = [name for name in everything if (name, "Y") not in run.setup]
    if missing:
        raise InputError(f"{len(missing)} rebuffering cells have no row in the pin table, {missing[:5]}")
    return "\n".join(lines) + "\n"


# clock tree power

def clock_section(tile, power, split, activity_rates):
    netlist = tile.netlist
    lines = ["clock tree power"]
    lines.append("  Sink pins are the internal power of the registers' clock pins alone. The timer was run again")
    lines.append("  on sign-off's layout, parasitics, port loads and activity (tile_clock_power.tcl), which")
    lines.append("  gives every instance's power as the power table does, and then once more with the toggle rate")
    lines.append("  of every register pin but CLK set to zero, each pin keeping its duty. The register's internal")
    lines.append("  power in that run is its clock pin's. The rest of the register's power is its output and data")
    lines.append("  pins' internal power, the switching of its output net and leakage.")
    buffers = sorted(name for name in netlist.cells if re.match(r"^(clkbuf|clkload)", name))
    gates = sorted(name for name in netlist.cells if tile.master(name).startswith("ICG"))
    # spare flops have a tied clock and draw leakage alone
    registers = sorted(name for name in split if not name.startswith("spare_"))
    sink = sum(split[name][0] for name in registers)
    scan_in = sum(split[name][1] for name in registers)
    register_total = sum(sum(power[name][1:]) for name in registers)
    rows = [("tree buffers (clkbuf*)", sum(sum(power[name][1:]) for name in buffers), len(buffers)),
            ("clock gates (ICG*)", sum(sum(power[name][1:]) for name in gates), len(gates)),
            ("register clock pins (internal)", sink, len(registers))]
    clock_total = sum(row[1] for row in rows)
    grand = sum(sum(values[1:]) for values in power.values())
    lines.append(f"  {'part':40s} {'cells':>6s} {'mW':>8s} {'share':>6s}")
    for label, watts, count in rows:
        lines.append(f"  {label:40s} {count:6d} {mw(watts):8.3f} {100 * watts / grand:5.1f}%")
    lines.append(f"  {'clock tree with its sink pins':40s} {'':6s} {mw(clock_total):8.3f} {100 * clock_total / grand:5.1f}%")
    lines.append(f"  {'registers without their clock pins':40s} {len(registers):6d} {mw(register_total - sink):8.3f}")
    lines.append(f"  {'of which the scan inputs (internal)':40s} {'':6s} {mw(scan_in):8.4f}")
    lines.append(f"  {'tile':40s} {'':6s} {mw(grand):8.3f}")

    # by gate branch
    clock_edges = activity_rates.get("clk")
    if clock_edges is None:
        raise InputError("the activity has no toggle rate for the port clk")
    branch_buffers = collections.defaultdict(list)
    for name in buffers:
        net = next(iter(netlist.output_nets(name)), None)
        loads = [load for load, _ in netlist.loads.get(net, []) if load is not None]
        branch = None
        for load in loads:
            if tile.is_register(load):
                branch = tile.gate(load)
                break
        if branch is None:
            source = tile.source(tile.single_input(name))[0]
            branch = re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_icg$", "", source)) if source and tile.master(source).startswith("ICG") else "free clock"
        branch_buffers[branch].append(name)
    branch_registers = collections.defaultdict(list)
    for name in registers:
        branch_registers[tile.gate(name)].append(name)
    lines.append("")
    lines.append("  by branch: registers, leaf-level buffers that drive them, the clock pins' internal power and")
    lines.append("  the clocked share of the port's edges (the clock pin's toggle rate over the port's)")
    lines.append(f"  {'branch':26s} {'regs':>5s} {'clocked':>7s} {'buffers':>7s} {'buffer mW':>9s} {'pins mW':>8s}")
    for branch in ["free clock", *GATES, *sorted(set(branch_registers) - set(GATES) - {"free clock"})]:
        names = branch_registers.get(branch, [])
        if not names and not branch_buffers.get(branch):
            continue
        rates = [activity_rates.get(f"{name}.CLK") for name in names]
        rates = [rate for rate in rates if rate is not None]
        clocked = statistics.mean(rates) / clock_edges if rates else 0.0
        lines.append(f"  {branch:26s} {len(names):5d} {clocked:7.3f} {len(branch_buffers.get(branch, [])):7d} "
                     f"{mw(sum(sum(power[name][1:]) for name in branch_buffers.get(branch, []))):9.3f} "
                     f"{mw(sum(split[name][0] for name in names)):8.3f}")
    lines.append("  Buffers count with the branch of the first register they drive. The trunk above the gates")
    lines.append("  counts with the free clock.")
    return "\n".join(lines) + "\n"


# multiplier structure

def multiplier_section(tile, added, areas, power):
    netlist = tile.netlist
    products = sorted(name for name in netlist.cells if name.startswith("products[") and tile.is_register(name))
    if len(products) != 512:
        raise InputError(f"{len(products)} product registers, 512 expected")
    cone = set()
    stack = [tile.pin_net(name, "D") for name in products]
    drivers = set()
    while stack:
        net = stack.pop()
        driver, _ = netlist.driver.get(net, (None, None))
        if driver is None or tile.is_register(driver) or driver in cone:
            continue
        cone.add(driver)
        stack.extend(net for _, net in netlist.input_pins(driver))
    for name in products:
        driver, _ = netlist.driver.get(tile.pin_net(name, "D"), (None, None))
        drivers.add(driver)

    operand_nets = {net for name in netlist.cells if OPERANDS.match(name) and tile.is_register(name)
                    for net in netlist.output_nets(name)}
    kind = {}

    def input_kinds(name):
        found = []
        for _, net in netlist.input_pins(name):
            if net in operand_nets:
                found.append("operand")
                continue
            driver, _ = netlist.driver.get(net, (None, None))
            found.append(classify(driver) if driver in cone else "outside")
        return found

    def classify(name):
        if name in kind:
            return kind[name]
        kind[name] = "compression"
        inputs = input_kinds(name)
        master = tile.master(name)
        if len(inputs) == 1 and inputs[0] in ("operand", "operand tree"):
            result = "operand tree"
        elif len(inputs) == 1 and inputs[0] != "outside":
            result = inputs[0]
        elif ADDERS.match(master):
            result = "compression"
        elif all(item in ("operand", "operand tree", "partial products") for item in inputs) and \
                (not PARITY.match(master) or any(item in ("operand", "operand tree") for item in inputs)):
            result = "partial products"
        else:
            result = "compression"
        kind[name] = result
        return result

    for name in sorted(cone):
        classify(name)

    # the final adder: the cells behind the D pins up to the last counter
    # A one-input cell on a D pin passes the head on to its driver.
    final = set()
    stack = [(name, True) for name in drivers]
    while stack:
        name, head = stack.pop()
        if name in final or name not in cone or kind[name] in ("operand tree", "partial products"):
            continue
        if ADDERS.match(tile.master(name)) and not tile.master(name).startswith("MAJ") and not head:
            continue
        final.add(name)
        inputs = netlist.input_pins(name)
        for _, net in inputs:
            driver, _ = netlist.driver.get(net, (None, None))
            stack.append((driver, head and len(inputs) == 1))
    for name in final:
        kind[name] = "final adder"

    order = ["operand tree", "partial products", "compression", "final adder"]
    labels = {"operand tree": "operand inverters and buffers",
              "partial products": "partial products (digit encoding and selection)",
              "compression": "compression (counters and the gates between)",
              "final adder": "final adder (carry chain to the D pins)"}
    lines = ["multiplier power by stage"]
    lines.append("  The cone is every cell between the product registers' D pins and the operand registers.")
    lines.append("  Operand inverters and buffers have one input, an operand bit. Partial products are cells")
    lines.append("  other than full adders, half adders and majority gates whose inputs are all operand bits or")
    lines.append("  partial products, where an XOR or XNOR must take an operand bit itself (half-adder sums")
    lines.append("  of two partial products are not). The final adder is the D pins' drivers and every cell")
    lines.append("  reached back from them through cells other than full and half adders, partial products and")
    lines.append("  operand trees. Compression is the rest. A one-input cell takes the stage of its driver.")
    lines.append(f"  {'stage':50s} {COST_HEADER} {'added':>6s} {'per MAC mW':>10s}")
    everything = []
    for stage in order:
        names = sorted(name for name in cone if kind[name] == stage)
        everything += names
        _, parts = cost(names, netlist, areas, power)
        lines.append(f"  {labels[stage]:50s} {cost_text(names, netlist, areas, power)} "
                     f"{sum(name in added for name in names):6d} {mw(sum(parts)) / 32:10.4f}")
    lines.append(f"  {'product registers':50s} {cost_text(products, netlist, areas, power)} {0:6d} "
                 f"{mw(sum(cost(products, netlist, areas, power)[1])) / 32:10.4f}")
    lines.append(f"  {'all':50s} {cost_text(everything + products, netlist, areas, power)}")
    types = collections.Counter(re.sub(r"x\w*_ASAP7.*", "", tile.master(name)) for name in cone
                                if kind[name] == "compression")
    lines.append(f"  compression cells by type: " + ", ".join(f"{cell} {count}" for cell, count in types.most_common(6)))
    unit = {name for name, value in tile.level.unit.items() if value == "multipliers"}
    ours = cone | set(products)
    only_cone = ours - unit
    only_unit = unit - ours

    def watts(names):
        return mw(sum(sum(power[name][1:]) for name in names))

    def largest(names, key):
        return ", ".join(f"{label} {count}" for label, count in collections.Counter(map(key, names)).most_common(3))

    lines.append(f"  The power breakdown's multiplier unit holds {len(unit)} cells and {watts(unit):.3f} mW. Of the")
    lines.append(f"  cone, {len(only_cone)} cells ({watts(only_cone):.3f} mW) are in other units there "
                 f"({largest(only_cone, lambda name: tile.level.unit[name])}), and")
    lines.append(f"  the unit holds {len(only_unit)} cells ({watts(only_unit):.3f} mW) outside the cone "
                 f"({largest(only_unit, lambda name: group(name) if tile.is_register(name) else tile.level.kind[name][1] or tile.level.kind[name][0])}).")
    return "\n".join(lines) + "\n"


# layout-added cells by cause

def cause_section(tile, added, areas, power, stages):
    netlist = tile.netlist
    members = collections.defaultdict(list)
    for name in added:
        members[repair_of(name)].append(name)
    cts, route = stages
    lines = ["layout-added cells by cause"]
    lines.append("  Stage tells where each cell first appears: in the clock tree stage's layout (cts.def), in")
    lines.append("  the routed one (route.def), or after it.")
    lines.append(f"  {'cause':36s} {COST_HEADER} {'cts':>6s} {'route':>6s} {'later':>6s}")
    for repair, names in sorted(members.items(), key=lambda item: -len(item[1])):
        at_cts = sum(name in cts for name in names)
        at_route = sum(name in route and name not in cts for name in names)
        lines.append(f"  {repair:36s} {cost_text(names, netlist, areas, power)} {at_cts:6d} {at_route:6d} "
                     f"{len(names) - at_cts - at_route:6d}")
    lines.append(f"  {'all':36s} {cost_text(sorted(added), netlist, areas, power)}")
    return "\n".join(lines) + "\n"


# where each hold cell's chain of buffers starts and ends
def hold_chains(tile, added):
    netlist = tile.netlist
    chains = {}
    for name in (name for name in added if repair_of(name) == "hold"):
        source, pin = tile.source(tile.single_input(name))
        start = f"{source}/{pin}" if source else pin
        current = name
        for _ in range(100):
            loads = netlist.loads.get(next(iter(netlist.output_nets(current))), [])
            if len(loads) != 1 or loads[0][0] is None or tile.is_register(loads[0][0]) or \
                    len(netlist.input_pins(loads[0][0])) != 1:
                break
            current = loads[0][0]
        load = loads[0] if loads else (None, "")
        end = f"{load[0]}/{load[1]}" if load[0] else load[1]
        chains[name] = (start, end)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the tile")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the tile")
    parser.add_argument("--route", required=True, help="the tile's layout folder, with cts.def and route.def")
    parser.add_argument("--lef", required=True, nargs="+", help="cell LEF files")
    parser.add_argument("--paths", required=True, help="prefix of the tile_paths.tcl tables")
    parser.add_argument("--clock-power", required=True, help="table of tile_clock_power.tcl")
    parser.add_argument("--hold-margin", type=float, default=5.0, help="the layout's hold margin, ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        report_json = read_json(os.path.join(arguments.signoff, "report.json"))
        power = read_power(os.path.join(arguments.signoff, "power", "instances.tsv"))
        activity_rates = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
        netlist = Netlist(os.path.join(arguments.signoff, "layout", "final.v"))
        synthesized = synthesized_names([arguments.synth])
        level = Level(netlist, synthesized)
        tile = Tile(netlist, level)
        areas = lef_areas(arguments.lef)
        added, spare = added_cells(synthesized, netlist.cells)

        missing = sorted(set(netlist.cells) - set(power))
        if missing:
            raise InputError(f"{len(missing)} cells of the netlist are not in the power table, {missing[:5]}")
        unknown = sorted({values[0] for values in power.values()} - set(areas))
        if unknown:
            raise InputError(f"{len(unknown)} masters are in no LEF, {unknown[:5]}")
        cell_area = sum(areas[values[0]] for values in power.values() if not re.match(r"^(TAPCELL|FILLER|DECAP)", values[0]))
        reported = figure(report_json, "report.json", "cell_area_um2")
        if abs(cell_area - reported) > 0.01:
            raise InputError(f"the LEF areas sum to {cell_area:.3f} um2, report.json gives {reported:.3f} um2")
        total = sum(sum(values[1:]) for values in power.values())
        reported = figure(report_json, "report.json", "power_mw")
        if abs(mw(total) - reported) > 1e-6 * reported:
            raise InputError(f"the power table sums to {mw(total):.6f} mW, report.json gives {reported:.6f} mW")

        stages = tuple(read_components(os.path.join(arguments.route, name)) for name in ("cts.def", "route.def"))
        runs = {(mode, corner): Run(arguments.paths, mode, corner) for mode in MODES for corner in CORNERS}
        split = read_clock_power(arguments.clock_power, power)

        chains = hold_chains(tile, added)

        sections = [f"causes of the tile's layout cells and power, generated by scripts/tile_causes.py",
                     f"sign-off output {arguments.signoff}",
                     f"synthesized netlist {arguments.synth}, layout folder {arguments.route}",
                     f"timing tables {arguments.paths}_*, clock power table {arguments.clock_power}",
                     f"tile power {mw(total):.3f} mW at TT, cell area {cell_area:.2f} um2 without taps and fill, "
                     f"{len(added)} cells added by layout, {len(spare)} spares apart",
                     ""]
        sections.append(cause_section(tile, added, areas, power, stages))
        text, facts = hold_section(tile, runs, added, areas, power, arguments.hold_margin, chains, stages)
        sections.append(text)
        sections.append(scan_section(tile, runs, facts, tile.scan_hops()))
        sections.append(rebuffer_section(tile, runs, added, areas, power))
        sections.append(clock_section(tile, power, split, activity_rates))
        sections.append(multiplier_section(tile, added, areas, power))
    except InputError as error:
        if os.path.exists(arguments.report):
            os.remove(arguments.report)
        sys.exit(f"tile causes: FAIL {error}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(sections))
    print(f"tile causes: PASS {len(added)} added cells, written to {arguments.report}")


if __name__ == "__main__":
    main()
