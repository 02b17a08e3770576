#!/usr/bin/env python3
# Gives age_tile one more input port in a copy of the tile netlist, which no
# flat timing group names.
# usage: python3 tests/cases/extra_tile_port.py GOOD.v BAD.v PORT
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"^module\s+age_tile\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{source}: no module age_tile")
if re.search(rf"\b{re.escape(port)}\b", header.group(1)):
    sys.exit(f"{source}: age_tile already has {port}")

text = (text[:header.start(1)] + f"{port}, " + header.group(1) + ");\n"
        + f"  input {port};" + text[header.end():])
open(target, "w").write(text)
print(f"age_tile: input {port} added")
