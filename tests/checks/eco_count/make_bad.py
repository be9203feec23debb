# Copy of a database with 401 logic cells moved one site east: make_bad.py GOOD BAD
import sys

import odb

good, bad = [argument for argument in sys.argv[1:] if argument != "--"]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()
moved = 0
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if inst.getMaster().getType() != "CORE" or inst.isFixed():
        continue
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    moved += 1
    if moved == 401:
        break
print(f"moved {moved} cells by {site} database units")
odb.write_db(db, bad)
