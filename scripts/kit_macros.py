#!/usr/bin/env python3
# ============================================================================
# kit_macros.py : the kit's SRAM layouts inside a merged GDS, against the kit
# ============================================================================
"""Hold every cell of the kit's SRAM layouts in a merged GDS to the kit's own
GDS, and place DRC markers of a report inside those SRAMs.

    kit_macros.py GDS --kit-gds KIT.gds [KIT.gds ...] [--markers LYRDB --rule NAME]

The top cell of each kit GDS must stand in GDS under its own name with the
same flattened shapes on every layer; the macro boundary layer (189/4),
which no rule reads, is reported apart.
With --markers, every marker of the rule NAME in the report must lie inside
an instance of one of the kit's SRAMs in GDS. The script prints the figures
and fails on any difference, on a marker outside the SRAMs, on a missing
file, on an unread report and on a report without a marker of the rule.

It traces the markers of a top-level DRC that checks the kit's SRAMs
inside a partition's GDS rather than as black boxes, as it does when the
build folder holds no signed-off run of the partition. It is no part of
the sign-off.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

try:
    import klayout.db as db
except ImportError:
    print("kit macros: FAIL the klayout Python module is not installed (use $PYTHON_EXE)")
    sys.exit(1)


def fail(message):
    print(f"kit macros: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# The macro's boundary layer (189/4) draws nothing that a rule reads; the
# flow's GDS merge leaves it out of some macro cells. It is counted apart.
BOUNDARY = (189, 4)


def compare_macro(kit, kit_cell, merged, merged_cell):
    """Layers whose flattened shapes differ, the boundary layer apart."""
    differ, boundary = [], False
    pairs = {}
    for index in kit.layer_indexes():
        info = kit.get_info(index)
        pairs[(info.layer, info.datatype)] = [index, None]
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        pairs.setdefault((info.layer, info.datatype), [None, None])[1] = index
    for key, (mine, theirs) in sorted(pairs.items()):
        a = db.Region() if mine is None else db.Region(kit_cell.begin_shapes_rec(mine))
        b = db.Region() if theirs is None else db.Region(merged_cell.begin_shapes_rec(theirs))
        if not (a ^ b).is_empty():
            if key == BOUNDARY:
                boundary = True
            else:
                differ.append(f"{key[0]}/{key[1]}")
    return differ, boundary


def macro_boxes(merged, top, names):
    boxes = []
    iterator = db.RecursiveInstanceIterator(merged, top)
    iterator.targets = [merged.cell(name).cell_index() for name in names
                        if merged.cell(name) is not None]
    while not iterator.at_end():
        trans = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
        boxes.append(merged.cell(iterator.inst_cell().cell_index()).bbox().transformed(trans))
        iterator.next()
    return boxes


def markers(path, rule, dbu):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"the report {path} has no items section")
    points = []
    for item in items:
        category = (item.find("category").text or "").strip("'")
        if category != rule:
            continue
        values = item.find("values")
        if values is None or len(values) == 0 or not values[0].text:
            fail(f"a marker of {rule} has no geometry")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", values[0].text)]
        if len(numbers) < 2:
            fail(f"a marker of {rule} could not be read: {values[0].text}")
        points.append([db.Point(round(x / dbu), round(y / dbu))
                       for x, y in zip(numbers[0::2], numbers[1::2])])
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--markers")
    parser.add_argument("--rule")
    args = parser.parse_args()
    if bool(args.markers) != bool(args.rule):
        fail("give --markers and --rule together")

    merged = read(args.gds)
    tops = merged.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, not one")
    top = tops[0]

    status = 0
    macro_names = []
    for path in args.kit_gds:
        kit = read(path)
        kit_top = kit.top_cells()
        if len(kit_top) != 1:
            fail(f"{path} has {len(kit_top)} top cells, not one")
        macro_names.append(kit_top[0].name)
        merged_cell = merged.cell(kit_top[0].name)
        if merged_cell is None:
            print(f"kit macros: {kit_top[0].name} is missing in {args.gds}")
            status = 1
            continue
        differ, boundary = compare_macro(kit, kit_top[0], merged, merged_cell)
        print(f"kit macros: {kit_top[0].name}: flattened shapes "
              + (f"differ on layers {', '.join(differ)}" if differ else "equal on every drawn layer")
              + ("; boundary layer 189/4 differs" if boundary else ""))
        if differ:
            status = 1

    boxes = macro_boxes(merged, top, macro_names)
    print(f"kit macros: {len(boxes)} instances of {', '.join(macro_names)} in {top.name}")
    if not boxes:
        status = 1
        print("kit macros: no instance of the kit's SRAMs found")

    if args.markers:
        points = markers(args.markers, args.rule, merged.dbu)
        if not points:
            fail(f"the report has no marker of {args.rule}")
        outside = [p for p in points
                   if not any(all(box.contains(q) for q in p) for box in boxes)]
        print(f"kit macros: {len(points)} markers of {args.rule}, "
              f"{len(points) - len(outside)} inside the kit's SRAMs, {len(outside)} outside")
        for p in outside[:10]:
            print(f"kit macros: outside at {p[0].x * merged.dbu:.3f}, {p[0].y * merged.dbu:.3f}")
        if outside:
            status = 1

    print("kit macros: " + ("FAIL" if status else "PASS"))
    sys.exit(status)


if __name__ == "__main__":
    main()
