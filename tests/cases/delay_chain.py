#!/usr/bin/env python3
# Puts a chain of buffers in front of one pin of one instance in a copy of a
# netlist: on a tile's feed_stall it breaks the stall's one-cycle budget, and on
# a tile's clk it delays that tile's whole clock tree.
import re
import sys

source, target, module, instance, pin, count = sys.argv[1:7]
count = int(count)
text = open(source).read()

body = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
if not body:
    sys.exit(f"{source}: no module {module}")
head = re.search(rf"^ *\S+ +{re.escape(instance)} +\(", body.group(0), re.M)
if not head:
    sys.exit(f"{source}: no instance {instance} in {module}")
start = body.start() + head.end()
end = text.index(";", start)
connection = re.compile(rf"\.{pin}\(\s*([^(){{}},\s]+)\s*\)")
match = connection.search(text, start, end)
if not match:
    sys.exit(f"{source}: {instance} has no scalar connection on {pin}")

net = match.group(1)
names = [f"delay_chain_{index}" for index in range(count)]
cells = [f" wire {name};\n" for name in names]
previous = net
for index, name in enumerate(names):
    cells.append(f" BUFx2_ASAP7_75t_R delay_chain_buffer_{index} (.A({previous}), .Y({name}));\n")
    previous = name

text = text[:match.start(1)] + previous + text[match.end(1):]
insert = text.index("endmodule", text.index(f"module {module}"))
text = text[:insert] + "".join(cells) + text[insert:]
open(target, "w").write(text)
print(f"{instance}/{pin}: {count} buffers after {net}")
