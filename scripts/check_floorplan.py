# Holds a placed colusa_bpd database and the flow settings to the floorplan and scan targets.
# Run as: openroad -python -exit -no_splash scripts/check_floorplan.py -- --odb FILE --synth 1_synth.odb --config flow/config.mk --pins flow/pin_order.txt
# With --only utilization it judges utilization alone and ends with a CHECK line.

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

ASPECT = 1.4
STARTING_UTILIZATION = 0.50
STARTING_TOLERANCE = 0.01
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SCAN_MASTERS = re.compile(r"^SDFH")


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+\$\(FLOW_SCRIPTS\)/(\S+)", line)
            if include:
                read_config(os.path.join(folder, include.group(1)), settings)
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), match.group(2))
                settings[match.group(1)] = value
    return settings


def read_pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


class Report:
    def __init__(self, listed=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.listed = set(listed)

    def check(self, name, problems, detail=""):
        # A miss listed in signoff/pending is shown but does not fail the run, and a listed item that
        # passes fails, so the list cannot go stale.
        if name in self.listed:
            if problems:
                self.open += 1
                print(f"OPEN  {name} (listed in signoff/pending)")
                for problem in problems[:20]:
                    print(f"      {problem}")
                return
            problems = [f"passes ({detail}), but signoff/pending still lists it"]
        if problems:
            self.failed += 1
            print(f"FAIL  {name}")
            for problem in problems[:20]:
                print(f"      {problem}")
            if len(problems) > 20:
                print(f"      ... and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS  {name}{': ' + detail if detail else ''}")

    def not_applicable(self, name, reason):
        self.open += 1
        print(f"N/A   {name}: {reason}")


def plain(name):
    return name.replace("\\", "")


# Memory plan: master, instance pattern with its index, and the side its pins face by index
MEMORY_PLAN = [
    ("fakeram7_2048x39", r"u_peel\.u_list\.u_macro$()", lambda i: "west", 1),
    ("fakeregfile_128x64", r"u_peel\.u_counter\.u_macro$()", lambda i: "east", 1),
    ("fakeregfile_64x64", r"g_bank\[(\d+)\]\.u_bank\.u_regfile\.u_macro$", lambda i: "east" if i < 4 else "west", 8),
    ("fakeram7_64x28", r"g_lane\[(\d+)\]\.u_lane\.u_message_ram\.u_macro$", lambda i: "east" if i < 4 else "west", 8),
    ("fakeram_256x64", r"g_ram\[(\d+)\]\.u_ram\.u_macro$", lambda i: "east" if i < 2 else "west", 4),
]


def pin_side(inst):
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distance = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distance, key=distance.get)


def on_track(block, inst, facing):
    tech = block.getDataBase().getTech()
    if facing in ("east", "west"):
        grid = block.findTrackGrid(tech.findLayer("M4"))
        origin, _, step = grid.getGridPatternY(0)
        axis = "y"
    else:
        grid = block.findTrackGrid(tech.findLayer("M5"))
        origin, _, step = grid.getGridPatternX(0)
        axis = "x"
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        centre = (pin.xMin() + pin.xMax()) // 2 if axis == "x" else (pin.yMin() + pin.yMax()) // 2
        if (centre - origin) % step:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--pending")
    parser.add_argument("--only", choices=["utilization"])
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    settings = read_config(args.config)
    if args.only == "utilization":
        checklib.run("utilization", lambda: utilization_check(args.odb, args.synth, settings))
        return
    if not args.pins:
        parser.error("--pins is needed for the whole check")
    order = read_pin_order(args.pins)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    report = Report(read_pending(args.pending) if args.pending else ())

    # Outline
    width = die.dx() / dbu
    height = die.dy() / dbu
    ratio = width / height
    problems = []
    if abs(ratio / ASPECT - 1) > 0.01:
        problems.append(f"die {width:.3f} x {height:.3f} um has ratio {ratio:.4f}, not {ASPECT} within 1%")
    if width <= height:
        problems.append("the long side is not the north edge")
    report.check("outline", problems, f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f}, long side north")

    # Utilization
    starting, synth_area, core_area = starting_utilization(block, args.synth)
    utilization, cell_area, macro_area, core_area = measure_utilization(block)
    print(f"INFO  utilization of this database, not judged: {100 * utilization:.1f}% ({cell_area:.0f} um2 of "
          f"standard cells, {macro_area:.0f} um2 of macros)")
    problems = utilization_problems(starting, settings)
    report.check("utilization", problems, f"starting {100 * starting:.1f}% ({synth_area:.0f} um2 synthesized "
                 f"over a core of {core_area:.0f} um2)")

    # Memories
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    if len(memories) != 22:
        problems.append(f"{len(memories)} memories, not 22")
    facing = {}
    for master, pattern, side_of, count in MEMORY_PLAN:
        found = [inst for inst in memories if inst.getMaster().getName() == master]
        if len(found) != count:
            problems.append(f"{len(found)} instances of {master}, not {count}")
        for inst in found:
            name = plain(inst.getName())
            match = re.search(pattern, name)
            if not match:
                problems.append(f"{name} does not match the planned name {pattern}")
                continue
            index = int(match.group(1)) if match.group(1) else 0
            wanted = side_of(index)
            actual = pin_side(inst)
            facing[inst.getName()] = actual
            if actual != wanted:
                problems.append(f"{name} ({inst.getOrient()}) has pins facing {actual}, planned {wanted}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
            if not on_track(block, inst, actual):
                problems.append(f"{name} has signal pins off the routing tracks")
            box = inst.getBBox()
            if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
                problems.append(f"{name} is not inside the core")
    list_ram = [inst for inst in memories if inst.getMaster().getName() == "fakeram7_2048x39"]
    site = round(0.054 * dbu)
    if list_ram and core.xMax() - list_ram[0].getBBox().xMax() >= site:
        problems.append("the check-list RAM does not lie on the east edge of the core")
    for inst in memories:
        if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
            problems.append(f"{plain(inst.getName())} is turned ({inst.getOrient()}); its first pin then has no access")
    report.check("memories", problems, "22 placed, fixed, on track, pins facing as planned")

    # Halos and keep-outs
    # A halo holds when no row reaches into a memory's outline grown by it.
    halo = round(float(settings.get("MACRO_HALO_UM", "0")) * dbu)
    soft = [b for b in block.getBlockages() if b.isSoft()]
    rows = [row.getBBox() for row in block.getRows()]
    problems = []
    if halo <= 0:
        problems.append("MACRO_HALO_UM is not set")
    for inst in memories:
        name = plain(inst.getName())
        outline = inst.getBBox()
        x1, y1 = outline.xMin() - halo, outline.yMin() - halo
        x2, y2 = outline.xMax() + halo, outline.yMax() + halo
        for row in rows:
            if row.xMin() < x2 and x1 < row.xMax() and row.yMin() < y2 and y1 < row.yMax():
                problems.append(f"a row at ({row.xMin() / dbu:.3f}, {row.yMin() / dbu:.3f}) reaches into the halo of {name}")
                break
    if not soft:
        problems.append("no soft blockage over the channels between memories")
    report.check("halos", problems, f"{halo / dbu:.2f} um of rows kept clear around 22 memories, {len(soft)} soft channel blockages")

    # Pins
    problems = []
    middle = die.xMin() + die.dx() / 2
    north = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if len(pins) != 1:
            problems.append(f"{name} has {len(pins)} pins")
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if box.yMax() == die.yMax():
            north.append((x, name))
            if box.dy() <= box.dx():
                problems.append(f"{name} does not reach into the die from the north edge")
            if name.startswith("syn_") and x >= middle:
                problems.append(f"{name} is not in the west half of the north edge")
            if name.startswith("cor_") and x <= middle:
                problems.append(f"{name} is not in the east half of the north edge")
            if name in ("clk", "rst_n") and abs(x - middle) > 0.05 * die.dx():
                problems.append(f"{name} is not at the centre of the north edge")
        elif box.xMin() == die.xMin():
            if box.dx() <= box.dy():
                problems.append(f"{name} does not reach into the die from the west edge")
            if name.startswith("ring_") and y <= die.yMin() + die.dy() / 2:
                problems.append(f"{name} is not in the north part of the west edge")
            elif name.startswith("scan_") and y >= die.yMin() + die.dy() / 2:
                problems.append(f"{name} is not in the south part of the west edge")
            elif not name.startswith(("ring_", "scan_")):
                problems.append(f"{name} is on the west edge")
        else:
            problems.append(f"{name} is on neither the north nor the west edge")
    placed_order = [name for _, name in sorted(north)]
    if placed_order != order:
        for position, (wanted, actual) in enumerate(zip(order, placed_order)):
            if wanted != actual:
                problems.append(f"north pin {position} is {actual}, the order file has {wanted}")
                break
        if len(placed_order) != len(order):
            problems.append(f"{len(placed_order)} pins on the north edge, the order file has {len(order)}")
    report.check("pins", problems, f"{len(north)} north pins in file order, ring and scan on the west edge")

    # Routing layers
    problems = []
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    if top not in ALLOWED_LAYERS:
        problems.append(f"MAX_ROUTING_LAYER is {top}")
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                for layer in layers:
                    if layer.getName() in ("M8", "M9", "Pad"):
                        problems.append(f"supply net {net.getName()} has a shape on {layer.getName()}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() not in ALLOWED_LAYERS:
                    problems.append(f"pin {bterm.getName()} is on {layer.getName()}")
                if bterm.getSigType() in ("POWER", "GROUND") and layer is not None and layer.getName() != "M7":
                    problems.append(f"supply pin {bterm.getName()} is on {layer.getName()}, not M7")
    report.check("layers", sorted(set(problems)), "signals and supplies within M1 to M7, supply pins on M7")

    # Scan chains
    scan_flops = [inst for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName())]
    if not scan_flops:
        report.not_applicable("scan", "no scan flop in the design yet; chains are stitched in a later stage")
    else:
        problems, lengths = trace_chains(block, scan_flops)
        report.check("scan", problems, f"16 chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                     "one clock each, none ending on a synchronizer's first stage")

    print(f"{report.passed} passed, {report.failed} failed, {report.open} open or not applicable")
    sys.exit(1 if report.failed else 0)


REPEATERS = re.compile(r"^(BUF|INV|HB)")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def fanout(net):
    """Scan data pins and ports that a net reaches through buffers and inverters"""
    flops, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and SCAN_MASTERS.match(master):
                flops.append(inst)
            elif REPEATERS.match(master):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return flops, ports


def clock_port(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            iterm = driver.getInst().findITerm("CLK")
        elif REPEATERS.match(master) or master.startswith("CKINV"):
            iterm = driver.getInst().findITerm("A")
        else:
            return None
    return None


def data_source(inst):
    """The scan flop behind a flop's D pin, through buffers and inverters"""
    iterm = inst.findITerm("D")
    for _ in range(16):
        net = iterm.getNet()
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if SCAN_MASTERS.match(master):
            return driver.getInst().getName()
        if not REPEATERS.match(master):
            return None
        iterm = driver.getInst().findITerm("A")
    return None


def first_synchronizer_stage(inst):
    match = re.match(r"^(.*_sync)\.stage", plain(inst.getName()))
    if not match:
        return False
    source = data_source(inst)
    return source is None or not plain(source).startswith(match.group(1) + ".stage")


# Utilization is standard cells and macros over the core. Fill, decap and taps are left out, as in the
# outline's sizing from the synthesized netlist.
def cell_areas(block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not checklib.is_physical_only(master):
            cell_area += area
    return cell_area, macro_area


def core_area_of(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    return core.dx() * core.dy() / dbu / dbu


def measure_utilization(block):
    cell_area, macro_area = cell_areas(block)
    core_area = core_area_of(block)
    return (cell_area + macro_area) / core_area, cell_area, macro_area, core_area


# The specification's figure is the starting utilization: the synthesized netlist's cells and macros over
# the core of the database under check. Scan swap, the tree and repair come later and are not judged.
def starting_utilization(block, synth_path):
    synth_block = checklib.read_block("utilization", synth_path)
    cell_area, macro_area = cell_areas(synth_block)
    core_area = core_area_of(block)
    return (cell_area + macro_area) / core_area, cell_area + macro_area, core_area


def utilization_problems(starting, settings):
    problems = []
    if settings.get("OUTLINE_UTILIZATION") != "0.50":
        problems.append(f"OUTLINE_UTILIZATION is {settings.get('OUTLINE_UTILIZATION')}, not the starting 0.50")
    if abs(starting - STARTING_UTILIZATION) > STARTING_TOLERANCE:
        problems.append(f"starting utilization {100 * starting:.1f}% is not {100 * STARTING_UTILIZATION:.0f}% "
                        f"within {100 * STARTING_TOLERANCE:.0f} point")
    return problems


def utilization_check(path, synth_path, settings):
    block = checklib.read_block("utilization", path)
    starting, synth_area, core_area = starting_utilization(block, synth_path)
    utilization, cell_area, macro_area, _ = measure_utilization(block)
    print(f"synthesized cells and macros {synth_area:.1f} um2, core {core_area:.1f} um2")
    print(f"this database, not judged: standard cells {cell_area:.1f} um2 (fill, decap and taps left out), "
          f"macros {macro_area:.1f} um2, {100 * utilization:.1f}% of the core")
    problems = utilization_problems(starting, settings)
    figure = f"{100 * starting:.1f}%"
    if problems:
        checklib.finish("utilization", False, figure, "; ".join(problems))
    checklib.finish("utilization", True, figure)


def read_pending(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


def trace_chains(block, scan_flops):
    problems = []
    remaining = {inst.getName() for inst in scan_flops}
    lengths = []
    for index in range(16):
        source = block.findBTerm(f"scan_in[{index}]")
        sink = block.findBTerm(f"scan_out[{index}]")
        wanted_clock = "ring_clk" if index == 15 else "clk"
        if source is None or sink is None or source.getNet() is None:
            problems.append(f"chain {index} has no connected scan_in or scan_out port")
            continue
        net = source.getNet()
        length = 0
        last = None
        ended = False
        while length <= len(scan_flops):
            flops, ports = fanout(net)
            if len(flops) > 1:
                problems.append(f"chain {index} forks after {length} flops")
                break
            if not flops:
                ended = f"scan_out[{index}]" in ports
                break
            last = flops[0]
            remaining.discard(last.getName())
            length += 1
            clock = clock_port(last)
            if clock != wanted_clock:
                problems.append(f"chain {index} holds {plain(last.getName())}, clocked by {clock}, not {wanted_clock}")
            output = last.findITerm("QN")
            net = output.getNet()
            if net is None:
                break
        if not ended:
            problems.append(f"chain {index} does not reach scan_out[{index}] after {length} flops")
        if length == 0:
            problems.append(f"chain {index} is empty")
        elif last is not None and first_synchronizer_stage(last):
            problems.append(f"chain {index} ends on the synchronizer first stage {plain(last.getName())}")
        lengths.append(length)
    if remaining:
        problems.append(f"{len(remaining)} scan flops are on no chain")
    return problems, lengths


main()
