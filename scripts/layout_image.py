# Renders a PNG of a colusa_bpd database: layout_image.py DATABASE.odb IMAGE.png
# Run with a Python that has KLayout; the script reads the database through openroad -python itself.
import json
import os
import subprocess
import sys
import tempfile

# Drawn groups and their colours: standard cells, spare cells, taps, memories, soft blockages, pins and M7
# supply straps
STYLE = {
    "cells": (0x7fb2e5, 0x4a90d9, 0),
    "spares": (0xf39c12, 0xd35400, 0),
    "taps": (0xb0b0b0, 0xb0b0b0, 0),
    "memories": (0x404040, 0x202020, 0),
    "soft": (0x6fbf4a, 0x4f9f2a, 9),
    "pins": (0xd94a4a, 0xd94a4a, 0),
    "straps": (0x9b59b6, 0x9b59b6, 0),
}


def dump(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    shapes = {name: [] for name in STYLE}
    shapes["die"] = [list(block.getDieArea().ll()) + list(block.getDieArea().ur())]
    for inst in block.getInsts():
        box = inst.getBBox()
        rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        master = inst.getMaster()
        if master.isBlock():
            shapes["memories"].append(rect)
        elif master.getName().startswith("TAPCELL"):
            shapes["taps"].append(rect)
        elif inst.getName().startswith("spare_"):
            shapes["spares"].append(rect)
        else:
            shapes["cells"].append(rect)
    for blockage in block.getBlockages():
        if blockage.isSoft():
            box = blockage.getBBox()
            shapes["soft"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if bterm.getSigType() in ("POWER", "GROUND"):
                    shapes["straps"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
                else:
                    shapes["pins"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    with open(output, "w") as handle:
        json.dump({"dbu": block.getDbUnitsPerMicron(), "shapes": shapes}, handle)


def render(database, image):
    import klayout.db as kdb
    import klayout.lay as lay

    with tempfile.TemporaryDirectory() as work:
        boxes = os.path.join(work, "boxes.json")
        subprocess.run(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--dump", database, boxes],
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        with open(boxes) as handle:
            data = json.load(handle)

    layout = kdb.Layout()
    layout.dbu = 1.0 / data["dbu"]
    top = layout.create_cell("colusa_bpd")
    layers = {}
    for number, name in enumerate(["die"] + list(STYLE)):
        layers[name] = layout.layer(number + 1, 0, name)
        for x1, y1, x2, y2 in data["shapes"][name]:
            top.shapes(layers[name]).insert(kdb.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for name in ["soft", "cells", "spares", "taps", "memories", "straps", "pins"]:
        props = lay.LayerPropertiesNode()
        props.source_layer_index = layers[name]
        props.source_cellview = index
        fill, frame, pattern = STYLE[name]
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1400, 1000)
    print(f"wrote {image}")


if len(sys.argv) > 1 and sys.argv[1] == "--dump":
    dump(sys.argv[2], sys.argv[3])
else:
    render(sys.argv[1], sys.argv[2])
