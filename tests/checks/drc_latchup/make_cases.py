# Three small layouts for drc_latchup's bad-input test: an NMOS device with a substrate contact 10 um away
# (good), the same contact 40 um away (far) and none at all (bare). Layers are the deck's numbers, read from
# the deck by name so that they match it: make_cases.py DECK OUT_DIR
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

deck, out = sys.argv[1:]
text = ElementTree.parse(deck).getroot().findtext("text")
layers = {m.group(1): (int(m.group(2)), int(m.group(3)))
          for m in re.finditer(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)", text, re.M)}


def layout(tap_at):
    lay = db.Layout()
    lay.dbu = 0.001
    top = lay.create_cell("colusa_bpd")

    def box(name, x0, y0, x1, y1):
        top.shapes(lay.layer(*layers[name])).insert(db.DBox(x0, y0, x1, y1))

    # The device: active crossed by a gate, in NSELECT, outside any NWELL
    box("active", 0.0, 0.0, 0.5, 0.2)
    box("gate", 0.2, -0.1, 0.25, 0.3)
    box("nselect", -0.1, -0.1, 0.6, 0.3)
    if tap_at is not None:
        box("active", tap_at, 0.0, tap_at + 0.2, 0.2)
        box("pselect", tap_at - 0.1, -0.1, tap_at + 0.3, 0.3)
    return lay


os.makedirs(out, exist_ok=True)
for name, tap_at in (("good", 10.0), ("far", 40.0), ("bare", None)):
    layout(tap_at).write(os.path.join(out, f"{name}.gds"))
