import os
import re
import sys

import pya


# KLayout turns sys.exit(message) into a silent exit status of 0, so errors
# leave the process directly
def fail(message):
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)

names = globals()
tech_file = names["tech"]
def_file = names["def"]
top_name = names["top"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()
allowed_empty = re.compile(names.get("empty", "") or "^$")
out_file = names["out"]

# The technology's LEF list counts from the DEF's folder, so it is replaced
# by absolute paths. A relative list that misses silently drops every via.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# metal fill is drawn on the layer itself, where the rule deck sees it
options.lefdef_config.produce_fills = True
options.lefdef_config.fills_suffix = ""
options.lefdef_config.fills_datatype = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"error: {def_file} has no cell {top_name}")

# cell abstracts make way for the drawn cells; vias and fill come from the DEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()


# Fills each empty cell of the layout from the source, children first. A cell
# that is already drawn (a kit cell inside a hardened block, or a via that
# both levels define) is used as it stands, so that no shape is doubled.
def fill(source, source_cell, done):
    if source_cell.cell_index() in done:
        return done[source_cell.cell_index()]
    target = layout.cell(source_cell.name)
    if target is None:
        target = layout.create_cell(source_cell.name)
    done[source_cell.cell_index()] = target.cell_index()
    if target.is_empty():
        for layer in source.layer_indexes():
            shapes = source_cell.shapes(layer)
            if not shapes.is_empty():
                target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = fill(source, source.cell(instance.cell_index), done)
            target.insert(array)
    return target.cell_index()


for file in gds_files:
    source = pya.Layout()
    source.read(file)
    if abs(source.dbu - layout.dbu) > 1e-12:
        fail(f"error: {file} has a database unit of {source.dbu}, the layout {layout.dbu}")
    done = {}
    for source_cell in source.each_cell():
        if layout.cell(source_cell.name) is not None:
            fill(source, source_cell, done)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# fill belongs to the design's own top cell
for instance in list(result_top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        fill_cell = instance.cell_index
        instance.flatten()
        result.delete_cell(fill_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"error: {errors} faults, no GDS written")

result.write(out_file)
print(f"wrote {out_file} with {result.cells()} cells")
