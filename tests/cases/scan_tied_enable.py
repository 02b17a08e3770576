#!/usr/bin/env python3
# Ties the scan enable of one scan flop low in a copy of a stitched netlist, so
# that the flop loads its functional input during shift and the chain through
# it breaks. The chain itself still traces, so only the shift simulation can
# catch it.
import re
import sys

source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
flops = list(re.finditer(r"^ *SDF[HL]x\d+_ASAP7_75t_\w+ +(\S+) *\((.*?)\);", text, re.M | re.S))
if len(flops) <= position:
    sys.exit(f"{source}: only {len(flops)} scan flops")
flop = flops[position]
connections, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{source}: {flop.group(1)} has no SE connection")
open(target, "w").write(text[:flop.start(2)] + connections + text[flop.end(2):])
print(f"{flop.group(1)}: SE tied low")
