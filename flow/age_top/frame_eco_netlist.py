#!/usr/bin/env python3
# The frame change of flow/age_top/frame_eco.tcl on a netlist of the top:
# the OA211 ahead of u_cfg.data_next takes in_valid_q on A2 as on A1, and the
# register's own inverted output on C, so D = rst & in_valid_q & !data_next.
# Any other shape of those gates stops the script.

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def parse(text):
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances.append((master, name, pins, match.start(4), match.end(4)))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    instances = parse(text)
    by_name = {name: (master, pins, start, end) for master, name, pins, start, end in instances}
    driver = {}
    for master, name, pins, _, _ in instances:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                driver[net] = name

    def find(pattern):
        found = [name for name in by_name if re.fullmatch(pattern, name.lstrip("\\"))]
        if len(found) != 1:
            sys.exit(f"frame eco: {len(found)} instances match {pattern}")
        return found[0]

    def inverter_of(net, what):
        name = driver.get(net)
        if name is None or not by_name[name][0].startswith("INV"):
            sys.exit(f"frame eco: {net} ({what}) is not driven by an inverter")
        return by_name[name][1]["A"]

    flop = find(r"u_cfg\.data_next\$\S*")
    valid = find(r"u_cfg\.in_valid_q\$\S*")
    flop_out = by_name[flop][1]["QN"]
    valid_out = by_name[valid][1]["QN"]
    gate = driver.get(by_name[flop][1]["D"])
    if gate is None or not by_name[gate][0].startswith("OA211"):
        sys.exit(f"frame eco: the D input of {flop} is not driven by an OA211")
    master, pins, start, end = by_name[gate]
    if inverter_of(pins["A1"], "A1") != valid_out:
        sys.exit(f"frame eco: A1 of {gate} is not in_valid_q")
    if inverter_of(pins["A2"], "A2") != flop_out:
        sys.exit(f"frame eco: A2 of {gate} is not data_next")
    both = driver.get(inverter_of(pins["C"], "C"))
    if both is None or not by_name[both][0].startswith("AND2") or \
            {by_name[both][1]["A"], by_name[both][1]["B"]} != {pins["A1"], pins["A2"]}:
        sys.exit(f"frame eco: C of {gate} is not the inverted AND of A1 and A2")

    body = text[start:end]
    changed = body.replace(f".A2({pins['A2']})", f".A2({pins['A1']})", 1)
    changed = changed.replace(f".C({pins['C']})", f".C({flop_out})", 1)
    if changed.count(pins["A1"]) != 2 or f".C({flop_out})" not in changed:
        sys.exit(f"frame eco: the pins of {gate} could not be rewritten")
    with open(args.out, "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"frame eco: {master} {gate}: A2 {pins['A2']} -> {pins['A1']}, C {pins['C']} -> {flop_out}")


if __name__ == "__main__":
    main()
