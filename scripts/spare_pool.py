# Spare cells of a database: where they are, which are still free, and whether the pool is intact
# Run as: openroad -python -exit -no_splash scripts/spare_pool.py -- --odb DB.odb --chains scan_chains_leaf.tsv --out REPORT.tsv
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

NAME = "spare_pool"
CLOCK_PORTS = ("clk", "ring_clk")
PADDING_SITES = 2
THROUGH_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
PAIR_NAME = re.compile(r"^(spare_[^_]+_\d+_sync)\.stage\\?\[([01])\\?\]$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tie(inst):
    return inst.getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH") or inst.getMaster().getName().startswith("TIE")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def trace_clock(iterm):
    # Back from a clock pin through buffers, inverters and clock gates: (port, first gate on the way)
    gate = None
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None, gate
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0], gate
        source = driver(net)
        if source is None:
            return None, gate
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gate = gate or inst.getName()
            iterm = inst.findITerm("CLK")
        elif THROUGH_CELLS.match(master):
            iterm = inst.findITerm("A")
        else:
            return None, gate
        if iterm is None:
            return None, gate
    return None, gate


def scan_only(net, depth=0):
    # True when a net feeds nothing but scan inputs and scan ports, through repair's buffers
    if depth > 16:
        return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            continue
        if THROUGH_CELLS.match(master) and not inst.getName().startswith("spare_"):
            output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
            if output is not None and output.getNet() is not None and scan_only(output.getNet(), depth + 1):
                continue
        return False
    return True


def connection(inst, tie_nets, faults):
    # State of one spare, and a fault when it is wired on one side only.
    # A flop's scan and clock pins are always wired, so only its D pin and any load of its output other than
    # the scan path count.
    name = inst.getName()
    if is_flop(inst):
        data = [inst.findITerm("D")]
        outputs = [inst.findITerm("QN")]
        loaded = [iterm for iterm in outputs if iterm.getNet() is not None and not scan_only(iterm.getNet())]
    else:
        data = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        loaded = [iterm for iterm in outputs if iterm.getNet() is not None]
    off_tie = [iterm for iterm in data if iterm.getNet() is None or iterm.getNet().getName() not in tie_nets]

    if not off_tie and not loaded:
        return "free"
    if not off_tie:
        pin = loaded[0]
        faults.append(f"{name}: half-connected, inputs on spare ties but output {pin.getMTerm().getName()} "
                      f"on {pin.getNet().getName()}")
    elif not loaded:
        pin = off_tie[0]
        net = pin.getNet().getName() if pin.getNet() is not None else "no net"
        faults.append(f"{name}: half-connected, {pin.getMTerm().getName()} on {net} but the output is open")
    return "used"


def read_chains(path, block, faults):
    places = {}
    if not os.path.isfile(path):
        faults.append(f"chains file {path} does not exist")
        return places
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                faults.append(f"chains file line {number}: cannot parse '{line}'")
                continue
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if block.findInst(name) is None:
                faults.append(f"chains file line {number}: no instance {name} in the database")
                continue
            if name in places:
                faults.append(f"chains file line {number}: {name} is listed twice")
                continue
            places[name] = (chain, position)
    return places


def row_cells(block):
    # Logic cells and macros by row, each row's cells as sorted (x min, x max, name)
    row_ys = sorted({row.getOrigin()[1] for row in block.getRows()})
    height = block.getRows()[0].getSite().getHeight()
    rows = {y: [] for y in row_ys}
    for inst in block.getInsts():
        if checklib.is_physical_only(inst.getMaster()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        first = bisect.bisect_left(row_ys, box.yMin() - height + 1)
        for y in row_ys[first:]:
            if y >= box.yMax():
                break
            rows[y].append((box.xMin(), box.xMax(), inst.getName()))
    for cells in rows.values():
        cells.sort()
    return rows


def padding(inst, rows, site, faults):
    name = inst.getName()
    if not inst.isPlaced():
        faults.append(f"{name}: padding lost, the cell is not placed")
        return
    box = inst.getBBox()
    if box.yMin() not in rows:
        faults.append(f"{name}: padding lost, the cell is off the rows")
        return
    cells = rows[box.yMin()]
    west = None
    east = None
    for x_min, x_max, other in cells:
        if other == name:
            continue
        if x_max <= box.xMin():
            if west is None or x_max > west[0]:
                west = (x_max, other)
        elif x_min >= box.xMax():
            if east is None or x_min < east[0]:
                east = (x_min, other)
        else:
            faults.append(f"{name}: padding lost, overlaps {other}")
            return
    # Only other cells count, so a spare at the end of a row passes on that side.
    for side, gap, other in (("west", None if west is None else box.xMin() - west[0], west),
                             ("east", None if east is None else east[0] - box.xMax(), east)):
        if gap is not None and gap < PADDING_SITES * site:
            sites = f"{gap / site:g} free site" + ("" if gap == site else "s")
            faults.append(f"{name}: padding lost, {sites} on the {side} to {other[1]}")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = checklib.database_arguments()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = checklib.parse(parser)
    block = checklib.read_block(NAME, args.odb)
    dbu = block.getDbUnitsPerMicron()
    site = block.getRows()[0].getSite().getWidth()
    faults = []

    spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")),
                    key=lambda inst: natural(inst.getName()))
    if not spares:
        faults.append(f"no spare cell in {args.odb}")
    tie_nets = set()
    for inst in spares:
        if is_tie(inst):
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    tie_nets.add(iterm.getNet().getName())
    places = read_chains(args.chains, block, faults)
    rows = row_cells(block)

    # Each spare
    lines = []
    pairs = {}
    summary = {}
    for inst in spares:
        name = inst.getName()
        region = name.split("_")[1] if name.count("_") >= 2 else "?"
        kind = inst.getMaster().getName()
        x, y = inst.getLocation()
        clock_net = domain = gated = chain = position = "-"
        if is_tie(inst):
            state = "tie"
        else:
            state = connection(inst, tie_nets, faults)
        if is_flop(inst):
            clock = inst.findITerm("CLK")
            clock_net = clock.getNet().getName() if clock.getNet() is not None else "-"
            port, gate = trace_clock(clock)
            domain = port or "-"
            gated = "yes" if gate else "no"
            wanted = "ring_clk" if region == "ring" else "clk"
            if gate:
                faults.append(f"{name}: clock {clock_net} is below clock gate {gate}")
            if port not in CLOCK_PORTS:
                faults.append(f"{name}: clock {clock_net} does not trace to a clock port")
            elif port != wanted:
                faults.append(f"{name}: clock traces to {port}, the {region} region's spare flops must be on {wanted}")
            if name in places:
                chain, position = places[name]
            found = PAIR_NAME.match(name)
            if found:
                pairs.setdefault(found.group(1), {})[found.group(2)] = name
            else:
                faults.append(f"{name}: pair split, the name is not a spare pair's stage")
        padding(inst, rows, site, faults)
        lines.append([name, region, kind, f"{x / dbu:.3f}", f"{y / dbu:.3f}", state, clock_net, domain, gated,
                      str(chain), str(position)])
        counts = summary.setdefault((region, kind), {"free": 0, "used": 0, "tie": 0})
        counts[state] += 1

    # Pairs in the chains
    for pair, stages in sorted(pairs.items(), key=lambda item: natural(item[0])):
        for stage in ("0", "1"):
            if stage not in stages:
                faults.append(f"{pair}: pair split, no stage[{stage}] in the database")
            elif stages[stage] not in places:
                faults.append(f"{stages[stage]}: pair split, missing from the chains file")
        if len(stages) == 2 and stages["0"] in places and stages["1"] in places:
            first = places[stages["0"]]
            second = places[stages["1"]]
            if first[0] != second[0] or second[1] != first[1] + 1:
                faults.append(f"{pair}: pair split, stage[0] at chain {first[0]} position {first[1]}, "
                              f"stage[1] at chain {second[0]} position {second[1]}")

    with open(args.out, "w") as report:
        report.write("\t".join(["name", "region", "kind", "x_um", "y_um", "state", "clock_net", "clock_domain",
                                "clock_gate", "chain", "position"]) + "\n")
        for line in lines:
            report.write("\t".join(line) + "\n")

    # Summary
    print(f"{'region':10s} {'kind':24s} {'free':>5s} {'used':>5s} {'ties':>5s}")
    for (region, kind), counts in sorted(summary.items(), key=lambda item: (natural(item[0][0]), item[0][1])):
        print(f"{region:10s} {kind:24s} {counts['free']:5d} {counts['used']:5d} {counts['tie']:5d}")
    free = sum(counts["free"] for counts in summary.values())
    used = sum(counts["used"] for counts in summary.values())
    ties = sum(counts["tie"] for counts in summary.values())
    print(f"{'all':10s} {'':24s} {free:5d} {used:5d} {ties:5d}")
    print(f"{len(spares)} spare cells in {len({key[0] for key in summary})} regions, {len(pairs)} flop pairs, "
          f"report in {args.out}")

    figure = f"{free}/{free + used}"
    if faults:
        for fault in faults:
            print(fault)
        count = f"{len(faults)} fault" + ("" if len(faults) == 1 else "s")
        checklib.finish(NAME, False, figure, f"{count}, first: {faults[0]}")
    checklib.finish(NAME, True, figure)


checklib.run(NAME, main)
