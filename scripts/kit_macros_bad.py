#!/usr/bin/env python3
# ============================================================================
# kit_macros_bad.py : failing inputs of kit_macros.py
# ============================================================================
"""Write two failing inputs of kit_macros.py into a folder.

    kit_macros_bad.py KIT.gds DIR

DIR/wrapped.gds holds the kit's SRAM unaltered under a wrapper cell, and
DIR/altered.gds the same with one extra Metal1 shape in the SRAM's top cell.
DIR/outside.lyrdb holds one marker of the rule metal1_pin_Offgrid inside
the SRAM and one outside it. kit_macros.py must fail on altered.gds (the
shapes) and on wrapped.gds with outside.lyrdb (the marker outside).
"""

import os
import sys

import klayout.db as db

kit_path, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

layout = db.Layout()
layout.read(kit_path)
macro = layout.top_cells()[0]
wrapper = layout.create_cell("wrapper")
wrapper.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(10.0, 10.0)))
layout.write(os.path.join(folder, "wrapped.gds"))
macro.shapes(layout.layer(8, 0)).insert(db.DBox(20.0, 20.0, 21.0, 21.0))
layout.write(os.path.join(folder, "altered.gds"))

box = macro.dbbox().moved(db.DVector(10.0, 10.0))
inside = box.center()
outside = db.DPoint(box.right + 5.0, box.top + 5.0)


def item(point):
    return ("<item><category>'metal1_pin_Offgrid'</category><cell>wrapper</cell>"
            "<visited>false</visited><multiplicity>1</multiplicity><values>"
            f"<value>edge-pair: ({point.x},{point.y};{point.x},{point.y})/"
            f"({point.x},{point.y};{point.x},{point.y})</value></values></item>")


with open(os.path.join(folder, "outside.lyrdb"), "w") as out:
    out.write("<?xml version=\"1.0\" encoding=\"utf-8\"?><report-database>"
              "<categories><category><name>metal1_pin_Offgrid</name></category></categories>"
              "<cells><cell><name>wrapper</name></cell></cells><items>"
              + item(inside) + item(outside) + "</items></report-database>\n")
print(f"kit macros bad: wrote wrapped.gds, altered.gds and outside.lyrdb in {folder}")
