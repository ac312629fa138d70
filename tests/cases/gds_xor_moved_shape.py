# Deliberate fault: the west-most Metal2 shape of the top cell moved 0.5 um
# east in a copy of the layout, for the layer comparison.
import os
import klayout.db as db

layout = db.Layout()
layout.read(os.environ["SOURCE_GDS"])
top = layout.top_cell()
metal2 = top.shapes(layout.layer(10, 0))
shape = min(metal2.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))
print(f"moved Metal2 shape {shape.dbbox()} of {top.name} by 0.5 um east")
metal2.transform(shape, db.DTrans(0.5, 0.0))
layout.write(os.environ["CASE_GDS"])
