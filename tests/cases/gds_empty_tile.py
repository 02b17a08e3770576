# Writes a top whose tile cell lost its layout and whose SRAM cell is drawn,
# the two faults that the hand-off's GDS check must find.
# usage: klayout -zz -r tests/cases/gds_empty_tile.py -rd out=BAD.gds
import pya

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("age_top")
tile = layout.create_cell("age_tile")
sram = layout.create_cell("fakeram_256x64")
metal = layout.layer(19, 0)
top.shapes(metal).insert(pya.Box(0, 0, 4000, 4000))
sram.shapes(metal).insert(pya.Box(0, 0, 1000, 1000))
top.insert(pya.CellInstArray(tile.cell_index(), pya.Trans(0, 0)))
top.insert(pya.CellInstArray(sram.cell_index(), pya.Trans(8000, 0)))
layout.write(out)
