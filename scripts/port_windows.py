#!/usr/bin/env python3
"""Flat arrivals at the tile's input ports against the tile's budget windows."""

import argparse
import os
import subprocess
import sys
from collections import defaultdict

COLUMNS = ["corner", "mode", "reading", "tile", "port", "loads", "load_min", "load_max",
           "delay_min", "delay_max", "clock_mean", "registers", "early_start", "late_start"]
CORNERS = ["ss", "ff"]
MODES = ["func", "shift"]
READINGS = ["plain", "estimate"]
TILES = [f"u_tile{index}" for index in range(8)]


class InputError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")


def read_arrivals(paths, level):
    rows = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        header_seen = False
        for line_number, line in enumerate(lines, 1):
            where = f"{path}:{line_number}"
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != COLUMNS:
                    raise InputError(f"{where}: header is not {' '.join(COLUMNS)}")
                header_seen = True
                continue
            if len(fields) != len(COLUMNS):
                raise InputError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["corner"] not in CORNERS or row["mode"] not in MODES or row["reading"] not in READINGS:
                raise InputError(f"{where}: corner, mode or reading unknown")
            if level == "tile" and row["tile"] != "age_tile":
                raise InputError(f"{where}: tile arrivals name '{row['tile']}', not age_tile")
            if level == "flat" and row["tile"] not in TILES:
                raise InputError(f"{where}: flat arrivals name '{row['tile']}', not one of the eight tiles")
            for name in ["load_min", "load_max", "delay_min", "delay_max"]:
                row[name] = number(row[name], where)
            if not row["loads"].isdigit():
                raise InputError(f"{where}: load count '{row['loads']}' is no number")
            row["loads"] = int(row["loads"])
            key = (row["corner"], row["mode"], row["reading"], row["tile"], row["port"])
            if key in rows:
                raise InputError(f"{where}: {' '.join(key)} appears twice")
            rows[key] = row
        if not header_seen:
            raise InputError(f"{path}: no header, no arrivals")
    return rows


def origin(start):
    return "" if start == "-" else f", from {start}"


def compare(tile_rows, flat_rows):
    """Each flat arrival against the budget at the same loads: margins and faults."""
    results = []
    faults = []
    budget_keys = sorted(tile_rows)
    for corner in CORNERS:
        for mode in MODES:
            for reading in READINGS:
                if not any(key[:3] == (corner, mode, reading) for key in budget_keys):
                    faults.append(f"no budget arrivals at {corner.upper()} {mode} {reading}")
    for key in budget_keys:
        corner, mode, reading, _, port = key
        budget = tile_rows[key]
        constant = budget["load_min"] is None and budget["load_max"] is None
        for tile in TILES:
            label = f"{port} {tile} {corner.upper()} {mode} {reading}"
            flat = flat_rows.get((corner, mode, reading, tile, port))
            if flat is None:
                faults.append(f"{label}: no flat arrival row")
                continue
            if flat["loads"] != budget["loads"]:
                faults.append(f"{label}: {flat['loads']} loads in the flat layout, {budget['loads']} in the tile")
                continue
            flat_constant = flat["load_min"] is None and flat["load_max"] is None
            if constant and flat_constant:
                results.append(dict(key=key, tile=tile, constant=True))
                continue
            if constant or flat_constant or None in (flat["load_min"], flat["load_max"],
                                                      budget["load_min"], budget["load_max"]):
                faults.append(f"{label}: arrival in one level only (tile {budget['load_min']}/{budget['load_max']}, "
                              f"flat {flat['load_min']}/{flat['load_max']})")
                continue
            early = flat["load_min"] - budget["load_min"]
            late = budget["load_max"] - flat["load_max"]
            results.append(dict(key=key, tile=tile, constant=False, early=early, late=late,
                                flat_min=flat["load_min"], flat_max=flat["load_max"],
                                budget_min=budget["load_min"], budget_max=budget["load_max"],
                                early_start=flat["early_start"], late_start=flat["late_start"]))
            if early < 0:
                faults.append(f"{label} early: flat minimum {flat['load_min']:.1f} ps, {-early:.1f} ps before the "
                              f"budget's {budget['load_min']:.1f} ps{origin(flat['early_start'])}")
            if late < 0:
                faults.append(f"{label} late: flat maximum {flat['load_max']:.1f} ps, {-late:.1f} ps after the "
                              f"budget's {budget['load_max']:.1f} ps{origin(flat['late_start'])}")
    return results, faults


def port_group(port):
    return port.split("[")[0]


def read_ends(paths):
    """The flat layout's worst tile register ends, timed three ways, as lines."""
    columns = ["corner", "check", "tile", "end", "estimate", "without_joint_inputs", "top_arrivals_cut", "cut_drivers"]
    lines = []
    for path in paths:
        try:
            rows = [line.split("\t") for line in open(path).read().splitlines() if line.strip()]
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        if not rows or rows[0] != columns:
            raise InputError(f"{path}: header is not {' '.join(columns)}")
        for row in rows[1:]:
            if len(row) != len(columns):
                raise InputError(f"{path}: {len(row)} fields, not {len(columns)}")
            lines.append(f"{row[0]:<6} {row[1]:<6} {row[2]:<8} {row[3]:<36} {row[4]:>9} {row[5]:>9} {row[6]:>9}")
    if not lines:
        raise InputError(f"no tile ends in {', '.join(paths)}")
    header = ["", "the flat layout's worst register end inside the tiles, in every tile, func mode (ps):",
              "with the estimate, without its term for inputs that switch together, and with the estimate",
              f"and every arrival from the top into the tiles cut ({rows[1][7]} top drivers); shown, not judged",
              f"{'corner':<6} {'check':<6} {'tile':<8} {'end':<36} {'estimate':>9} {'no joint':>9} {'cut':>9}"]
    return header + lines


def check_report(results, faults, sources):
    lines = ["flat arrivals at the tile input ports against the tile's budget windows",
             "arrivals in ps from the mean clock arrival at each tile's registers, at the port's loads inside the tile",
             "budget: the tile alone under its own constraints; flat: the flat layout under the top's constraints",
             f"inputs: {', '.join(sources)}", "",
             f"{'corner':<6} {'mode':<5} {'reading':<8} {'ports':<11} {'n':>5} {'flat min':>9} {'budget':>8} "
             f"{'early':>7} {'flat max':>9} {'budget':>8} {'late':>7} {'out':>4}  latest"]
    groups = defaultdict(list)
    constants = defaultdict(int)
    for result in results:
        corner, mode, reading, _, port = result["key"]
        group = (corner, mode, reading, port_group(port))
        if result["constant"]:
            constants[group] += 1
        else:
            groups[group].append(result)
    order = {name: index for index, name in enumerate(CORNERS + MODES + READINGS)}
    for group in sorted(set(groups) | set(constants), key=lambda item: (order[item[0]], order[item[1]], order[item[2]], item[3])):
        corner, mode, reading, name = group
        members = groups.get(group, [])
        if not members:
            lines.append(f"{corner:<6} {mode:<5} {reading:<8} {name:<11} {constants[group]:>5} held constant in both levels")
            continue
        earliest = min(members, key=lambda item: item["early"])
        latest = min(members, key=lambda item: item["late"])
        outside = sum(1 for item in members if item["early"] < 0 or item["late"] < 0)
        lines.append(f"{corner:<6} {mode:<5} {reading:<8} {name:<11} {len(members):>5} {earliest['flat_min']:>9.1f} "
                     f"{earliest['budget_min']:>8.1f} {earliest['early']:>+7.1f} {latest['flat_max']:>9.1f} "
                     f"{latest['budget_max']:>8.1f} {latest['late']:>+7.1f} {outside:>4}  "
                     f"{latest['key'][4]} in {latest['tile']}")
    lines.append("")
    lines.append("early and late are the margins inside the window; a negative one is an arrival outside it")
    lines.append("")
    if faults:
        lines.append(f"arrivals outside the window or missing: {len(faults)}")
        lines.extend(f"FAIL {fault}" for fault in faults)
        lines.append("")
    judged = sum(1 for result in results if not result["constant"])
    verdict = "FAIL" if faults or not judged else "PASS"
    lines.append(f"{verdict} flat windows: {judged} arrivals judged, {len(faults)} outside or missing")
    return lines, verdict


def delivered_windows(tile_rows, flat_rows, command):
    """The budget widened to every flat arrival of the estimate, in input delay terms."""
    lines = [f"# generated by {command}",
             "# windows that the top delivers at the tile's input ports, read only by the tile's windows pass with the coupling estimate",
             "# ps as input delays from the mean clock arrival at the tile's registers; each window holds its budget",
             "\t".join(["corner", "mode", "port", "budget_min", "budget_max", "delivered_min", "delivered_max",
                        "earliest_tile", "latest_tile"])]
    count = 0
    for corner in CORNERS:
        for mode in MODES:
            ports = sorted({key[4] for key in tile_rows if key[:3] == (corner, mode, "estimate")},
                           key=lambda port: (port_group(port), len(port), port))
            if not ports:
                raise InputError(f"no budget arrivals at {corner.upper()} {mode}")
            for port in ports:
                budget = tile_rows[(corner, mode, "estimate", "age_tile", port)]
                if budget["load_min"] is None or budget["delay_min"] is None or budget["delay_max"] is None:
                    continue
                early, late = 0.0, 0.0
                earliest_tile, latest_tile = "-", "-"
                for tile in TILES:
                    flat = flat_rows.get((corner, mode, "estimate", tile, port))
                    if flat is None or flat["load_min"] is None or flat["load_max"] is None:
                        raise InputError(f"{port} {tile} {corner.upper()} {mode}: no flat arrival")
                    if budget["load_min"] - flat["load_min"] > early:
                        early, earliest_tile = budget["load_min"] - flat["load_min"], tile
                    if flat["load_max"] - budget["load_max"] > late:
                        late, latest_tile = flat["load_max"] - budget["load_max"], tile
                low = budget["delay_min"] - early
                high = budget["delay_max"] + late
                if low > budget["delay_min"] or high < budget["delay_max"]:
                    raise InputError(f"{port} {corner} {mode}: a window would narrow")
                lines.append("\t".join([corner, mode, port, f"{budget['delay_min']:.1f}", f"{budget['delay_max']:.1f}",
                                        f"{low:.1f}", f"{high:.1f}", earliest_tile, latest_tile]))
                count += 1
    return lines, count


def write_rows(path, rows):
    with open(path, "w") as channel:
        channel.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            channel.write("\t".join(row) + "\n")


def selftest(tile_paths, flat_paths, folder):
    """Copies of the arrivals that the check must pass or fail, and on what."""
    os.makedirs(folder, exist_ok=True)
    tile_rows = read_arrivals(tile_paths, "tile")
    flat_lines = []
    for path in flat_paths:
        for line in open(path).read().splitlines():
            if line and not line.startswith("#") and not line.startswith("corner\t"):
                flat_lines.append(line.split("\t"))

    # every flat arrival 1 ps inside its budget
    inside = []
    for fields in flat_lines:
        budget = tile_rows.get((fields[0], fields[1], fields[2], "age_tile", fields[4]))
        if budget is not None and budget["load_min"] is not None:
            fields = list(fields)
            fields[6] = f"{budget['load_min'] + 1:.2f}"
            fields[7] = f"{budget['load_max'] - 1:.2f}"
        inside.append(fields)

    def changed(corner, mode, reading, tile, port, column, offset):
        rows = []
        for fields in inside:
            fields = list(fields)
            if fields[:5] == [corner, mode, reading, tile, port]:
                budget = tile_rows[(corner, mode, reading, "age_tile", port)]
                name = "load_max" if column == 7 else "load_min"
                fields[column] = f"{budget[name] + offset:.2f}"
            rows.append(fields)
        return rows

    cases = [
        ("inside", inside, None, None),
        ("late", changed("ss", "func", "estimate", "u_tile4", "feed_wgt[5]", 7, 1.0), None,
         "FAIL feed_wgt[5] u_tile4 SS func estimate late"),
        ("early", changed("ff", "shift", "plain", "u_tile0", "rst_n", 6, -1.0), None,
         "FAIL rst_n u_tile0 FF shift plain early"),
        ("no_row", [fields for fields in inside if fields[3:5] != ["u_tile6", "drain_addr[1]"]], None,
         "FAIL drain_addr[1] u_tile6 SS func plain: no flat arrival row"),
        ("cut_line", inside[:10] + [inside[10][:9]] + inside[11:], None, "fields, not 14"),
        ("no_ff_budget", inside, [tile_paths[0]], "no budget arrivals at FF"),
        ("no_ends", inside, None, "cannot read"),
    ]
    failures = 0
    for name, rows, tiles, expected in cases:
        flat_file = os.path.join(folder, f"{name}_flat.tsv")
        report = os.path.join(folder, f"{name}.rpt")
        write_rows(flat_file, rows)
        command = [sys.executable, __file__, "check", "--tile", *(tiles or tile_paths), "--flat", flat_file, "--output", report]
        if name == "no_ends":
            command += ["--ends", os.path.join(folder, "missing_ends.tsv")]
        result = subprocess.run(command, capture_output=True, text=True)
        text = open(report).read()
        if expected is None:
            good = result.returncode == 0 and "PASS flat windows" in text
            outcome = "passed" if good else "failed"
            print(f"flat-windows-selftest: {name} {outcome}, expected to pass: {result.stdout.strip()}")
        else:
            good = result.returncode != 0 and expected in text
            line = next((line for line in text.splitlines() if expected in line), result.stdout.strip())
            print(f"flat-windows-selftest: {name} {'failed as expected' if good else 'did not fail on its fault'}: {line}")
        failures += 0 if good else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["check", "windows", "selftest"])
    parser.add_argument("--tile", nargs="+", required=True, help="arrivals of the tile alone, one file a corner")
    parser.add_argument("--flat", nargs="+", required=True, help="arrivals in the flat layout, one file a corner")
    parser.add_argument("--ends", nargs="+", default=[], help="the flat layout's tile ends, shown in the report")
    parser.add_argument("--output", required=True, help="the report, the windows file or the selftest folder")
    parser.add_argument("--command", default="make delivered-windows", help="the command named in the windows file")
    arguments = parser.parse_args()

    if arguments.action == "selftest":
        return 1 if selftest(arguments.tile, arguments.flat, arguments.output) else 0

    try:
        tile_rows = read_arrivals(arguments.tile, "tile")
        flat_rows = read_arrivals(arguments.flat, "flat")
        if arguments.action == "check":
            results, faults = compare(tile_rows, flat_rows)
            lines, verdict = check_report(results, faults, arguments.tile + arguments.flat)
            if arguments.ends:
                lines[-1:-1] = read_ends(arguments.ends) + [""]
        else:
            lines, count = delivered_windows(tile_rows, flat_rows, arguments.command)
            verdict = "PASS"
    except InputError as error:
        lines, verdict = [f"FAIL flat windows: {error}"], "FAIL"

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    if arguments.action == "windows" and verdict == "PASS":
        print(f"delivered windows: {count} port windows in {arguments.output}")
    else:
        print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
