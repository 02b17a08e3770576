import sys

import pya

names = globals()
gds_file = names["gds"]
top_name = names["top"]
drawn_names = names.get("drawn", "").split()
empty_names = names.get("empty", "").split()
note_file = names["note"]


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def fail(message):
    print(f"error: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds_file} has the top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)


def shapes_in_tree(cell):
    cells = [cell.cell_index()] + list(cell.called_cells())
    return sum(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes())


def placements(name):
    cell = layout.cell(name)
    if cell is None:
        return 0
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


errors = []
if shapes_in_tree(top) == 0:
    errors.append(f"{top_name} has no shapes")

notes = []
for name in drawn_names:
    count = placements(name)
    if count == 0:
        errors.append(f"{name} is not placed in {top_name}")
        continue
    cell = layout.cell(name)
    shapes = shapes_in_tree(cell)
    if shapes == 0:
        errors.append(f"{name} has no layout")
    notes.append(f"{count} x {name} drawn ({shapes:,} shapes in {len(cell.called_cells()) + 1} cells)")

for name in empty_names:
    count = placements(name)
    if count == 0:
        errors.append(f"{name} is not placed in {top_name}")
        continue
    if not layout.cell(name).is_empty():
        errors.append(f"{name} has shapes or instances, where a black box was expected")
    notes.append(f"{count} x {name} as an empty cell (black box)")

# every other empty cell would be a block that lost its layout in the merge
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in empty_names:
        errors.append(f"{cell.name} is empty")

for error in errors:
    print(f"error: {error}")
if errors:
    fail(f"{len(errors)} faults in {gds_file}")

note = f"top cell {top_name} ({shapes_in_tree(top):,} shapes in {layout.cells()} cells)"
if notes:
    note += ", " + ", ".join(notes)
with open(note_file, "w") as channel:
    channel.write(note + "\n")
print(f"gds: {gds_file}: {note}")
