# Which 10 um windows of the die the sign-off DRC runs judged, from the window GDS files each run leaves
# in its drc folder (a report, no verdict): drc_windows.py --die W H RUN_FOLDER...
import argparse
import glob
import math
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True)
parser.add_argument("--window", type=float, default=10.0)
parser.add_argument("runs", nargs="+")
args = parser.parse_args()

columns = math.ceil(args.die[0] / args.window)
rows = math.ceil(args.die[1] / args.window)
width = args.die[0] / columns
height = args.die[1] / rows


# A window's file holds the shapes that touch it, and a long wire or the die's boundary reaches far
# beyond, so the window's place is the median centre of the layers that stay within two windows.
def window_centre(layout):
    xs, ys = [], []
    top = layout.top_cell()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * width or box.height() > 2 * height:
            continue
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return xs[len(xs) // 2], ys[len(ys) // 2]


covered = set()
for run in args.runs:
    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {run}/drc")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        centre = window_centre(layout)
        if centre is None:
            sys.exit(f"{path} has no shape that stays within its window")
        found.add((int(centre[0] // width), int(centre[1] // height)))
    new = found - covered
    covered |= found
    print(f"{run}: {len(files)} windows, {len(new)} not judged before, {len(covered)} of {columns * rows} so far")
missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
print(f"covered {len(covered)} of {columns * rows} windows; not judged: {len(missing)}")
