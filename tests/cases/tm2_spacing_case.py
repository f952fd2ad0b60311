#!/usr/bin/env python3
# ============================================================================
# tm2_spacing_case.py : TopMetal2 lines with one spacing violation
# ============================================================================

import sys

import klayout.db as db

# Lines as (x, y, width, height) in um; only the second pair breaks the rule
LINES = [
    # 10 um straps 20 um apart over 300 um
    (0, 0, 300, 10), (0, 30, 300, 10),
    # 10 um strap and 3 um line 4 um apart over 80 um: violation
    (0, 100, 200, 10), (50, 114, 80, 3),
    # 10 um straps 4 um apart over 40 um only
    (0, 200, 40, 10), (0, 214, 40, 10),
    # 4 um lines 3 um apart over 200 um, neither wide
    (0, 300, 200, 4), (0, 307, 200, 4),
    # 10 um strap and 3 um line 6 um apart over 100 um
    (0, 400, 200, 10), (0, 416, 100, 3),
    # exactly 5 um wide lines 4 um apart over 100 um, not wider than 5 um
    (0, 500, 100, 5), (0, 509, 100, 5),
]


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    metal = layout.layer(134, 0)
    for x, y, width, height in LINES:
        top.shapes(metal).insert(db.DBox(x, y, x + width, y + height))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
