# Router DRC markers by rule and layer, near macros or not, and the densest 10 um tiles
# Run as: openroad -python -exit -no_splash scripts/drc_summary.py -- --odb 5_1_grt.odb --drc 5_route_drc.rpt
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

NAME = "drc_summary"
TILE_UM = 10.0
NEAR_UM = 2.0


def read_markers(path):
    markers = []
    current = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("srcs:") or text.startswith("comment:"):
                continue
            match = re.match(r"violation type: (.*)$", text)
            if match:
                current = [match.group(1).strip()]
                continue
            match = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$", text)
            if match and current is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                markers.append((current[0], match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                current = None
                continue
            checklib.finish(NAME, False, "n/a", f"{path}:{number}: unparsed line: {text[:100]}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--drc", required=True)
    args = checklib.parse(parser)
    if not os.path.isfile(args.drc):
        checklib.finish(NAME, False, "n/a", f"missing {args.drc}")
    block = checklib.read_block(NAME, args.odb)
    dbu = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    markers = read_markers(args.drc)
    by_rule = collections.Counter((rule, layer) for rule, layer, _, _ in markers)
    near = 0
    tiles = collections.Counter()
    for _, _, x, y in markers:
        if any(x1 - NEAR_UM <= x <= x2 + NEAR_UM and y1 - NEAR_UM <= y <= y2 + NEAR_UM for x1, y1, x2, y2 in macros):
            near += 1
        tiles[(int(x // TILE_UM), int(y // TILE_UM))] += 1

    layers = sorted({layer for _, layer in by_rule}, key=lambda name: (len(name), name))
    rules = sorted({rule for rule, _ in by_rule})
    print(f"{len(markers)} markers in {args.drc}")
    print("rule".ljust(24) + "".join(layer.rjust(8) for layer in layers))
    for rule in rules:
        print(rule[:24].ljust(24) + "".join(str(by_rule[(rule, layer)]).rjust(8) for layer in layers))
    print(f"within {NEAR_UM} um of a macro: {near}")
    print(f"densest {TILE_UM:.0f} um tiles (lower left corner in um, markers):")
    for (column, row), count in tiles.most_common(10):
        print(f"  ({column * TILE_UM:.0f}, {row * TILE_UM:.0f})  {count}")
    occupied = len(tiles)
    print(f"tiles with a marker: {occupied}")
    checklib.finish(NAME, True, str(len(markers)))


if __name__ == "__main__":
    checklib.run(NAME, main)
