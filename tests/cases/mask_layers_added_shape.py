# Deliberate fault: one Metal3 box of 2 x 0.2 um added to the top cell of a
# copy of a GDS, 2 um inside the lower left corner of its extent.
import os
import klayout.db as db

layout = db.Layout()
layout.read(os.environ["SOURCE_GDS"])
top = layout.top_cell()
corner = top.bbox().p1
step = round(2.0 / layout.dbu)
box = db.Box(corner.x + step, corner.y + step, corner.x + 2 * step, corner.y + step + round(0.2 / layout.dbu))
top.shapes(layout.layer(30, 0)).insert(box)
layout.write(os.environ["CASE_GDS"])
print(f"Planted: Metal3 box {box.to_dtype(layout.dbu)} um in {top.name}")
