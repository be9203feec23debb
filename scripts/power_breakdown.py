# Power of a colusa_bpd layout by kind of cell, by unit and by register group, from a sign-off power run
# Run as: openroad -python -exit -no_splash scripts/power_breakdown.py -- --odb 6_final.odb
#   --power build/signoff/NAME/power --report build/signoff/NAME/report.json --limits signoff/colusa_bpd.limits.toml
#   [--out FILE.rst] [--label "the run that made the figures"]
# The power folder's instances.tsv gives each instance's Liberty power, and its clocks.log the sign-off command's
# own clock and register groups. The memories' estimates (power.macro_mw) come on top of their Liberty power, as
# the command adds them.
import argparse
import collections
import json
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from unit_cells import cell_units, hold_cell_memory, unit_of_name

NAME = "power_breakdown"

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "switching_power_mw", "internal_power_mw")
KINDS = ("memories, the specification's estimates", "memories, Liberty power", "clock buffers and inverters",
         "clock tree dummy loads", "clock gates", "flops and latches", "hold and delay cells at SRAM inputs",
         "hold and delay cells in scan links", "hold and delay cells elsewhere", "port buffers", "logic",
         "tie, tap and filler cells")


def fail(message):
    checklib.finish(NAME, False, "n/a", message)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has an unknown header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number} does not parse: {line!r}")
        rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_groups(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    groups = {}
    with open(path) as handle:
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", handle.read(), re.M):
            groups[name] = group
    if "clock" not in groups.values() or "sequential" not in groups.values():
        fail(f"{path} names no clock or no sequential group")
    return groups


def scan_link_hold(inst):
    """True when a hold cell's chain of hold cells ends on a scan input."""
    pending = [inst]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        output = current.findITerm("Y")
        if output is None or output.getNet() is None:
            continue
        for load in output.getNet().getITerms():
            if load.isOutputSignal():
                continue
            if load.getMTerm().getName() == "SI":
                return True
            if load.getInst().getName().startswith("hold") or load.getInst().getMaster().getName().startswith("HB"):
                pending.append(load.getInst())
    return False


def kind_of(inst, group):
    master = inst.getMaster().getName()
    name = inst.getName()
    if inst.getMaster().isBlock():
        return "memories, Liberty power"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")):
        return "tie, tap and filler cells"
    if master.startswith("ICG"):
        return "clock gates"
    if group == "sequential" or master.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "flops and latches"
    if group == "clock" and re.match(r"(BUF|INV|CKINV)", master):
        output = inst.findITerm("Y")
        loads = [] if output is None or output.getNet() is None else \
            [load for load in output.getNet().getITerms() if not load.isOutputSignal()]
        return "clock tree dummy loads" if name.startswith("clkload") or not loads else "clock buffers and inverters"
    if name.startswith("hold") or master.startswith("HB"):
        if hold_cell_memory(inst) is not None:
            return "hold and delay cells at SRAM inputs"
        return "hold and delay cells in scan links" if scan_link_hold(inst) else "hold and delay cells elsewhere"
    if re.match(r"(input|output)\d+$", name) or name.startswith("scan_port_buffer"):
        return "port buffers"
    return "logic"


def register_group(name):
    """An RTL register's name without its bit and array indices."""
    return re.sub(r"\[\d+\]", "[*]", name.replace("\\", "")).rsplit("$", 1)[0]


def gated(inst):
    """True when a flop's clock comes through a clock gate, through any buffers of the tree."""
    clock = inst.findITerm("CLK")
    net = None if clock is None else clock.getNet()
    for _ in range(64):
        if net is None:
            return False
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return False
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            return True
        if not re.match(r"(BUF|INV|CKINV)", master):
            return False
        source = driver.getInst().findITerm("A")
        net = None if source is None else source.getNet()
    return False


def table(header, rows, widths):
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                              for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="the power folder of a sign-off run")
    parser.add_argument("--report", required=True, help="that run's report.json")
    parser.add_argument("--limits", required=True, help="the limits file that holds power.macro_mw")
    parser.add_argument("--groups", type=int, default=12, help="ungated register groups to list")
    parser.add_argument("--out")
    parser.add_argument("--label", help="the run that made the figures, named in the output's header")
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    rows = read_instances(os.path.join(args.power, "instances.tsv"))
    groups = read_groups(os.path.join(args.power, "clocks.log"))
    if not os.path.isfile(args.report):
        fail(f"no {args.report}")
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{args.report} lacks {', '.join(missing)}")
    with open(args.limits, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{args.limits} has no power.macro_mw")
    if not os.path.isfile(args.odb):
        fail(f"no {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    _, units = cell_units(block)

    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(float)
    flops = {True: [0, 0.0], False: [0, 0.0]}
    ungated_groups = collections.defaultdict(lambda: [0, 0.0])
    seen = set()
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in rows:
            fail(f"{name} of the layout is not in instances.tsv")
        seen.add(name)
        watts = rows[name][4]
        kind = kind_of(inst, groups.get(name))
        by_kind[kind][0] += 1
        by_kind[kind][1] += watts
        if inst.getMaster().isBlock():
            estimate = estimates.get(inst.getMaster().getName())
            if estimate is None:
                fail(f"power.macro_mw has no estimate for {inst.getMaster().getName()}")
            by_kind["memories, the specification's estimates"][0] += 1
            by_kind["memories, the specification's estimates"][1] += estimate / 1e3
            watts += estimate / 1e3
            unit = unit_of_name(inst.getName())
        else:
            unit = units.get(inst.getName())
        by_unit[unit or "ports, clock roots, taps and fill"] += watts
        if kind == "flops and latches" and inst.getMaster().getName().startswith(("DFF", "SDF")):
            is_gated = gated(inst)
            flops[is_gated][0] += 1
            flops[is_gated][1] += watts
            if not is_gated:
                group = ungated_groups[register_group(name)]
                group[0] += 1
                group[1] += watts
    if seen != set(rows):
        fail(f"{len(set(rows) - seen)} instances of instances.tsv are not in the layout")

    total = sum(watts for _, watts in by_kind.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.05 * figures["power_mw"]:
        fail(f"the kinds add up to {total * 1e3:.1f} mW, against the run's power_mw of {figures['power_mw']}")

    source = args.label if args.label else args.power
    lines = [f".. Generated by scripts/power_breakdown.py from {source} and its {os.path.basename(args.odb)}; do not edit.", ""]
    lines += table(("sign-off figure", "mW"), [(name, f"{figures[name]:.2f}") for name in FIGURES], (26, 9))
    lines += table(("kind of cell", "cells", "mW", "share"),
                   [(kind, f"{by_kind[kind][0]:,}", f"{by_kind[kind][1] * 1e3:.2f}", f"{100 * by_kind[kind][1] / total:.1f}%")
                    for kind in KINDS] + [("total", f"{sum(count for count, _ in by_kind.values()) - by_kind[KINDS[0]][0]:,}",
                                           f"{total * 1e3:.2f}", "100.0%")],
                   (39, 7, 8, 6))
    lines += table(("unit", "mW"), [(unit, f"{watts * 1e3:.2f}") for unit, watts in
                                    sorted(by_unit.items(), key=lambda item: -item[1])], (33, 8))
    lines += table(("flops", "count", "mW", "uW each"),
                   [(label, f"{flops[state][0]:,}", f"{flops[state][1] * 1e3:.2f}",
                     f"{1e6 * flops[state][1] / max(flops[state][0], 1):.3f}")
                    for label, state in (("behind a clock gate", True), ("on a free clock", False))], (20, 7, 7, 8))
    listed = sorted(ungated_groups.items(), key=lambda item: -item[1][1])[:args.groups]
    lines += table(("register group on a free clock", "flops", "mW", "uW each"),
                   [(group, f"{count:,}", f"{watts * 1e3:.3f}", f"{1e6 * watts / count:.3f}") for group, (count, watts) in listed],
                   (58, 6, 7, 8))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    checklib.finish(NAME, True, f"{total * 1e3:.1f}mW")


checklib.run(NAME, main)
