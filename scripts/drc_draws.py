#!/usr/bin/env python3
"""Windows that the sign-off command's DRC draws judged on one GDS.

Run with $PYTHON_EXE (KLayout's Python): scripts/drc_draws.py --die-um W H OUT_DIR...

Each OUT_DIR is the --out folder of a `signoff run --only drc` (or of a whole run), whose drc/ folder holds
one clipped GDS per judged window. The die is cut into 24 by 18 windows, and a clipped window's place is the
median centre of its layers' extents. The script counts the distinct windows over all folders, and prints
each draw's verdict and markers as report.json gives them. It fails if a folder has no drc result.
"""
import argparse
import glob
import json
import os
import statistics
import sys

import klayout.db as kdb

COLUMNS = 24
ROWS = 18
BOUNDARY_LAYER = (235, 0)


def window_of(path, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        raise SystemExit(f"drc_draws: {path} holds no shapes")
    column = int(statistics.median(xs) // (width / COLUMNS))
    row = int(statistics.median(ys) // (height / ROWS))
    return min(column, COLUMNS - 1), min(row, ROWS - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-um", nargs=2, type=float, required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    width, height = args.die_um

    seen = set()
    failed = False
    for folder in args.folders:
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        report_path = os.path.join(folder, "report.json")
        if not windows or not os.path.exists(report_path):
            print(f"FAIL  {folder}: no drc windows or no report.json")
            failed = True
            continue
        with open(report_path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c.get("name") == "drc")
        markers = drc["figures"]["drc_violations"]["value"]
        placed = {window_of(path, width, height) for path in windows}
        new = placed - seen
        seen |= placed
        print(f"{drc['status'].upper():5s} {folder}: {len(placed)} windows, {len(new)} not judged before, "
              f"{markers} judged markers")
        failed |= drc["status"] != "pass"
    total = COLUMNS * ROWS
    print(f"windows judged: {len(seen)} of {total}; {total - len(seen)} not judged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
