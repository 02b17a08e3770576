#!/usr/bin/env python3
"""Compare a rebuilt release's views with the release's hand-off manifest, by
SHA-256.

Parasitics carry the time of their extraction in the *DATE line, and a GDS
the time it was written in its library and structure records. Where the full
hash differs, such a file is also compared without those, against the
reference hashes given with --normalized (one 'HASH  NAME' line a file, as
'compare_base.py normalize' writes them from the released files)."""

import argparse
import csv
import hashlib
import sys


# GDSII records BGNLIB and BGNSTR, whose twelve numbers are two dates
DATED_RECORDS = (0x0102, 0x0502)


def digest(path, normalize=False):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            if normalize and path.endswith(".gds"):
                data = source.read()
                position = 0
                while position < len(data):
                    if position + 4 > len(data):
                        sys.exit(f"{path}: record cut off at byte {position}")
                    length = int.from_bytes(data[position:position + 2], "big")
                    kind = int.from_bytes(data[position + 2:position + 4], "big")
                    if length < 4:
                        if length == 0 and not data[position:].strip(b"\0"):
                            break
                        sys.exit(f"{path}: record of length {length} at byte {position}")
                    if kind in DATED_RECORDS:
                        hasher.update(data[position:position + 4] + bytes(length - 4))
                    else:
                        hasher.update(data[position:position + length])
                    position += length
            else:
                for line in source:
                    if normalize and line.startswith(b"*DATE"):
                        continue
                    hasher.update(line)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    return hasher.hexdigest()


def normalize(paths):
    for item in paths:
        name, _, path = item.partition("=")
        if not path or not (name.endswith(".gds") or name.endswith(".spef")):
            sys.exit(f"normalize takes NAME=PATH of a GDS or SPEF, not {item}")
        print(f"{digest(path, normalize=True)}  {name}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "normalize":
        normalize(sys.argv[2:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, help="MANIFEST.tsv of the release")
    parser.add_argument("--normalized", required=True, help="reference hashes of GDS and SPEF files without dates")
    parser.add_argument("--report", required=True)
    parser.add_argument("views", nargs="+", help="FILE_IN_MANIFEST=REBUILT_PATH")
    args = parser.parse_args()

    reference = {}
    with open(args.manifest) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            reference[row["file"]] = row["sha256"]
    if not reference:
        sys.exit(f"{args.manifest} lists no file")
    bodies = {}
    for line in open(args.normalized):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"{args.normalized}: unread line {line.strip()!r}")
        bodies[words[1]] = words[0]

    lines = []
    failed = 0
    for item in args.views:
        name, _, path = item.partition("=")
        if name not in reference:
            sys.exit(f"{name} is not in {args.manifest}")
        rebuilt = digest(path)
        if rebuilt == reference[name]:
            lines.append(f"{name}: equal, sha256 {rebuilt}")
            continue
        if not (name.endswith(".spef") or name.endswith(".gds")):
            lines.append(f"{name}: DIFFERS, sha256 {rebuilt} against {reference[name]}")
            failed += 1
            continue
        if name not in bodies:
            sys.exit(f"{args.normalized} has no hash for {name}")
        body = digest(path, normalize=True)
        dates = "the *DATE line" if name.endswith(".spef") else "the dates of its library and structures"
        if body == bodies[name]:
            lines.append(f"{name}: equal but for {dates}, sha256 without them {body}")
        else:
            lines.append(f"{name}: DIFFERS, sha256 without {dates} {body} against {bodies[name]}")
            failed += 1

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"base comparison: {verdict}, {len(args.views) - failed} of {len(args.views)} views as released")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
