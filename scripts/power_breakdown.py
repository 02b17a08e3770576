#!/usr/bin/env python3
"""Power of one signed-off level by cell class and by unit, and the clock gating
of its register groups, from sign-off's power table and activity."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.S | re.X)

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "drain_data", "scan_out"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = {}
        self.widths = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self._read()

    def _fail(self, position, text):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {text}")

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                self._fail(match.start(), f"unparsed character {match.group()!r}")
            yield "name" if kind == "escaped" else kind, match.group(kind), match.start()
        yield "end", "", len(self.text)

    def _read(self):
        try:
            with open(self.path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")
        self.tokens = list(self._tokens())
        self.at = 0
        while self._peek()[0] != "end":
            self._statement()
        if self.module is None:
            raise InputError(f"{self.path} holds no module")
        del self.text, self.tokens
        self._connect()

    def _peek(self):
        return self.tokens[self.at]

    def _take(self, value=None, kind=None):
        token = self.tokens[self.at]
        if token[0] == "end":
            self._fail(token[2], "unexpected end of the file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self._fail(token[2], f"expected {value or kind}, found {token[1]!r}")
        self.at += 1
        return token[1]

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._take("[")
        high = int(self._take(kind="number"))
        self._take(":")
        low = int(self._take(kind="number"))
        self._take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def _statement(self):
        kind, word, position = self._peek()
        if kind != "name":
            self._fail(position, f"unparsed statement at {word!r}")
        if word == "module":
            if self.module is not None:
                self._fail(position, "a second module; a flat netlist is expected")
            self._take()
            self.module = self._take(kind="name")
            self._take("(")
            while self._peek()[1] != ")":
                self._take()
            self._take(")")
            self._take(";")
        elif word == "endmodule":
            self._take()
        elif word in ("input", "output", "inout", "wire"):
            self._take()
            bits = self._range()
            while True:
                name = self._take(kind="name")
                if bits is not None:
                    self.widths[name] = bits
                if word != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                        self.ports[bit] = word
                if self._peek()[1] != ",":
                    break
                self._take(",")
            self._take(";")
        elif word == "assign":
            self._take()
            left = self._expression()
            self._take("=")
            right = self._expression()
            self._take(";")
            if len(left) != len(right):
                self._fail(position, "assign with unequal widths")
            for target, source in zip(left, right):
                if self.ports.get(target) != "output":
                    self._fail(position, f"assign to {target}, which is no output port")
                self.loads[source].append((None, target))
        else:
            master = self._take()
            name = self._take(kind="name")
            if name in self.cells:
                self._fail(position, f"instance {name} twice")
            self._take("(")
            pins = {}
            while self._peek()[1] == ".":
                self._take(".")
                pin = self._take(kind="name")
                self._take("(")
                bits = self._expression() if self._peek()[1] != ")" else []
                self._take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if self._peek()[1] == ",":
                    self._take(",")
            self._take(")")
            self._take(";")
            self.cells[name] = (master, pins)

    def _expression(self):
        if self._peek()[1] == "{":
            self._take("{")
            bits = self._expression()
            while self._peek()[1] == ",":
                self._take(",")
                bits += self._expression()
            self._take("}")
            return bits
        kind, word, position = self._peek()
        if kind == "number":
            self._take()
            return [None] * max(1, int(word.split("'")[0]) if "'" in word else 1)
        name = self._take(kind="name")
        if self._peek()[1] == "[":
            self._take("[")
            index = self._take(kind="number")
            self._take("]")
            return [f"{name}[{index}]"]
        if name in self.widths:
            return [f"{name}[{index}]" for index in self.widths[name]]
        return [name]

    def _connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(pin):
                    if net in self.driver:
                        raise InputError(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        return [net for pin, net in self.cells[name][1].items() if net is not None and is_output(pin)]

    def input_pins(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if net is not None and not is_output(pin)]


def is_output(pin):
    return re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS


# sign-off tables

def read_power(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{path}:{number}: total {total} W is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        lines = stream.read().split("\n")
    # the closing loop applies the table in the timer and holds no figures
    body = len(lines)
    for number, line in enumerate(lines):
        if line.startswith("foreach "):
            body = number
            break
    tail = "\n".join(lines[body:])
    if "::so::activity(" in tail.replace("::so::activity($name)", "") or tail.count("{") != tail.count("}"):
        raise InputError(f"{path}:{body + 1}: unparsed code after the activity table")
    for number, line in enumerate(lines[:body], 1):
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line.strip()[:100]!r}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not rates:
        raise InputError(f"{path} holds no activity")
    return rates


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")


def figure(report, path, name):
    try:
        value = report["figures"][name]
    except (KeyError, TypeError):
        raise InputError(f"{path} has no figure {name}")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: figure {name} is no number")
    return float(value)


# classes and units

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload)")
ADDED = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|hold|port_buffer_|input|output|wgt_tree_|split|wire|"
                   r"remap|delay|gate_clone|bridge|cure_hold|cure_noise|quiet_)")
SPARE = re.compile(r"^spare_")

CLASSES = [
    ("clock", "clock network"),
    ("register", "registers"),
    ("logic", "combinational logic from synthesis"),
    ("added", "repeaters and buffers added by layout"),
    ("sram", "SRAM macros"),
    ("tile", "hardened tiles (own run, not in this table)"),
    ("spare", "spare cells"),
    ("physical", "taps, fill and decaps"),
]

TOP_UNITS = [
    ("ring stops", r"^u_c?cw_stop\."),
    ("shard buffers and SRAM interface", r"^u_c?cw_buf\.|^clkbuf_sram_"),
    ("feeders and weight broadcast", r"^u_feeder\.|^wgt_tree_"),
    ("drain", r"^u_drain\."),
    ("sequencer", r"^u_seq\."),
    ("register ring", r"^u_cfg\."),
    ("other", None),
]

# ports and tile pins that end a path, by the unit that uses them
TOP_PORTS = [
    ("ring stops", r"^c?cw_"),
    ("feeders and weight broadcast", r"^wgt_|^u_tile\d+\.feed_"),
    ("drain", r"^res_|^u_tile\d+\.drain_(read|addr)"),
    ("register ring", r"^cfg_"),
]

TILE_UNITS = [
    ("operand registers", r"^input_"),
    ("multipliers", r"^product"),
    ("accumulator bank", r"^(accums|g_token\[\d+\]\.g_out\[\d+\]\.accum_(low|high))\["),
    ("shadow bank", r"^g_shadow\.shadow\["),
    ("drain register", r"^drain_data\["),
    ("clock tree", None),
    ("other", None),
]

TILE_PORTS = [
    ("drain register", r"^drain_data\["),
]


def synthesized_names(paths):
    names = set()
    for path in paths:
        names.update(Netlist(path).cells)
    return names


class Level:
    def __init__(self, netlist, synthesized):
        self.netlist = netlist
        self.cells = netlist.cells
        self.is_top = any(master.startswith("age_tile") for master, _ in self.cells.values())
        self.units = TOP_UNITS if self.is_top else TILE_UNITS
        self.ports = TOP_PORTS if self.is_top else TILE_PORTS
        self.synthesized = synthesized
        self.kind = {name: self._kind(name, master) for name, (master, _) in self.cells.items()}
        unknown = sorted(name for name, kind in self.kind.items() if kind[0] is None)
        if unknown:
            raise InputError(f"{len(unknown)} cells are neither synthesized nor of a known layout naming, "
                             f"{', '.join(unknown[:5])}")
        self.end_cache = {}
        self.end_unit_cache = {}
        self.unit = {}
        self.mixed = {}
        for name in self.cells:
            self.unit[name] = self._unit(name)

    # (class, subclass) of one cell
    def _kind(self, name, master):
        if PHYSICAL.match(master):
            return "physical", ""
        if master.startswith("fakeram"):
            return "sram", ""
        if master.startswith("age_tile"):
            return "tile", ""
        if SPARE.match(name):
            return "spare", ""
        if name.startswith("clkbuf_sram_"):
            return "clock", "SRAM clock buffers (clkbuf_sram_*)"
        if CLOCK_BUFFER.match(name):
            return "clock", "clock tree buffers (clkbuf*, clkload*)"
        if master.startswith("ICG"):
            return "clock", "clock gates (ICG*)"
        if SEQUENTIAL.match(master):
            return "register", ""
        if self.is_synthesized(name):
            return "logic", ""
        added = ADDED.match(name)
        if added:
            return "added", added.group(1).rstrip("_") + "*"
        # repair splits a tie cell into copies named after it with a number added
        base = re.sub(r"_\d+$", "", name)
        if base != name and base in self.synthesized:
            return "added", "copies of synthesized cells"
        return None, ""

    def is_synthesized(self, name):
        if name in self.synthesized:
            return True
        # the functional ECO names the cells of its cone after their synthesized twin
        eco = re.match(r"^eco_(\d+)$", name)
        return bool(eco) and f"_{eco.group(1)}_" in self.synthesized

    def name_unit(self, name):
        for unit, pattern in self.units:
            if pattern and re.search(pattern, name):
                return unit
        return None

    def port_unit(self, name):
        for unit, pattern in self.ports:
            if re.search(pattern, name):
                return unit
        return "other"

    def boundary(self, name):
        return self.kind[name][0] in ("register", "sram", "tile", "physical") or \
            self.cells[name][0].startswith("ICG")

    # the unit that an input pin of a boundary cell, or a port, belongs to
    def end_unit(self, name, pin):
        if name is None:
            return self.port_unit(pin)
        master = self.cells[name][0]
        if master.startswith("age_tile"):
            return self.port_unit(name + "." + re.sub(r"\[.*", "", pin))
        if master.startswith("ICG"):
            return self.gate_unit(name)
        return self.name_unit(name) or "other"

    # a clock gate ends logic in the unit of the registers it clocks
    def gate_unit(self, name):
        if name in self.end_unit_cache:
            return self.end_unit_cache[name]
        if self.is_top:
            unit = self.name_unit(name) or "other"
        else:
            counts = collections.Counter()
            stack = list(self.netlist.output_nets(name))
            seen = set()
            while stack:
                net = stack.pop()
                for load, pin in self.netlist.loads.get(net, []):
                    if load is None or load in seen:
                        continue
                    seen.add(load)
                    if self.boundary(load):
                        if not self.cells[load][0].startswith("ICG"):
                            counts[self.name_unit(load) or "other"] += 1
                    else:
                        stack.extend(self.netlist.output_nets(load))
            unit = self.pick(counts, name)
        self.end_unit_cache[name] = unit
        return unit

    # first boundary pins reached forward from a cell through logic and buffers
    def ends(self, name):
        if name in self.end_cache:
            return self.end_cache[name]
        stack = [name]
        state = {}
        while stack:
            current = stack[-1]
            if current in self.end_cache:
                stack.pop()
                continue
            if state.get(current) is None:
                state[current] = "open"
                for net in self.netlist.output_nets(current):
                    for load, pin in self.netlist.loads.get(net, []):
                        if load is not None and not self.boundary(load) and load not in self.end_cache \
                                and state.get(load) is None:
                            stack.append(load)
                continue
            stack.pop()
            if state[current] == "done":
                continue
            state[current] = "done"
            found = set()
            for net in self.netlist.output_nets(current):
                for load, pin in self.netlist.loads.get(net, []):
                    if load is None or self.boundary(load):
                        found.add((load, pin if load is None or self.cells[load][0].startswith("age_tile") else ""))
                    elif load in self.end_cache:
                        found |= self.end_cache[load]
            self.end_cache[current] = frozenset(found)
        return self.end_cache[name]

    def pick(self, counts, name):
        if not counts:
            return "other"
        order = [unit for unit, _ in self.units]
        best = max(counts.values())
        if len(counts) > 1:
            self.mixed[name] = tuple(unit for unit in order if unit in counts)
        return min((unit for unit, count in counts.items() if count == best), key=order.index)

    def forward_unit(self, name):
        counts = collections.Counter(self.end_unit(load, pin) for load, pin in self.ends(name))
        return self.pick(counts, name)

    def _unit(self, name):
        kind = self.kind[name][0]
        master = self.cells[name][0]
        if kind in ("physical", "tile", "spare"):
            return "other"
        if not self.is_top and kind == "clock":
            return "clock tree"
        fixed = self.name_unit(name)
        if kind in ("register", "sram") or master.startswith("ICG") or fixed:
            return fixed or "other"
        if kind == "logic":
            return self.forward_unit(name)
        inputs = self.netlist.input_pins(name)
        if len(inputs) != 1:
            return self.forward_unit(name)
        # a buffer chain goes to its start, or to its end where it starts at a port
        seen = set()
        current = name
        while True:
            seen.add(current)
            inputs = self.netlist.input_pins(current)
            if len(inputs) != 1:
                return self.unit.get(current) or self.forward_unit(current)
            source, pin = self.netlist.driver.get(inputs[0][1], (None, None))
            if source is None or self.cells[source][0].startswith("age_tile"):
                return self.forward_unit(name)
            if source in seen:
                return self.forward_unit(name)
            source_kind = self.kind[source][0]
            if source_kind in ("added", "clock") and not self.cells[source][0].startswith("ICG"):
                current = source
                continue
            if source_kind == "logic":
                return self.unit.get(source) or self.forward_unit(source)
            return self.name_unit(source) or "other"

    # the port or clock that a register's clock pin comes from
    def clock_source(self, net):
        for _ in range(100):
            source, pin = self.netlist.driver.get(net, (None, None))
            if source is None:
                return pin
            pins = dict(self.netlist.input_pins(source))
            master = self.cells[source][0]
            net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
            if net is None:
                return "?"
        return "?"


# report

def mw(watts):
    return watts * 1e3


def class_table(level, power):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage) in power.items():
        kind, subclass = level.kind.get(name, ("physical", ""))
        for key in [(kind, ""), (kind, subclass)] if subclass else [(kind, "")]:
            row = rows[key]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
    return rows


def write_report(arguments, level, power, activity, report_json, tile_json):
    lines = []
    total = [sum(values[index] for values in power.values()) for index in (1, 2, 3)]
    grand = sum(total)
    name = report_json.get("top", "?")

    run = next((item.get("text", "") for item in report_json.get("checks", {}).get("power", {}).get("items", [])
                if item.get("name") == "total"), "")
    lines.append(f"power of {name}, generated by scripts/power_breakdown.py")
    lines.append(f"sign-off output {arguments.signoff}")
    lines.append(f"synthesized netlists {' '.join(arguments.synth)}")
    if run:
        lines.append(f"sign-off's power check: {run}")
    lines.append("Figures are in mW, and each total is internal + switching + leakage power.")
    lines.append("")

    # by class
    rows = class_table(level, power)
    lines.append("by class")
    lines.append(f"  {'class':52s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    checked = [0, 0.0, 0.0, 0.0]
    for kind, label in CLASSES:
        row = rows.get((kind, ""))
        if not row:
            continue
        for index in range(4):
            checked[index] += row[index]
        lines.append(f"  {label:52s} {row[0]:7d} {mw(row[1]):9.3f} {mw(row[2]):9.3f} {mw(row[3]):9.3f} "
                     f"{mw(sum(row[1:])):9.3f} {100 * sum(row[1:]) / grand:5.1f}%")
        subclasses = sorted(((sub, values) for (owner, sub), values in rows.items() if owner == kind and sub),
                            key=lambda item: -sum(item[1][1:]))
        for sub, values in subclasses:
            lines.append(f"    {sub:50s} {values[0]:7d} {mw(values[1]):9.3f} {mw(values[2]):9.3f} "
                         f"{mw(values[3]):9.3f} {mw(sum(values[1:])):9.3f} {100 * sum(values[1:]) / grand:5.1f}%")
    lines.append(f"  {'total':52s} {checked[0]:7d} {mw(checked[1]):9.3f} {mw(checked[2]):9.3f} {mw(checked[3]):9.3f} "
                 f"{mw(sum(checked[1:])):9.3f}")
    if checked[0] != len(power) or abs(sum(checked[1:]) - grand) > 1e-9 * grand:
        raise InputError(f"the classes hold {checked[0]} cells and {mw(sum(checked[1:])):.6f} mW, "
                         f"the power table {len(power)} cells and {mw(grand):.6f} mW")
    lines.append(f"  sum of instances.tsv {mw(grand):.3f} mW in {len(power)} instances, equal to the classes")
    lines.append("")

    # against the report's figures
    for key, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
        value = figure(report_json, arguments.report_json, key)
        if abs(value - mw(total[index])) > 1e-6 * max(value, 1.0):
            raise InputError(f"{key} is {value:.6f} in report.json, the power table sums to {mw(total[index]):.6f}")

    # by unit
    unit_names = [unit for unit, _ in level.units]
    columns = ["clock", "register", "logic", "added", "sram"]
    units = {unit: collections.defaultdict(float) for unit in unit_names}
    counts = collections.Counter()
    for cell, (master, internal, switching, leakage) in power.items():
        if cell not in level.kind:
            continue
        unit = level.unit[cell]
        kind = level.kind[cell][0]
        counts[unit] += kind != "physical"
        if kind in columns:
            units[unit][kind] += internal + switching
        units[unit]["leakage"] += leakage
        units[unit]["total"] += internal + switching + leakage
    unit_total = sum(values["total"] for values in units.values())
    if abs(unit_total - grand) > 1e-9 * grand:
        raise InputError(f"the units hold {mw(unit_total):.6f} mW, the power table {mw(grand):.6f} mW")
    lines.append("by unit (dynamic power of each class, leakage of all classes apart)")
    header = f"  {'unit':34s} {'cells':>7s} {'clock':>8s} {'regs':>8s} {'logic':>8s} {'added':>8s} {'SRAM':>8s} " \
             f"{'leakage':>8s} {'total':>8s} {'share':>6s}"
    lines.append(header)
    for unit in unit_names:
        values = units[unit]
        if not counts[unit] and not values["total"]:
            continue
        lines.append(f"  {unit:34s} {counts[unit]:7d} " +
                     " ".join(f"{mw(values[column]):8.3f}" for column in columns + ["leakage", "total"]) +
                     f" {100 * values['total'] / grand:5.1f}%")
    lines.append(f"  {'total':34s} {sum(counts.values()):7d} " +
                 " ".join(f"{mw(sum(units[unit][column] for unit in unit_names)):8.3f}"
                          for column in columns + ["leakage", "total"]))
    mixed = collections.defaultdict(lambda: [0, 0.0])
    for cell, reached in level.mixed.items():
        mixed[reached][0] += 1
        mixed[reached][1] += sum(power[cell][1:]) if cell in power else 0.0
    lines.append(f"  {len(level.mixed)} cells reach more than one unit and went to the unit with the most end pins,")
    lines.append("  or to the first of those listed here where the ends are even. The most common mixes:")
    for reached, (count, watts) in sorted(mixed.items(), key=lambda item: -item[1][1])[:6]:
        lines.append(f"    {count:6d} cells {mw(watts):8.3f} mW  {', '.join(reached)}")
    lines.append("  Synthesized logic goes to the unit of the first registers, SRAM or ports that its output")
    lines.append("  reaches. A buffer chain added by layout goes to the unit of the cell that drives it, or of")
    lines.append("  its ends where a port drives it.")
    if level.is_top:
        lines.append("  The tiles appear with no power here. Their power comes from their own run.")
    lines.append("")

    # top's own share
    if level.is_top:
        tiles = sorted(cell for cell, kind in level.kind.items() if kind[0] == "tile")
        tile_mw = figure(tile_json, arguments.tile_report, "power_mw")
        total_mw = figure(report_json, arguments.report_json, "power_mw")
        try:
            with open(arguments.limits, "rb") as stream:
                limits = tomllib.load(stream)
        except OSError as error:
            raise InputError(f"cannot read {arguments.limits}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{arguments.limits}: {error}")
        allowance = limits.get("power", {}).get("macro_mw", {})
        macros = collections.Counter(master for master, *_ in power.values() if master in allowance)
        added_mw = sum(allowance[master] * count for master, count in macros.items())
        own_mw = total_mw - len(tiles) * tile_mw - added_mw
        lines.append("top's own share")
        share = [("total of the top (report.json power_mw)", total_mw),
                 (f"tiles, {len(tiles)} x {tile_mw:.3f} mW (the tile's report.json)", -len(tiles) * tile_mw)]
        share += [(f"{master}, {count} x {allowance[master]:.1f} mW (power.macro_mw)", -allowance[master] * count)
                  for master, count in sorted(macros.items())]
        share.append(("own share", own_mw))
        sram_liberty = mw(sum(sum(values[1:]) for values in power.values() if values[0].startswith("fakeram")))
        share.append(("of which the SRAMs' Liberty power", sram_liberty))
        share.append(("own share without the SRAMs' Liberty power", own_mw - sram_liberty))
        share.append(("sum of instances.tsv", mw(grand)))
        for label, value in share:
            lines.append(f"  {label:52s} {value:9.3f} mW")
        if abs(own_mw - mw(grand)) > 0.001:
            raise InputError(f"the own share {own_mw:.4f} mW differs from the power table's {mw(grand):.4f} mW")
        lines.append("  The own share and the power table agree within 1 uW.")
        lines.append("")

    # clock gating
    if "clk" not in activity:
        raise InputError(f"{arguments.activity} has no toggle rate for the port clk")
    groups = collections.defaultdict(list)
    spare_registers = 0
    for cell, (master, _) in level.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        # spare flops have their clock tied off and take no part
        if SPARE.match(cell):
            spare_registers += 1
            continue
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", cell))
        clock_pin = f"{cell}.CLK"
        output = next((f"{cell}.{pin}" for pin in ("Q", "QN") if f"{cell}.{pin}" in activity), None)
        if clock_pin not in activity or output is None:
            raise InputError(f"{arguments.activity} has no toggle rate for {clock_pin} or the output of {cell}")
        source = level.clock_source(dict(level.netlist.input_pins(cell)).get("CLK"))
        groups[group].append((activity[clock_pin] / 2, activity[output], source, power[cell][1]))
    compute_edges = activity["clk"] / 2
    lines.append("clock gating by register group")
    lines.append(f"  {spare_registers} spare registers with a tied clock are left out.")
    lines.append(f"  The compute clock (port clk) has {compute_edges:.4e} rising edges per second. Edges are")
    lines.append("  rising edges per second at the registers' clock pins (toggle rate / 2), and clocked is their")
    lines.append("  share of the edges of the clock port that drives them. Change is the output toggle rate")
    lines.append("  per clocked edge, 0.5 for a register that takes new random data on every clocked edge.")
    lines.append(f"  {'group':40s} {'regs':>5s} {'clock':>7s} {'edges/s':>9s} {'port/s':>9s} {'clocked':>7s} "
                 f"{'change':>6s} {'max':>6s} {'held':>5s} {'held>=':>6s}")
    wasteful = []
    for group in sorted(groups):
        members = groups[group]
        sources = sorted({member[2] for member in members})
        source = sources[0] if len(sources) == 1 else "mixed"
        if source not in activity:
            raise InputError(f"register group {group} is clocked from {source}, which has no toggle rate")
        domain = activity[source] / 2
        edges = sum(member[0] for member in members) / len(members)
        ratios = [member[1] / member[0] for member in members if member[0] > 0]
        clocked = edges / domain if domain else 0.0
        text = f"  {group:40s} {len(members):5d} {source:>7s} {edges:9.3e} {domain:9.3e} {clocked:7.3f} "
        if not ratios:
            lines.append(text + f"{'-':>6s} {'-':>6s} {'-':>5s} {'-':>6s}")
            continue
        bound = max(0.0, 1 - sum(ratios))
        held = max(bound, 1 - 2 * max(ratios))
        lines.append(text + f"{sum(ratios) / len(ratios):6.3f} {max(ratios):6.3f} {held:5.2f} {bound:6.2f}")
        if held >= 0.5:
            internal = sum(member[3] for member in members)
            wasteful.append((internal * held, group, len(members), clocked, max(ratios), held, bound, internal))
    lines.append("")
    lines.append("groups clocked in cycles where their data do not change")
    lines.append("  An edge that changes no bit of a group clocks it for nothing. The edges on which any bit")
    lines.append("  changes are at most the sum of the changes of all bits, so at least held>= = 1 - that sum")
    lines.append("  of the clocked edges change nothing, whatever the data. Where the data are random, each bit")
    lines.append("  changes on half of the edges that load new data, so about 2 x max of the edges load and")
    lines.append("  1 - 2 x max are clocked with the data unchanged. That, or held>= where it is larger, is held,")
    lines.append("  an estimate for counters and flags. Groups with held of 0.5 or more are listed by the internal power of their")
    lines.append("  registers times held, an estimate of the power spent clocking them for nothing.")
    lines.append(f"  {'group':40s} {'regs':>5s} {'clocked':>7s} {'max':>6s} {'held':>5s} {'held>=':>6s} "
                 f"{'internal mW':>11s} {'held mW':>8s}")
    for wasted, group, count, clocked, top_ratio, held, bound, internal in sorted(wasteful, reverse=True):
        lines.append(f"  {group:40s} {count:5d} {clocked:7.3f} {top_ratio:6.3f} {held:5.2f} {bound:6.2f} "
                     f"{mw(internal):11.4f} {mw(wasted):8.4f}")
    if wasteful:
        lines.append(f"  {'total':40s} {sum(item[2] for item in wasteful):5d} {'':7s} {'':6s} {'':5s} {'':6s} "
                     f"{mw(sum(item[7] for item in wasteful)):11.4f} {mw(sum(item[0] for item in wasteful)):8.4f}")
    else:
        lines.append("  none")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one level")
    parser.add_argument("--synth", required=True, nargs="+", help="synthesized netlists the layout comes from")
    parser.add_argument("--tile-report", help="the tile's report.json, for the top")
    parser.add_argument("--limits", help="the top's limits with power.macro_mw, for the top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.report_json = os.path.join(arguments.signoff, "report.json")
    arguments.activity = os.path.join(arguments.signoff, "activity", "activity.tcl")

    try:
        report_json = read_json(arguments.report_json)
        power = read_power(os.path.join(arguments.signoff, "power", "instances.tsv"))
        activity = read_activity(arguments.activity)
        netlist = Netlist(os.path.join(arguments.signoff, "layout", "final.v"))
        level = Level(netlist, synthesized_names(arguments.synth))

        missing = sorted(set(netlist.cells) - set(power))
        if missing:
            raise InputError(f"{len(missing)} cells of the netlist are not in the power table, {', '.join(missing[:5])}")
        extra = sorted(name for name, (master, *_) in power.items() if name not in netlist.cells and not PHYSICAL.match(master))
        if extra:
            raise InputError(f"{len(extra)} cells of the power table are not in the netlist, {', '.join(extra[:5])}")

        tile_json = None
        if level.is_top:
            if not arguments.tile_report or not arguments.limits:
                raise InputError("the top needs --tile-report and --limits")
            tile_json = read_json(arguments.tile_report)
        text = write_report(arguments, level, power, activity, report_json, tile_json)
    except InputError as error:
        if os.path.exists(arguments.report):
            os.remove(arguments.report)
        sys.exit(f"power breakdown: FAIL {error}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write(text)
    total = sum(sum(values[1:]) for values in power.values())
    print(f"power breakdown: PASS {report_json.get('top', '?')} {mw(total):.3f} mW in {len(power)} instances, "
          f"written to {arguments.report}")


if __name__ == "__main__":
    main()
