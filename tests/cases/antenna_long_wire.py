# Deliberate fault: a 400 um Metal2 wire on the input of one inverter, with
# no diode, about 800 times the gate area, for the strict antenna deck.
import os
import klayout.db as db

layout = db.Layout()
layout.read(os.environ["CELL_GDS"])
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
to_dbu = lambda x1, y1, x2, y2: db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
top.shapes(layout.layer(19, 0)).insert(to_dbu(0.38, 1.59, 0.57, 1.78))
top.shapes(layout.layer(10, 0)).insert(to_dbu(0.30, 1.43, 400.0, 1.93))
for name in [cell.name for cell in layout.each_cell()]:
    if name not in ("antenna_case", "sg13g2_inv_1") and layout.cell(name).parent_cells() == 0:
        layout.delete_cell(layout.cell(name).cell_index())
layout.write(os.environ["CASE_GDS"])
