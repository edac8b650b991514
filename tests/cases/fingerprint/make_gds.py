"""A two-cell GDS for the fingerprint selftest: OUT [extra]

The cell has shapes on a base layer and on M1, the top cell one M2 wire;
'extra' adds a second M2 wire, 'moved' places the cell one site over.
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("INV")
cell.shapes(layout.layer(7, 0)).insert(kdb.Box(0, 0, 54, 270))
cell.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 100, 216, 118))
top = layout.create_cell("top")
shift = 54 if "moved" in sys.argv[2:] else 0
top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(shift, 0)))
top.shapes(layout.layer(20, 0)).insert(kdb.Box(0, 200, 1000, 218))
if "extra" in sys.argv[2:]:
    top.shapes(layout.layer(20, 0)).insert(kdb.Box(0, 400, 1000, 418))
layout.write(sys.argv[1])
