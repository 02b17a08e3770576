#!/usr/bin/env python3
# Ties one bit of a bus pin of one instance to 0 in a copy of a netlist, so that
# no path crosses that bit while the other bits keep theirs.
# usage: python3 tests/cases/tied_tile_pin.py GOOD.v BAD.v MODULE INSTANCE PIN BIT
import re
import sys

source, target, module, instance, pin, bit = sys.argv[1:7]
bit = int(bit)
text = open(source).read()

body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
if not body:
    sys.exit(f"{source}: no module {module}")
head = re.search(rf"^ *\S+ +{re.escape(instance)} +\(", body.group(0), re.M)
if not head:
    sys.exit(f"{source}: no instance {instance} in {module}")
start = body.start() + head.end()
end = text.index(";", start)
match = re.compile(rf"\.{pin}\(\s*\{{([^{{}}]*)\}}\s*\)").search(text, start, end)
if not match:
    sys.exit(f"{source}: {instance} has no concatenation on {pin}")

# the concatenation lists the most significant bit first, and the commas keep a
# space before them because an escaped name ends only at white space
nets = [net.strip() for net in match.group(1).split(",")]
if not 0 <= bit < len(nets):
    sys.exit(f"{source}: {instance}/{pin} has {len(nets)} bits")
index = len(nets) - 1 - bit
print(f"{instance}/{pin}[{bit}]: {nets[index]} replaced by 1'b0")
nets[index] = "1'b0"
text = text[:match.start(1)] + " " + " , ".join(nets) + " " + text[match.end(1):]
open(target, "w").write(text)
