# Instances that the change order adds, moves or removes, against the limit of the specification
# Run as: openroad -python -exit -no_splash eco/count_changes.py -- --base BASE.odb --eco ECO.odb
#
# A moved instance has a new location or orientation. Fill cells (physical only) are counted apart and do not
# take part in the limit: they are taken out around the new cells and put back wherever they still fit.
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import checklib

NAME = "eco_count"
LIMIT = 400


def placements(block):
    found = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        found[inst.getName()] = (x, y, inst.getOrient(), checklib.is_physical_only(inst.getMaster()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = checklib.parse(parser)
    base = placements(checklib.read_block(NAME, args.base))
    eco = placements(checklib.read_block(NAME, args.eco))

    counts = {"added": [], "moved": [], "removed": []}
    fill = {"added": 0, "moved": 0, "removed": 0}
    for name, (x, y, orient, physical) in eco.items():
        if name not in base:
            kind = "added"
        elif base[name][:3] != (x, y, orient):
            kind = "moved"
        else:
            continue
        if physical:
            fill[kind] += 1
        else:
            counts[kind].append(name)
    for name, entry in base.items():
        if name not in eco:
            if entry[3]:
                fill["removed"] += 1
            else:
                counts["removed"].append(name)

    for kind, names in counts.items():
        for name in sorted(names)[:20]:
            print(f"{kind:8s} {name}")
        if len(names) > 20:
            print(f"{kind:8s} ... {len(names) - 20} more")
    total = sum(len(names) for names in counts.values())
    figure = (f"{total} ({len(counts['added'])} added, {len(counts['moved'])} moved, {len(counts['removed'])} removed;"
              f" fill {fill['added']} added, {fill['moved']} moved, {fill['removed']} removed, not counted)")
    if total > args.limit:
        checklib.finish(NAME, False, figure, f"over the limit of {args.limit} instances")
    checklib.finish(NAME, True, figure)


checklib.run(NAME, main)
