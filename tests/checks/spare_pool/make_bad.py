# Copy of a database or chains file with one fault in its spare pool: make_bad.py gated|crowded|swapped|dropped GOOD BAD
import re
import sys

mode, good, bad = [argument for argument in sys.argv[1:] if argument != "--"]
PAIR_STAGE = re.compile(r"^spare_[^_]+_\d+_sync\.stage\\?\[([01])\\?\]$")


def read_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def write_block(db, path):
    import odb

    odb.write_db(db, path)


def spares(block, flops):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("spare_") and master.startswith("SDF") == flops and not master.startswith("TIE"):
            found.append(inst)
    return sorted(found, key=lambda inst: inst.getName())


def chain_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def spare_rows(lines):
    # Indices of the chains file's lines that hold a spare pair's stage, with the stage
    rows = []
    for index, line in enumerate(lines):
        fields = line.split("\t")
        found = PAIR_STAGE.match(fields[2]) if len(fields) == 4 else None
        if found:
            rows.append((index, found.group(1), fields))
    return rows


# Spare flop clocked below a clock gate
if mode == "gated":
    db, block = read_block(good)
    flop = spares(block, True)[0]
    gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")
                    and inst.findITerm("GCLK").getNet() is not None), key=lambda inst: inst.getName())
    net = gates[0].findITerm("GCLK").getNet()
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(net)
    print(f"{flop.getName()}/CLK now on {net.getName()}, the output of {gates[0].getName()}")
    write_block(db, bad)

# Spare gate moved up to one site from its east neighbour
elif mode == "crowded":
    db, block = read_block(good)
    site = block.getRows()[0].getSite().getWidth()
    logic = [inst for inst in block.getInsts() if inst.getMaster().getType() not in
             ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")]
    for spare in spares(block, False):
        box = spare.getBBox()
        east = [inst.getBBox().xMin() for inst in logic if inst.getBBox().yMin() < box.yMax()
                and inst.getBBox().yMax() > box.yMin() and inst.getBBox().xMin() >= box.xMax()]
        if east and min(east) - box.xMax() >= 2 * site:
            x, y = spare.getLocation()
            shift = min(east) - box.xMax() - site
            spare.setLocation(x + shift, y)
            print(f"{spare.getName()} moved {shift} database units east, one site short of its neighbour")
            break
    write_block(db, bad)

# Stages of one pair in reverse order
elif mode == "swapped":
    lines = chain_lines(good)
    rows = spare_rows(lines)
    first = next(row for row in rows if row[1] == "0")
    second = next(row for row in rows if row[1] == "1" and row[2][2].startswith(first[2][2].split(".stage")[0] + "."))
    first[2][1], second[2][1] = second[2][1], first[2][1]
    lines[first[0]] = "\t".join(first[2])
    lines[second[0]] = "\t".join(second[2])
    print(f"positions of {first[2][2]} and {second[2][2]} swapped")
    with open(bad, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# Second stage of one pair left out
elif mode == "dropped":
    lines = chain_lines(good)
    index, _, fields = next(row for row in spare_rows(lines) if row[1] == "1")
    del lines[index]
    print(f"{fields[2]} left out of the chains file")
    with open(bad, "w") as handle:
        handle.write("\n".join(lines) + "\n")

else:
    sys.exit(f"unknown mode {mode}")
