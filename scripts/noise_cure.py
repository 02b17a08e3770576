#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import noise_screen as screen

# Larger drivers load the stage before them, so none beyond x16 is chosen.
largest_drive = 16.0
# the input slew of a buffer placed at the driver's output
buffer_input_slew = 10.0


def cell_parts(cell):
    match = re.fullmatch(r"(.*?x)(\d+(?:p\d+)?f?)(_ASAP7_75t_\w+)", cell)
    if not match:
        return None
    return match[1], match[2], match[3]


def drive_of(size):
    return float(size.rstrip("f").replace("p", "."))


def dont_use_patterns(level):
    text = Path(f"flow/{level}/settings.tcl").read_text()
    match = re.search(r"^set dont_use \{([^}]*)\}", text, re.M)
    if not match:
        raise screen.ScreenError(f"flow/{level}/settings.tcl gives no dont_use list")
    return [re.compile("^" + re.escape(word).replace(r"\*", ".*") + "$") for word in match[1].split()]


def library_cells(paths):
    areas = {}
    for path in paths:
        for name, area in re.findall(r"\bcell\s*\(\s*\"?([^\)\"\s]+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)",
                                     screen.liberty_text(path)):
            areas[name] = float(area)
    return areas


# the same function at every larger drive, in the same threshold voltage
def larger_cells(cell, names, barred):
    parts = cell_parts(cell)
    if not parts:
        return []
    prefix, size, suffix = parts
    found = []
    for name in names:
        other = cell_parts(name)
        if not other or other[0] != prefix or other[2] != suffix or not drive_of(size) < drive_of(other[1]) <= largest_drive:
            continue
        if any(pattern.match(name) for pattern in barred):
            continue
        found.append((drive_of(other[1]), name))
    return [name for _, name in sorted(found)]


# buffers of the driver's threshold voltage that may hold the net after it
def buffer_cells(cell, names, barred):
    parts = cell_parts(cell)
    if not parts or parts[0].startswith(("BUF", "INV", "HB")):
        return []
    return larger_cells(f"BUFx1{parts[2]}", names, barred)


class Corner:
    def __init__(self, level, nets_dir):
        self.dir = Path(nets_dir)
        self.session = screen.read_session(self.dir / "session.tsv")
        if self.session["level"] != level:
            raise screen.ScreenError(f"{nets_dir} holds {self.session['level']}, not {level}")
        self.victims = {row["net"]: row for row in screen.read_tsv(self.dir / "victims.tsv", screen.VICTIM_COLUMNS)}
        self.couplings = screen.read_couplings(self.dir / "couplings.rpt")
        self.networks = screen.read_spef(self.dir / "nets.spef")
        self.neighbours = {row["net"]: row for row in screen.read_tsv(self.dir / "neighbours.tsv", screen.NEIGHBOUR_COLUMNS)}
        self.paths = [Path(path) for path in self.session["libraries"].split()]
        self.names = library_cells(self.paths)
        self.library = None

    def load(self, cells):
        self.library = screen.Library(self.paths, sorted(cells))

    # the screen's peak of one victim with its driver as the given cell
    # A buffer placed at the driver's output holds the whole net in its place.
    def peak(self, name, cell, buffered=False):
        victim = self.victims[name]
        where = f"victim {name}"
        coupling = self.couplings[name]
        total = coupling["total"] + screen.number(victim["pin_cap"], where)
        if buffered:
            drive, _ = self.library.resistance(cell, "Y", {"A": buffer_input_slew}, total)
        else:
            slews = screen.parse_slews(victim["input_slews"], where)
            drive, _ = self.library.resistance(cell, victim["driver"].rsplit("/", 1)[1], slews, total)
        wires = screen.path_resistance(self.networks[name], victim["driver"])
        peak = 0.0
        for other, pair in coupling["neighbours"].items():
            row = self.neighbours[other]
            slew = screen.fastest([row["slew_func"], row["slew_shift"]])
            if slew is None:
                continue
            charge = sum((drive + wires[node]) * cap for node, cap in pair["parts"])
            peak += min(pair["cap"] / total, charge / slew)
        return peak


def plan(args):
    barred = dont_use_patterns(args.level)
    misses = {}
    for table in args.tables:
        for row in read_table(Path(table)):
            if row["peak"] > 100 * args.threshold:
                misses[row["net"]] = max(misses.get(row["net"], 0.0), row["peak"])
    corners = [Corner(args.level, path) for path in args.nets]

    cells = set()
    for name in misses:
        for corner in corners:
            cell = corner.victims[name]["cell"]
            if cell != "port":
                cells.add(cell)
                cells.update(larger_cells(cell, corner.names, barred))
                cells.update(buffer_cells(cell, corner.names, barred))
    for corner in corners:
        corner.load(cells | {corner.session["port_cell"]})
    areas = corners[0].names

    # the worst victims first, each with the cure of least area that brings it
    # under the target, or else under the threshold
    lines = [["net", "driver", "action", "from", "to", "area"] + [f"peak_{c.session['corner']}" for c in corners]
             + [f"after_{c.session['corner']}" for c in corners]]
    left = []
    spent = 0.0
    # cures chosen from an earlier screen stay, since the cure stage starts
    # from the layout without them
    kept = set()
    if args.keep and Path(args.keep).is_file():
        rows = [row for row in Path(args.keep).read_text().splitlines() if not row.startswith("#")]
        if not rows or rows[0].split("\t") != lines[0]:
            raise screen.ScreenError(f"{args.keep}: header is not {' '.join(lines[0])}")
        for row in rows[1:]:
            fields = row.split("\t")
            lines.append(fields)
            kept.add((fields[0], fields[1], fields[3]))
            spent += float(fields[5])
    for name, worst in sorted(misses.items(), key=lambda item: -item[1]):
        victim = corners[0].victims[name]
        cell = victim["cell"]
        if (name, victim["driver"].rsplit("/", 1)[0], cell) in kept:
            continue
        if cell == "port":
            left.append(f"{name} {worst:.1f} %: held by a port")
            continue
        # a cure on the clock network would move clock arrivals
        if "clock" in victim["groups"].split(",") or cell.startswith("ICG"):
            left.append(f"{name} {worst:.1f} %: on the clock network")
            continue
        before = [corner.peak(name, cell) for corner in corners]
        options = []
        for candidate in larger_cells(cell, areas, barred):
            options.append(("resize", candidate, areas[candidate] - areas[cell],
                            [corner.peak(name, candidate) for corner in corners]))
        for candidate in buffer_cells(cell, areas, barred):
            options.append(("buffer", candidate, areas[candidate],
                            [corner.peak(name, candidate, buffered=True) for corner in corners]))
        chosen = None
        for limit in (args.target, args.threshold):
            fitting = [option for option in options if max(option[3]) < limit]
            if fitting:
                chosen = min(fitting, key=lambda option: option[2])
                break
        if chosen is None:
            best = min(options, key=lambda option: max(option[3]), default=None)
            reason = f"the best cure, {best[0]} {best[1]}, gives {100 * max(best[3]):.1f} %" if best else f"{cell} has no cure"
            left.append(f"{name} {worst:.1f} %: {reason}")
            continue
        action, candidate, area, after = chosen
        if spent + area > args.area:
            left.append(f"{name} {worst:.1f} %: {action} {candidate} does not fit the area left ({args.area - spent:.3f} um2)")
            continue
        spent += area
        instance = victim["driver"].rsplit("/", 1)[0]
        lines.append([name, instance, action, cell, candidate, f"{area:.4f}"]
                     + [f"{100 * value:.1f}" for value in before + after])

    note = f"# written by scripts/noise_cure.py (make noise-cures-{args.level.replace('age_', '')}); do not edit\n"
    Path(args.out).write_text(note + "".join("\t".join(line) + "\n" for line in lines))
    for line in lines[1:]:
        print(" ".join(line))
    for line in left:
        print(f"left: {line}")
    print(f"{len(lines) - 1} cures of {len(misses)} victims over {100 * args.threshold:.0f} %, {spent:.3f} um2, {len(left)} left over")


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("net\tgroups\tpeak_pct"):
        raise screen.ScreenError(f"{path}: not a noise screen table")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        rows.append({"net": screen.unescape(fields[0]), "peak": float(fields[2])})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cures of the noise screen's victims: a larger driver, or a buffer at its output.")
    parser.add_argument("--level", required=True, choices=sorted(screen.GROUPS))
    parser.add_argument("--nets", nargs="+", required=True, help="the screen's session folders, one per corner")
    parser.add_argument("--tables", nargs="+", required=True, help="the screen's tables, in the order of --nets")
    parser.add_argument("--out", required=True, help="list of resized drivers for the cure stage")
    parser.add_argument("--threshold", type=float, default=0.25)
    parser.add_argument("--target", type=float, default=0.22)
    parser.add_argument("--area", type=float, required=True, help="cell area that the cures may add, um2")
    parser.add_argument("--keep", help="an earlier list whose cures are kept")
    args = parser.parse_args()
    if len(args.nets) != len(args.tables):
        parser.error("--nets and --tables must pair up")
    try:
        plan(args)
    except (screen.ScreenError, OSError, KeyError) as error:
        print(f"noise cure: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
