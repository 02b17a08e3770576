#!/usr/bin/env python3
"""Check, collect and list the hand-off views of each level."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def parse_view(text):
    fields = text.split(",")
    if len(fields) != 4 or not all(fields):
        sys.exit(f"error: a view is given as VIEW,CORNER,SOURCE,NAME, not {text}")
    return dict(zip(("view", "corner", "source", "name"), fields))


def stale_views(database, sources):
    if not os.path.isfile(database):
        return [f"the routed database {database} is missing"]
    reference = os.stat(database).st_mtime_ns
    faults = []
    missing_folders = []
    for source in sources:
        folder = os.path.dirname(source) or "."
        if not os.path.isdir(folder):
            if folder not in missing_folders:
                missing_folders.append(folder)
                faults.append(f"the folder {folder} is missing, so none of its views can be taken")
        elif not os.path.isfile(source):
            faults.append(f"{source} is missing")
        elif os.stat(source).st_mtime_ns < reference:
            faults.append(f"{source} is older than {database}")
    return faults


def fresh_views(arguments):
    views = [parse_view(text) for text in arguments.views]
    faults = stale_views(arguments.database, [view["source"] for view in views])
    for fault in faults:
        print(f"error: {fault}")
    if faults:
        sys.exit(f"error: {len(faults)} faults in the views of {arguments.database}")
    return views


def check(arguments):
    views = fresh_views(arguments)
    print(f"views: {len(views)} files, none older than {arguments.database}")


def collect(arguments):
    views = fresh_views(arguments)
    os.makedirs(arguments.into, exist_ok=True)
    rows = []
    for view in views:
        target = os.path.join(arguments.into, view["name"])
        origin = view["source"]
        if os.path.abspath(view["source"]) == os.path.abspath(target):
            origin = f"written from {arguments.database}"
        else:
            shutil.copy2(view["source"], target)
        rows.append([arguments.level, view["view"], view["corner"], view["name"], origin])
    with open(arguments.listing, "w") as channel:
        for row in rows:
            channel.write("\t".join(row) + "\n")
    print(f"collected {len(rows)} views of {arguments.level} into {arguments.into}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def manifest(arguments):
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    dirty = "dirty" if changes else "clean"

    entries = []
    for level in arguments.levels:
        listing = os.path.join(arguments.dir, "logs", level, "views.tsv")
        if not os.path.isfile(listing):
            sys.exit(f"error: {listing} is missing, so the views of {level} were not collected")
        with open(listing) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    sys.exit(f"error: {listing} line {number} has {len(fields)} fields, not 5")
                level_name, view, corner, name, source = fields
                path = os.path.join(arguments.dir, level, name)
                if not os.path.isfile(path):
                    sys.exit(f"error: {path} is listed in {listing} but missing")
                entries.append({
                    "level": level_name, "view": view, "corner": corner,
                    "file": os.path.relpath(path, arguments.dir), "bytes": os.path.getsize(path),
                    "sha256": digest(path), "commit": commit, "tree": dirty, "source": source,
                })

    notes = []
    for text in arguments.notes:
        level, _, path = text.partition(",")
        if not os.path.isfile(path):
            sys.exit(f"error: the note {path} of {level} is missing")
        with open(path) as channel:
            for line in channel:
                if line.strip():
                    notes.append(f"{level}: {line.strip()}")

    columns = ["level", "view", "corner", "file", "bytes", "sha256", "commit", "tree", "source"]
    with open(os.path.join(arguments.dir, "MANIFEST.tsv"), "w") as channel:
        channel.write("\t".join(columns) + "\n")
        for entry in entries:
            channel.write("\t".join(str(entry[column]) for column in columns) + "\n")

    with open(os.path.join(arguments.dir, "MANIFEST.json"), "w") as channel:
        json.dump({"commit": commit, "tree": dirty, "changed_paths": len(changes), "files": entries, "notes": notes},
                  channel, indent=1)
        channel.write("\n")

    width = max(len(entry["file"]) for entry in entries)
    with open(os.path.join(arguments.dir, "MANIFEST.txt"), "w") as channel:
        channel.write(f"Hand-off views of commit {commit}")
        if changes:
            channel.write(f", with {len(changes)} paths changed or untracked in the tree (dirty)")
        channel.write("\n\n")
        channel.write(f"{'file':<{width}}  {'view':<9} {'corner':<6} {'bytes':>12}  sha256\n")
        for entry in entries:
            channel.write(f"{entry['file']:<{width}}  {entry['view']:<9} {entry['corner']:<6} "
                          f"{entry['bytes']:>12,}  {entry['sha256']}\n")
        channel.write("\nSources\n\n")
        for entry in entries:
            channel.write(f"{entry['file']:<{width}}  {entry['source']}\n")
        if notes:
            channel.write("\nNotes\n\n")
            for note in notes:
                channel.write(f"{note}\n")
    print(f"manifest: {len(entries)} files of {', '.join(arguments.levels)} at {commit[:12]} ({dirty})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="fail on a view that is missing or older than its database")
    command.add_argument("--database", required=True)
    command.add_argument("views", nargs="+", metavar="VIEW,CORNER,SOURCE,NAME")
    command.set_defaults(run=check)

    command = commands.add_parser("collect", help="check the views of one level and copy them")
    command.add_argument("--level", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--into", required=True)
    command.add_argument("--listing", required=True)
    command.add_argument("views", nargs="+", metavar="VIEW,CORNER,SOURCE,NAME")
    command.set_defaults(run=collect)

    command = commands.add_parser("manifest", help="list the collected views with their sizes and checksums")
    command.add_argument("--dir", required=True)
    command.add_argument("--note", dest="notes", action="append", default=[], metavar="LEVEL,FILE")
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=manifest)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
