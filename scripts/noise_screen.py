#!/usr/bin/env python3
import argparse
import gzip
import heapq
import math
import re
import shutil
import sys
from pathlib import Path

GROUPS = {
    "age_top": ["async_reset", "sync_reset", "scan_en", "gate_enable", "sram_enable", "sync_input", "clock"],
    "age_tile": ["sync_reset", "scan_en", "gate_enable", "clock"],
}
GROUP_TITLES = {
    "async_reset": "resets into their synchronizers",
    "sync_reset": "synchronized resets",
    "scan_en": "scan enable",
    "gate_enable": "clock gate enables",
    "sram_enable": "SRAM ce_in and we_in",
    "sync_input": "synchronizer inputs",
    "clock": "clock nets",
}
NEIGHBOUR_COLUMNS = ["net", "driver", "kind", "slew_func", "slew_shift"]
VICTIM_COLUMNS = ["net", "groups", "driver", "cell", "input_slews", "pin_cap", "loads"]
TILE_PIN_COLUMNS = ["pin", "net", "driver", "cell", "input_slews", "pin_cap", "wire_cap", "slew_func", "slew_shift"]


class ScreenError(Exception):
    pass


def read_tsv(path, columns):
    if not path.is_file():
        raise ScreenError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise ScreenError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ScreenError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for key in ("net", "driver", "pin"):
            if key in row:
                row[key] = unescape(row[key])
        rows.append(row)
    return rows


def read_session(path):
    if not path.is_file():
        raise ScreenError(f"{path} is missing")
    session = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        session[key] = value
    for key in ("level", "corner", "port_cell", "libraries", "couplings"):
        if key not in session:
            raise ScreenError(f"{path}: no {key}")
    return session


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ScreenError(f"{where}: '{text}' is not a number") from None


# net totals and their couplings part by part
def read_couplings(path):
    if not path.is_file():
        raise ScreenError(f"{path} is missing")
    nets = {}
    net = neighbour = None
    net_line = re.compile(r"Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$")
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := net_line.match(line):
            net = {"total": float(match[2]), "coupled": float(match[3]), "unnamed": float(match[4]), "neighbours": {}}
            nets[unescape(match[1])] = net
            neighbour = None
        elif net and (match := re.fullmatch(r"  (\S+) ([0-9.]+)", line)):
            neighbour = {"cap": float(match[2]), "parts": []}
            net["neighbours"][unescape(match[1])] = neighbour
        elif neighbour and (match := re.fullmatch(r"    (\S+) (\S+) ([0-9.]+)", line)):
            neighbour["parts"].append((unescape(match[1]), float(match[3])))
        else:
            raise ScreenError(f"{path}:{number_}: unparsed line '{line}'")

    # the parts must add up to each pair, and the pairs to the net's coupling
    for name, net in nets.items():
        pair_sum = 0.0
        for other, neighbour in net["neighbours"].items():
            part_sum = sum(cap for _, cap in neighbour["parts"])
            if abs(part_sum - neighbour["cap"]) > 2e-6 * (len(neighbour["parts"]) + 1):
                raise ScreenError(f"{path}: parts of {name} to {other} add up to {part_sum:.6f} fF, not {neighbour['cap']:.6f}")
            pair_sum += neighbour["cap"]
        if abs(pair_sum - net["coupled"]) > 2e-6 * (len(net["neighbours"]) + 1) + 1e-5:
            raise ScreenError(f"{path}: couplings of {name} add up to {pair_sum:.6f} fF, not {net['coupled']:.6f}")
    return nets


# each net's resistor network, its nodes named as in the coupling report
def read_spef(path):
    if not path.is_file():
        raise ScreenError(f"{path} is missing")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*C_UNIT":
            cap_scale = float(words[1]) * units[words[2].upper()]
        elif key == "*R_UNIT":
            res_scale = float(words[1]) * units[words[2].upper()]
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*PORTS":
            section = "ports"
        elif key == "*D_NET":
            name = names.get(words[1], unescape(words[1]))
            net = {"total": float(words[2]) * cap_scale, "nodes": set(), "edges": {}, "name": name}
            nets[name] = net
            section = None
        elif key in ("*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*END":
            net = None
            section = None
        elif section == "names" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
            names[key] = unescape(words[1])
        elif section == "names" and key.startswith("*"):
            section = None
        elif section == "ports" and len(words) == 2:
            continue
        elif net and section == "*CONN" and key in ("*P", "*I"):
            net["nodes"].add(spef_node(words[1], names, net["name"]))
        elif net and section == "*CAP" and len(words) in (3, 4):
            net["nodes"].add(spef_node(words[1], names, net["name"]))
        elif net and section == "*RES" and len(words) == 4:
            one = spef_node(words[1], names, net["name"])
            two = spef_node(words[2], names, net["name"])
            ohms = float(words[3]) * res_scale
            for a, b in ((one, two), (two, one)):
                net["edges"].setdefault(a, []).append((b, ohms))
            net["nodes"].update((one, two))
        elif section in (None, "names") and key.startswith("*"):
            continue
        else:
            raise ScreenError(f"{path}:{number_}: unparsed line '{line}'")
    if cap_scale is None or res_scale is None:
        raise ScreenError(f"{path}: no units")
    return nets


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def spef_node(text, names, net_name):
    text = unescape(text)
    head, sep, tail = text.rpartition(":")
    if not sep:
        return names.get(text, text)
    owner = names.get(head, head)
    if owner == net_name and tail.isdigit():
        return tail
    return f"{owner}/{tail}"


# resistance of the cheapest path from the source to every node, in kohm
def path_resistance(net, source):
    if source not in net["nodes"]:
        raise ScreenError(f"net {net['name']}: driver {source} is not a node of its network")
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, ohms in net["edges"].get(node, []):
            if here + ohms < distance.get(other, math.inf):
                distance[other] = here + ohms
                heapq.heappush(queue, (here + ohms, other))
    return distance


# liberty tables
def liberty_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def block_after(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ScreenError("liberty block without its end")


# (argument, body) of each group of this kind at any depth
def groups_in(text, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{{", text):
        found.append((match[1].strip(), block_after(text, match.start())))
    return found


def floats(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Library:
    def __init__(self, paths, cells):
        self.cells = {}
        self.voltage = None
        for path in paths:
            if not path.is_file():
                raise ScreenError(f"{path} is missing")
            wanted = [cell for cell in cells if cell not in self.cells]
            if not wanted:
                break
            text = liberty_text(path)
            if self.voltage is None and (match := re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", text)):
                self.voltage = float(match[1])
            templates = {}
            for name, body in groups_in(text, "lu_table_template"):
                templates[name] = body
            thresholds = {}
            for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                        "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall", "slew_derate_from_library"):
                if match := re.search(rf"\b{key}\s*:\s*([0-9.]+)", text):
                    thresholds[key] = float(match[1])
            starts = {match[1]: match.start() for match in re.finditer(r"\bcell\s*\(\s*\"?([^\)\"\s]+)\"?\s*\)\s*\{", text)}
            for cell in wanted:
                if cell in starts:
                    self.cells[cell] = (block_after(text, starts[cell]), templates, thresholds, path.name)
        missing = [cell for cell in cells if cell not in self.cells]
        if missing:
            raise ScreenError(f"no library holds {', '.join(sorted(missing))}")
        if self.voltage is None:
            raise ScreenError("no library gives its nominal voltage")

    def table(self, body, templates):
        template = re.match(r"\w+\s*\(\s*\"?([^\)\"]*)", body)[1].strip()
        variables = {}
        indexes = {}
        if template in templates:
            for key in ("variable_1", "variable_2"):
                if match := re.search(rf"\b{key}\s*:\s*(\w+)", templates[template]):
                    variables[key] = match[1]
            for key in ("index_1", "index_2"):
                if match := re.search(rf"\b{key}\s*\(\s*\"([^\"]*)\"", templates[template]):
                    indexes[key] = floats(match[1])
        for key in ("index_1", "index_2"):
            if match := re.search(rf"\b{key}\s*\(\s*\"([^\"]*)\"", body):
                indexes[key] = floats(match[1])
        values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
        if not values or "index_2" not in indexes or "index_1" not in indexes:
            raise ScreenError(f"a table of template {template} is not two-dimensional")
        rows = [floats(row) for row in re.findall(r"\"([^\"]*)\"", values[1])]
        if variables.get("variable_1") == "total_output_net_capacitance":
            loads, slews = indexes["index_1"], indexes["index_2"]
            rows = [list(column) for column in zip(*rows)]
        else:
            slews, loads = indexes["index_1"], indexes["index_2"]
        return slews, loads, rows

    # The holding resistance is the largest over the output's arcs, rise and
    # fall, of the delay slope against load over ln 2 and of the transition
    # slope over ln 9 (10 to 90 %), as an RC stage would give them.
    def resistance(self, cell, output, input_slews, load):
        body, templates, thresholds, source = self.cells[cell]
        pins = [(name, pin) for name, pin in groups_in(body, "pin") if name == output]
        if not pins:
            raise ScreenError(f"{cell} has no pin {output} in {source}")
        best = None
        for timing in [t for _, t in groups_in(pins[0][1], "timing")]:
            related = re.search(r"\brelated_pin\s*:\s*\"?(\w+)", timing)
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", timing)
            if kind and kind[1] not in ("combinational", "rising_edge", "falling_edge", "combinational_rise",
                                        "combinational_fall"):
                continue
            pin = related[1] if related else None
            slew = input_slews.get(pin, input_slews.get("port"))
            if slew is None:
                raise ScreenError(f"no input slew for {cell}/{pin}")
            for table, divisor in (("cell_rise", math.log(2)), ("cell_fall", math.log(2)),
                                   ("rise_transition", slew_factor(thresholds, "rise")),
                                   ("fall_transition", slew_factor(thresholds, "fall"))):
                for _, table_body in groups_in(timing, table):
                    slope = load_slope(*self.table(table_body, templates), slew, load)
                    estimate = slope / divisor
                    if best is None or estimate > best[0]:
                        best = (estimate, f"{pin}->{output} {table}")
        if best is None:
            raise ScreenError(f"{cell}/{output} has no delay table")
        return best


def slew_factor(thresholds, edge):
    lower = thresholds.get(f"slew_lower_threshold_pct_{edge}", 10.0) / 100
    upper = thresholds.get(f"slew_upper_threshold_pct_{edge}", 90.0) / 100
    derate = thresholds.get("slew_derate_from_library", 1.0)
    return math.log((1 - lower) / (1 - upper)) / derate


def segment(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index


# slope against load of the table's bilinear interpolation at the operating point
def load_slope(slews, loads, rows, slew, load):
    if len(loads) < 2:
        raise ScreenError("a table has one load")
    i = segment(slews, slew) if len(slews) > 1 else 0
    j = segment(loads, load)
    step = loads[j + 1] - loads[j]
    low = (rows[i][j + 1] - rows[i][j]) / step
    if len(slews) == 1:
        return low
    high = (rows[i + 1][j + 1] - rows[i + 1][j]) / step
    share = (slew - slews[i]) / (slews[i + 1] - slews[i])
    return low + share * (high - low)


def parse_slews(text, where):
    slews = {}
    for item in filter(None, text.split(",")):
        pin, _, value = item.partition("=")
        slews[pin] = number(value, where)
    return slews


# the fastest slew over the modes, None where each mode sees a constant
def fastest(values):
    slews = [float(value) for value in values if value not in ("-", "") and float(value) > 0]
    return min(slews) if slews else None


def screen(args):
    nets_dir = Path(args.nets)
    session = read_session(nets_dir / "session.tsv")
    level, corner = args.level, args.corner
    if (session["level"], session["corner"]) != (level, corner):
        raise ScreenError(f"{nets_dir} holds {session['level']} at {session['corner']}")
    victims = read_tsv(nets_dir / "victims.tsv", VICTIM_COLUMNS)

    # every group must be found
    members = {group: [] for group in GROUPS[level]}
    for victim in victims:
        for group in victim["groups"].split(","):
            if group not in members:
                raise ScreenError(f"victim {victim['net']} is in group {group}, which {level} does not have")
            members[group].append(victim["net"])
    empty = [group for group, nets in members.items() if not nets]
    if empty:
        raise ScreenError(f"group {', '.join(empty)} is empty")

    couplings = read_couplings(nets_dir / "couplings.rpt")
    networks = read_spef(nets_dir / "nets.spef")
    neighbours = {row["net"]: row for row in read_tsv(nets_dir / "neighbours.tsv", NEIGHBOUR_COLUMNS)}

    # the top's drivers of each tile pin, for the tile's port nets
    tile_pins = {}
    top_networks = {}
    if level == "age_tile":
        if not args.top:
            raise ScreenError("the tile's screen needs the top's nets (--top)")
        top_dir = Path(args.top)
        top_session = read_session(top_dir / "session.tsv")
        if top_session["corner"] != corner or top_session["level"] != "age_top":
            raise ScreenError(f"{top_dir} holds {top_session['level']} at {top_session['corner']}, not age_top at {corner}")
        for row in read_tsv(top_dir / "tile_pins.tsv", TILE_PIN_COLUMNS):
            port = row["pin"].split("/", 1)[1]
            tile_pins.setdefault(port, []).append(row)
        top_networks = read_spef(top_dir / "nets.spef")

    driver_cells = {victim["cell"] for victim in victims if victim["cell"] != "port"}
    driver_cells.add(session["port_cell"])
    for rows in tile_pins.values():
        driver_cells.update(row["cell"] for row in rows if row["cell"] != "port")
    library = Library([Path(path) for path in session["libraries"].split()], driver_cells)

    # a port is taken as driven by a port buffer, since the constraints give it no driving cell
    def holding(cell, driver, input_slews, load):
        if cell == "port":
            return library.resistance(session["port_cell"], "Y", input_slews, load)
        return library.resistance(cell, driver.rsplit("/", 1)[1], input_slews, load)

    # holding resistance at the top of each tile port, the worst of the tiles
    def tile_port_holding(port):
        rows = tile_pins.get(port)
        if not rows:
            raise ScreenError(f"no tile pin {port} at the top")
        worst = None
        for row in rows:
            where = f"top pin {row['pin']}"
            load = number(row["pin_cap"], where) + number(row["wire_cap"], where)
            resistance, arc = holding(row["cell"], row["driver"], parse_slews(row["input_slews"], where), load)
            network = top_networks.get(row["net"])
            if network is None:
                raise ScreenError(f"the top's network of {row['net']} is missing")
            source = row["driver"]
            wire = path_resistance(network, source).get(row["pin"])
            if wire is None:
                raise ScreenError(f"{row['pin']} is not reached from {source} in the top's network")
            total = resistance + wire
            if worst is None or total > worst[0]:
                worst = (total, resistance, wire, f"{row['driver']} ({row['cell']}, {arc}) to {row['pin']}")
        return worst

    left_out = set()
    results = []
    for victim in victims:
        name = victim["net"]
        where = f"victim {name}"
        coupling = couplings.get(name)
        if coupling is None:
            raise ScreenError(f"no couplings read for {name}")
        network = networks.get(name)
        if network is None:
            raise ScreenError(f"no resistor network read for {name}")
        if abs(network["total"] - coupling["total"]) > 1e-3 * coupling["total"] + 1e-5:
            raise ScreenError(f"{name}: {network['total']:.6f} fF in the network, {coupling['total']:.6f} fF in the couplings")
        pin_cap = number(victim["pin_cap"], where)
        total = coupling["total"] + pin_cap
        input_slews = parse_slews(victim["input_slews"], where)

        if victim["cell"] == "port" and level == "age_tile":
            drive, top_driver, top_wire, held_by = tile_port_holding(victim["driver"])
            note = f"{top_driver:.3f} kohm driver and {top_wire:.3f} kohm wire at the top"
        elif victim["cell"] == "port":
            drive, arc = holding("port", victim["driver"], input_slews, total)
            held_by = f"{victim['driver']} (port, as {session['port_cell']})"
            note = arc
        else:
            drive, arc = holding(victim["cell"], victim["driver"], input_slews, total)
            held_by = f"{victim['driver']} ({victim['cell']})"
            note = arc
        wires = path_resistance(network, victim["driver"])

        peak = 0.0
        shared = 0.0
        terms = []
        worst_path = 0.0
        for other, pair in coupling["neighbours"].items():
            row = neighbours.get(other)
            if row is None:
                raise ScreenError(f"no slew read for {other}, neighbour of {name}")
            if row["kind"] == "port" and level == "age_tile":
                port_rows = tile_pins.get(row["driver"], [])
                if not port_rows:
                    raise ScreenError(f"neighbour {other} is driven by tile port {row['driver']}, which the top does not drive")
                slew = fastest([value for port_row in port_rows for value in (port_row["slew_func"], port_row["slew_shift"])])
            else:
                slew = fastest([row["slew_func"], row["slew_shift"]])
            if slew is None:
                left_out.add(other)
                continue
            charge = 0.0
            for node, cap in pair["parts"]:
                wire = wires.get(node)
                if wire is None:
                    raise ScreenError(f"{name}: coupling node {node} is not in its network")
                worst_path = max(worst_path, wire)
                charge += (drive + wire) * cap
            term = min(pair["cap"] / total, charge / slew)
            peak += term
            if pair["cap"] / total <= charge / slew:
                shared += term
            terms.append((term, other, pair["cap"], slew))
        terms.sort(reverse=True)
        results.append({
            "net": name, "groups": victim["groups"], "peak": peak, "driver": held_by, "note": note,
            "drive": drive, "wire": worst_path, "total": total, "coupled": coupling["coupled"],
            "unnamed": coupling["unnamed"], "terms": terms, "shared": shared,
        })

    threshold = args.threshold
    misses = [result for result in results if result["peak"] > threshold]
    results.sort(key=lambda result: result["peak"], reverse=True)
    vdd = library.voltage
    lines = [
        f"noise screen of the quiet nets of {level} at {corner.upper()} ({vdd:g} V)",
        f"database {session.get('database', '?')}, constraints {session.get('constraints', '?')}",
        f"extraction {session.get('extraction', '?')}, couplings by net pairs ({session['couplings'].split()[2]} pairs)",
        "peak of each neighbour: min(Cc / Ctotal, R x Cc / slew), summed over neighbours with no timing windows",
        "R: the driver's holding resistance plus the wire from the driver to each coupling part",
        "driver: the largest over its arcs, rise and fall, of the delay slope against load over ln 2 and the",
        "transition slope over ln 9, at the net's load and the driver's input slew",
        (f"a port is held as by {session['port_cell']}, since the constraints give the ports no driving cell"
         if level == "age_top" else
         "a port is held by the top's driver and wire to the tile pin, the worst of the 8 tiles"),
        "wire: the cheapest path through the extracted resistors to the node of each coupling part",
        "neighbour slew: the driver's, the larger of rise and fall, the faster of func and shift mode",
        f"threshold {100 * threshold:g} % of VDD at the receiver",
        "",
        f"{'group':<14} {'nets':>5} {'worst %':>8} {'misses':>6}  victims",
    ]
    for group in GROUPS[level]:
        in_group = [result for result in results if group in result["groups"].split(",")]
        worst = max(result["peak"] for result in in_group)
        group_misses = sum(result["peak"] > threshold for result in in_group)
        lines.append(f"{group:<14} {len(in_group):>5} {100 * worst:>8.1f} {group_misses:>6}  {GROUP_TITLES[group]}")
    lines.append(f"{'all':<14} {len(results):>5} {100 * results[0]['peak']:>8.1f} {len(misses):>6}")
    lines.append(f"neighbours left out as constants (no slew in either mode): {len(left_out)}")
    unnamed = sum(result["unnamed"] for result in results)
    coupled = sum(result["coupled"] for result in results)
    lines.append(f"coupling to metal of no net, counted as ground: {unnamed:.3f} fF, beside {coupled:.3f} fF to nets")
    lines += [
        "",
        "the 20 worst victims (R in kohm, C in fF, slews in ps; R is the driver's and the longest wire to a coupling)",
        f"{'net':<44} {'group':<12} {'peak %':>6} {'R drv':>6} {'R wire':>6} {'Ctotal':>7} {'Cc %':>5}  "
        "driver; top three neighbours (Cc, slew, % VDD)",
    ]
    for result in results[:20]:
        neighbours_text = "; ".join(f"{other} {cap:.3f} {slew:.1f} {100 * term:.1f}"
                                    for term, other, cap, slew in result["terms"][:3])
        lines.append(f"{result['net']:<44} {result['groups']:<12} {100 * result['peak']:>6.1f} {result['drive']:>6.3f} "
                     f"{result['wire']:>6.3f} {result['total']:>7.3f} {100 * result['coupled'] / result['total']:>5.1f}  "
                     f"{result['driver']} [{result['note']}]; {neighbours_text or 'no switching neighbour'}")
    lines += ["", f"misses over {100 * threshold:g} %: {len(misses)}"]
    for result in sorted(misses, key=lambda result: result["peak"], reverse=True):
        term, other, cap, slew = result["terms"][0]
        lines.append(f"miss {result['net']} ({result['groups']}) {100 * result['peak']:.1f} %: {result['driver']} "
                     f"{result['drive']:.2f} kohm and {result['wire']:.2f} kohm of wire hold {result['total']:.2f} fF, "
                     f"{100 * result['coupled'] / result['total']:.0f} % coupled to {len(result['terms'])} switching nets, "
                     f"{100 * result['shared'] / result['peak']:.0f} % of the peak at the charge-sharing bound; "
                     f"largest {other} {cap:.3f} fF at {slew:.1f} ps")
    verdict = "FAIL" if misses else "PASS"
    worst = results[0]
    if args.table:
        rows = ["\t".join(["net", "groups", "peak_pct", "r_driver", "r_wire", "c_total", "c_coupled", "c_unnamed",
                           "driver", "arc", "neighbours"])]
        for result in results:
            rows.append("\t".join([
                result["net"], result["groups"], f"{100 * result['peak']:.2f}", f"{result['drive']:.4f}",
                f"{result['wire']:.4f}", f"{result['total']:.4f}", f"{result['coupled']:.4f}", f"{result['unnamed']:.4f}",
                result["driver"], result["note"],
                " ".join(f"{other}:{cap:.4f}:{slew:.1f}:{100 * term:.2f}" for term, other, cap, slew in result["terms"]),
            ]))
        Path(args.table).write_text("\n".join(rows) + "\n")
    lines += ["", f"{verdict} noise {level} {corner}: {len(results)} victims, worst {worst['net']} "
                  f"{100 * worst['peak']:.1f} % of VDD, {len(misses)} over {100 * threshold:g} %"]
    return lines, verdict


# bad inputs for the selftest
def make_bad(args):
    source, target = Path(args.nets), Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    victims = read_tsv(source / "victims.tsv", VICTIM_COLUMNS)
    if args.make_bad == "group":
        # drop every victim of the clock gate enables
        lines = (source / "victims.tsv").read_text().splitlines()
        kept = [lines[0]] + [line for line in lines[1:] if "gate_enable" not in line.split("\t")[1].split(",")]
        (target / "victims.tsv").write_text("\n".join(kept) + "\n")
        return
    # give the first scan enable net 20 fF more to its fastest neighbour
    neighbours = {row["net"]: row for row in read_tsv(source / "neighbours.tsv", NEIGHBOUR_COLUMNS)}
    couplings = read_couplings(source / "couplings.rpt")
    victim = next(row["net"] for row in victims if "scan_en" in row["groups"].split(","))
    pairs = couplings[victim]["neighbours"]
    switching = [(fastest([neighbours[other]["slew_func"], neighbours[other]["slew_shift"]]), other) for other in pairs]
    switching = [(slew, other) for slew, other in switching if slew]
    if not switching:
        raise ScreenError(f"{victim} has no switching neighbour to raise")
    aggressor = min(switching)[1]
    extra = 20.0

    out = []
    net = None
    raise_part = False
    for line in (source / "couplings.rpt").read_text().splitlines():
        if match := re.match(r"Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$", line):
            net = match[1]
            if net == victim:
                line = (f"Net {net}: {float(match[2]) + extra:.6f} fF, coupled {float(match[3]) + extra:.6f}, "
                        f"unnamed {match[4]}")
        elif net == victim and (match := re.fullmatch(r"  (\S+) ([0-9.]+)", line)) and match[1] == aggressor:
            line = f"  {aggressor} {float(match[2]) + extra:.6f}"
            raise_part = True
        elif raise_part and (match := re.fullmatch(r"    (\S+) (\S+) ([0-9.]+)", line)):
            line = f"    {match[1]} {match[2]} {float(match[3]) + extra:.6f}"
            raise_part = False
        out.append(line)
    (target / "couplings.rpt").write_text("\n".join(out) + "\n")

    # the network's total follows, in the file's own unit
    lines = (source / "nets.spef").read_text().splitlines()
    names = {}
    scale = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
        elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
            names[words[0]] = words[1]
        elif words[:1] == ["*D_NET"] and names.get(words[1], words[1]) == victim:
            lines[index] = f"*D_NET {words[1]} {float(words[2]) + extra / scale:g}"
    (target / "nets.spef").write_text("\n".join(lines) + "\n")
    (target / "raised.txt").write_text(f"{victim}\t{aggressor}\t{extra:g}\n")
    print(f"raised {victim} by {extra:g} fF to {aggressor}")


def main():
    parser = argparse.ArgumentParser(description="Noise screen of the quiet nets of one level at one corner.")
    parser.add_argument("--level", choices=sorted(GROUPS), help="age_tile or age_top")
    parser.add_argument("--corner", choices=["ss", "ff"])
    parser.add_argument("--nets", required=True, help="folder of the layout session's victims, couplings and slews")
    parser.add_argument("--top", help="the top's folder at the same corner, for the tile's port nets")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--table", help="file for every victim's figures")
    parser.add_argument("--threshold", type=float, default=0.25, help="largest peak, as a share of VDD")
    parser.add_argument("--make-bad", choices=["coupling", "group"], help="write a bad copy of --nets to --out")
    parser.add_argument("--out", help="folder of the bad copy")
    args = parser.parse_args()

    if args.make_bad:
        try:
            make_bad(args)
        except ScreenError as error:
            print(f"noise selftest: {error}", file=sys.stderr)
            return 2
        return 0

    if not args.level or not args.corner:
        parser.error("--level and --corner are needed")
    try:
        lines, verdict = screen(args)
    except (ScreenError, OSError) as error:
        lines, verdict = [f"FAIL noise {args.level} {args.corner}: cannot screen {args.nets}: {error}"], "FAIL"
    except Exception as error:
        lines, verdict = [f"FAIL noise {args.level} {args.corner}: the screen stopped on {type(error).__name__}: {error}"], "FAIL"
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
