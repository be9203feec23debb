# Cell references and top-level shapes that differ between two GDS files of the block, by cell and layer
# (a report, no verdict)
# Run as: $PYTHON_EXE scripts/gds_diff.py A.gds B.gds
import collections
import sys

import klayout.db as db


def contents(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    references = collections.Counter()
    for instance in top.each_inst():
        references[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        layer = str(layout.get_info(index))
        for shape in top.shapes(index).each():
            shapes[(layer, str(shape))] += 1
    return references, shapes


first = contents(sys.argv[1])
second = contents(sys.argv[2])
for kind, old, new in (("cell references", first[0], second[0]), ("top-level shapes", first[1], second[1])):
    removed = old - new
    added = new - old
    print(f"{kind}: {sum(removed.values())} only in the first, {sum(added.values())} only in the second")
    for label, items in (("-", removed), ("+", added)):
        for key in sorted(items)[:50]:
            print(f"  {label} {key[0]} {key[1]}")
    # Counts by referenced cell and by layer, which name the masks that changed
    for label, items in (("only in the first", removed), ("only in the second", added)):
        groups = collections.Counter()
        for key, count in items.items():
            groups[key[0]] += count
        print(f"  {label}, by cell or layer: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())))
