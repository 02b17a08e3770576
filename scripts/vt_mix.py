#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_cells(path, module, blocks):
    counts = {name: 0 for name in THRESHOLDS.values()}
    children = {}
    inside = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"module\s+(\S+?)\s*[(;]", line.strip() + ";").group(1) == module
                continue
            if not inside or words[0] in KEYWORDS or words[0].startswith((".", "//")):
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in blocks:
                children[master] = children.get(master, 0) + 1
                continue
            cell = CELL.match(master)
            if not cell:
                sys.exit(f"{path}:{number}: unknown master {master}")
            if master.startswith(PHYSICAL):
                continue
            counts[THRESHOLDS[cell.group(1)]] += 1
    if not sum(counts.values()):
        sys.exit(f"{path}: no standard cell found in module {module}")
    return counts, children


def row(name, counts, limit):
    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    line = f"{name:<22} {total:>8} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} {share:>7.2f}  {verdict}"
    return line, verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    tile, _ = count_cells(arguments.tile, "age_tile", set())
    top, children = count_cells(arguments.top, "age_top", {"age_tile", "fakeram_256x64"})
    tile_count = children.get("age_tile", 0)
    if tile_count != 8:
        sys.exit(f"{arguments.top}: {tile_count} age_tile instances, expected 8")
    if tile["SRAM"] or top["SRAM"]:
        sys.exit("SRAM-threshold cells are not expected in logic")

    whole = {name: top[name] + tile_count * tile[name] for name in top}
    lines = [
        f"top netlist {arguments.top}",
        f"tile netlist {arguments.tile}",
        "taps, fillers and decaps are not counted",
        "",
        f"{'level':<22} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}",
    ]
    passed = True
    for name, counts in (("age_tile", tile), ("age_top own logic", top), ("design, 8 tiles", whole)):
        line, ok = row(name, counts, arguments.limit)
        lines.append(line)
        passed = passed and ok
    lines.append("")
    lines.append(f"vt mix: {'PASS' if passed else 'FAIL'}, SLVT limit {arguments.limit:g} %")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
