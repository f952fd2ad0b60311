#!/usr/bin/env python3
# ============================================================================
# edge_shapes_bad.py : one passing and two failing inputs of edge_shapes.py
# ============================================================================
"""Write inputs of edge_shapes.py into a folder.

    edge_shapes_bad.py DIR

DIR/layout.gds: a top cell 'top' with one instance of a cell 'part'. Inside
'part' stand a Metal2 wire of 0.2 x 0.62 um with a net-name property and a
via cell's Metal2 pads of 0.21 x 0.29 um over both ends (together 0.1478
um2; the wire alone is 0.124 um2),
and a lone Metal2 shape of 0.2 x 0.5 um (0.1 um2). DIR/deck.drc holds the
minimum-area output line of the rule M2.d (0.144 um2).
  good.lyrdb    one marker on the wire alone: edge_shapes.py must pass.
  small.lyrdb   that marker and one on the lone shape: it must fail.
  outside.lyrdb that marker and one outside the instance: it must fail.
"""

import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

layout = db.Layout()
layout.dbu = 0.001
metal2 = layout.layer(10, 0)
metal1 = layout.layer(8, 0)
top, part, via = (layout.create_cell(name) for name in ("top", "part", "via"))
part.shapes(metal1).insert(db.DBox(0.0, 0.0, 100.0, 50.0))
wire = part.shapes(metal2).insert(db.DBox(50.0, 2.0, 50.2, 2.62))
wire.set_property(1, "net_a")
via.shapes(metal2).insert(db.DBox(-0.105, -0.145, 0.105, 0.145))
part.insert(db.DCellInstArray(via.cell_index(), db.DTrans(50.1, 2.1)))
part.insert(db.DCellInstArray(via.cell_index(), db.DTrans(50.1, 2.52)))
part.shapes(metal2).insert(db.DBox(60.0, 2.0, 60.2, 2.5))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(10.0, 10.0)))
top.shapes(metal2).insert(db.DBox(2.0, 2.0, 2.2, 2.5))
layout.write(os.path.join(folder, "layout.gds"))

with open(os.path.join(folder, "deck.drc"), "w") as deck:
    deck.write('end.().output("M2.d", "Min. Metal2 area (\u00b5m\u00b2) = 0.144")\n')


def item(x1, y1, x2, y2):
    return ("<item><category>'M2.d'</category><cell>top</cell><visited>false</visited>"
            "<multiplicity>1</multiplicity><values>"
            f"<value>polygon: ({x1},{y1};{x1},{y2};{x2},{y2};{x2},{y1})</value></values></item>")


def report(name, items):
    with open(os.path.join(folder, name), "w", encoding="utf-8") as out:
        out.write("<?xml version=\"1.0\" encoding=\"utf-8\"?><report-database>"
                  "<categories><category><name>M2.d</name></category></categories>"
                  "<cells><cell><name>top</name></cell></cells><items>"
                  + "".join(items) + "</items></report-database>\n")


wire_piece = item(60.0, 12.0, 60.2, 12.62)
report("good.lyrdb", [wire_piece])
report("small.lyrdb", [wire_piece, item(70.0, 12.0, 70.2, 12.5)])
report("outside.lyrdb", [wire_piece, item(2.0, 2.0, 2.2, 2.5)])
print(f"edge shapes bad: wrote layout.gds, deck.drc and three reports in {folder}")
