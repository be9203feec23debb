# Copy of a database whose core height gives exactly 50% starting utilization: make_good.py GOOD SYNTH OUT
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import checklib

good, synth, out = [argument for argument in sys.argv[1:] if argument != "--"]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
synth_db = odb.dbDatabase.create()
odb.read_db(synth_db, synth)
dbu = block.getDbUnitsPerMicron()
area = 0.0
for inst in synth_db.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if not checklib.is_physical_only(master):
        area += master.getWidth() * master.getHeight() / dbu / dbu
core = block.getCoreArea()
height = round(area / 0.5 / (core.dx() / dbu) * dbu)
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height))
print(f"synthesized {area:.1f} um2, core height {core.dy()} set to {height}")
odb.write_db(db, out)
