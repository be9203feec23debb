# Report: for each scan link, whether the two flops share a clock leaf net, and whether hold cells sit in it
#
# Run as: openroad -python -exit -no_splash scripts/scan_link_leaves.py -- --odb FILE
# It traces each scan flop's SI pin back through repair's hold cells (instances named hold*) to the flop that
# drives it, and counts the links by "same leaf net or not" and "hold cells or not". A report only: it
# passes or fails nothing.
import argparse
import sys

import odb


def clock_net(inst):
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    return net.getName() if net else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    counts = {(same, held): 0 for same in (True, False) for held in (True, False)}
    untraced = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        net = inst.findITerm("SI").getNet()
        hold_cells = 0
        source = None
        while net is not None:
            cell = driver(net)
            if cell is None:
                break
            master = cell.getMaster().getName()
            if master.startswith(("SDF", "DFF")):
                source = cell
                break
            if cell.getName().startswith("hold"):
                hold_cells += 1
                net = cell.findITerm("A").getNet()
                continue
            break
        if source is None:
            untraced += 1
            continue
        counts[(clock_net(source) == clock_net(inst), hold_cells > 0)] += 1
    print(f"links on one leaf net: {counts[(True, True)]} with hold cells, {counts[(True, False)]} without")
    print(f"links across leaf nets: {counts[(False, True)]} with hold cells, {counts[(False, False)]} without")
    print(f"scan inputs not traced to a flop (ports, port buffers, other logic): {untraced}")


main()
