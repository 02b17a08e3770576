#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

parser = argparse.ArgumentParser(description="file list or runs of a design's testbench")
parser.add_argument("design", help="designs/NAME.json")
parser.add_argument("--extra", metavar="CONFIG", help="take the [[extra_bench]] of --top from this sign-off configuration")
parser.add_argument("--top", help="top module of the extra bench")
parser.add_argument("--models", nargs="*", default=[], help="cell and macro views placed ahead of the bench")
parser.add_argument("--runs", action="store_true", help="print the plusargs of each run instead of the files")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)
bench = design["bench"]

if args.extra:
    with open(args.extra, "rb") as file:
        found = [entry for entry in tomllib.load(file).get("extra_bench", []) if entry.get("top") == args.top]
    if len(found) != 1:
        sys.exit(f"{args.extra}: {len(found)} extra benches with top {args.top}, expected one")
    bench = found[0]

if args.runs:
    if not bench.get("plusargs"):
        sys.exit(f"no runs for {bench['top']}")
    print("\n".join(bench["plusargs"]))
else:
    include = dict.fromkeys(design["inc"] + bench.get("inc", []))
    files = dict.fromkeys(design["files"] + args.models + bench["files"])
    print("\n".join(["+incdir+" + path for path in include] + list(files)))
