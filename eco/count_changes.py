# Instances that the change order adds, moves or removes, against the limit of the specification
# Run as: openroad -python -exit -no_splash eco/count_changes.py -- --base BASE.odb --eco ECO.odb [--metal]
#
# A moved instance has a new location or orientation, and a resized one a new master. Fill cells (physical
# only) are counted apart and do not take part in the limit of an all-layer change. With --metal nothing may
# be added, moved, removed or resized, fill included. The spares that the change wires (spare_* cells whose
# pins left their tie nets) are listed by kind, with the pins and nets that changed.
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
        found[inst.getName()] = (x, y, inst.getOrient(), checklib.is_physical_only(inst.getMaster()),
                                 inst.getMaster().getName())
    return found


def connections(block):
    found = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                found[(inst.getName(), iterm.getMTerm().getName())] = net.getName()
    return found


def used_spares(block):
    """Spare cells with a data input off its tie net, or a gate with its output connected, by master"""
    used = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_") or "_tie_" in inst.getName():
            continue
        flop = inst.getMaster().getName().startswith("SDF")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if (iterm.isOutputSignal() and not flop) or \
                    (iterm.isInputSignal() and pin not in ("CLK", "SE", "SI") and "_tie_" not in net.getName()):
                used.setdefault(inst.getMaster().getName(), []).append(inst.getName())
                break
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--metal", action="store_true", help="a metal-only change: nothing added, moved, removed or resized")
    args = checklib.parse(parser)
    base_block = checklib.read_block(NAME, args.base)
    eco_block = checklib.read_block(NAME, args.eco)
    base = placements(base_block)
    eco = placements(eco_block)

    counts = {"added": [], "moved": [], "removed": [], "resized": []}
    fill = {"added": 0, "moved": 0, "removed": 0, "resized": 0}
    for name, (x, y, orient, physical, master) in eco.items():
        if name not in base:
            kind = "added"
        elif base[name][:3] != (x, y, orient):
            kind = "moved"
        elif base[name][4] != master:
            kind = "resized"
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
    base_pins = connections(base_block)
    eco_pins = connections(eco_block)
    changed_pins = [key for key in set(base_pins) | set(eco_pins) if base_pins.get(key) != eco_pins.get(key)]
    changed_nets = {base_pins[key] for key in changed_pins if key in base_pins} | \
        {eco_pins[key] for key in changed_pins if key in eco_pins}
    used = used_spares(eco_block)
    for master, names in sorted(used.items()):
        print(f"spares   {len(names):4d} {master}")
    print(f"rewired  {len(changed_pins)} pins on {len(changed_nets)} nets")

    total = sum(len(counts[kind]) for kind in ("added", "moved", "removed"))
    figure = (f"{total} ({len(counts['added'])} added, {len(counts['moved'])} moved, {len(counts['removed'])} removed,"
              f" {len(counts['resized'])} resized; fill {fill['added']} added, {fill['moved']} moved,"
              f" {fill['removed']} removed; {sum(len(names) for names in used.values())} spares used,"
              f" {len(changed_pins)} pins on {len(changed_nets)} nets rewired)")
    if args.metal:
        changes = total + len(counts["resized"]) + sum(fill.values())
        if changes:
            checklib.finish(NAME, False, figure, f"{changes} instances changed in a metal-only change")
        checklib.finish(NAME, True, figure)
    if total > args.limit:
        checklib.finish(NAME, False, figure, f"over the limit of {args.limit} instances")
    checklib.finish(NAME, True, figure)


checklib.run(NAME, main)
