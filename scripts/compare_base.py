#!/usr/bin/env python3
"""Compare a rebuilt release's routed netlist and parasitics with the release's
hand-off manifest, by SHA-256.

Parasitics carry the time of their extraction in the *DATE line, so a SPEF is
also compared with that line left out, against the reference hashes given with
--spef-body (one 'HASH  NAME' line a file, as sha256sum writes them)."""

import argparse
import csv
import hashlib
import sys


def digest(path, skip_date=False):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for line in source:
                if skip_date and line.startswith(b"*DATE"):
                    continue
                hasher.update(line)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, help="MANIFEST.tsv of the release")
    parser.add_argument("--spef-body", required=True, help="reference hashes of the SPEF files without *DATE")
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
    for line in open(args.spef_body):
        words = line.split()
        if len(words) == 2:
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
        if not name.endswith(".spef"):
            lines.append(f"{name}: DIFFERS, sha256 {rebuilt} against {reference[name]}")
            failed += 1
            continue
        if name not in bodies:
            sys.exit(f"{args.spef_body} has no hash for {name}")
        body = digest(path, skip_date=True)
        if body == bodies[name]:
            lines.append(f"{name}: equal but for the *DATE line, sha256 without it {body}")
        else:
            lines.append(f"{name}: DIFFERS, sha256 without *DATE {body} against {bodies[name]}")
            failed += 1

    verdict = "FAIL" if failed else "PASS"
    lines.append(f"base comparison: {verdict}, {len(args.views) - failed} of {len(args.views)} views as released")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
