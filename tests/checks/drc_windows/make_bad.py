# Copy of a clipped window with an M4 wire 10 nm above a routed M4 wire: make_bad.py CLEAN.gds BAD.gds
# M4 rather than M2 or M3, because the platform deck's M2 and M3 spacing outputs drop every marker that
# touches a wire's edge, so a 10 nm gap on those layers gives no marker at all.
import sys

import klayout.db as db

clean, bad = sys.argv[1:3]
layout = db.Layout()
layout.read(clean)
top = layout.top_cell()
m4 = layout.layer(40, 0)
nm = round(0.001 / layout.dbu)

wires = db.Region(top.begin_shapes_rec(m4))
wires.merge()
centre = top.bbox().center()
candidates = [polygon.bbox() for polygon in wires.each()
              if polygon.is_box() and polygon.bbox().width() >= 300 * nm and polygon.bbox().height() <= 30 * nm]
candidates.sort(key=lambda box: box.center().distance(centre))

# The new wire sits 10 nm above the nearest routed M4 wire that has no other M4 within 120 nm of it.
for wire in candidates:
    length = min(wire.width() - 20 * nm, 1000 * nm)
    shape = db.Box(wire.left + 10 * nm, wire.top + 10 * nm, wire.left + 10 * nm + length, wire.top + 34 * nm)
    clearance = db.Box(shape.left - 120 * nm, shape.bottom, shape.right + 120 * nm, shape.top + 120 * nm)
    if (wires & db.Region(clearance)).is_empty():
        break
else:
    sys.exit(f"no M4 wire in {clean} with room for a shape beside it")

top.shapes(m4).insert(shape)
layout.write(bad)
print(f"M4 shape {shape.to_dtype(layout.dbu)} 10 nm above the wire {wire.to_dtype(layout.dbu)}")
