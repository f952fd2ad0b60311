#!/usr/bin/env python3
# ============================================================================
# edge_shapes.py : minimum-area markers at a black box's edge, against the
# whole shape in the merged GDS
# ============================================================================
"""Measure each minimum-area marker of a DRC report on the merged GDS.

    edge_shapes.py GDS --partition CELL --markers LYRDB [LYRDB ...]
                   --decks DECK [DECK ...] --rule NAME=LAYER/TYPE [...]

For every marker of a named rule, the script requires that
  - the marker lies inside an instance outline of the partition CELL,
  - the marker lies inside one shape of the rule's layer in GDS, merged
    from every shape that touches a window round the marker (wires and via
    pads alike, their GDS properties such as net names dropped), and
  - that shape's area is at least the rule's minimum area, read from the
    rule's output line in one of the decks.
It prints one line a marker and fails on any marker that breaks one of
these, on a missing file, an unread report or value, a rule without its
limit in the decks, and on reports without a marker of any named rule.
A window of 20 um round the marker can only make a shape smaller than it
is, so an area read in it errs towards a failure.

It traces the markers that the kit's deck writes into its report when the
top level's DRC takes the partitions as black boxes: the black box keeps
the partitions' metal near the top level's shapes, and a kept wire can
lack the via pads over its ends. The sign-off counts such markers as the
black boxes' own; this script measures them on the merged GDS. It is no
part of the sign-off.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

try:
    import klayout.db as db
except ImportError:
    print("edge shapes: FAIL the klayout Python module is not installed (use $PYTHON_EXE)")
    sys.exit(1)

WINDOW_UM = 20.0


def fail(message):
    print(f"edge shapes: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def min_areas(decks, rules):
    """{rule: minimum area in um2} from the decks' output lines."""
    found = {}
    for path in decks:
        with open(need(path), encoding="utf-8", errors="replace") as text:
            for line in text:
                match = re.search(r'output\("([^"]+)",\s*"[^"]*area[^"]*=\s*([0-9.]+)"\)', line)
                if match and match.group(1) in rules:
                    found[match.group(1)] = float(match.group(2))
    missing = sorted(set(rules) - set(found))
    if missing:
        fail(f"no minimum area in the decks for {', '.join(missing)}")
    return found


def polygon(value):
    match = re.fullmatch(r"\s*polygon: \((.*)\)\s*", value)
    if not match:
        fail(f"unread marker value '{value[:80]}'")
    points = []
    for pair in match.group(1).split(";"):
        try:
            x, y = (float(part) for part in pair.split(","))
        except ValueError:
            fail(f"unread point '{pair}' in marker value")
        points.append(db.DPoint(x, y))
    return db.DPolygon(points)


def markers(paths, rules):
    """[(report, rule, DPolygon)] of the named rules."""
    found = []
    for path in paths:
        try:
            root = ET.parse(need(path)).getroot()
        except ET.ParseError as error:
            fail(f"unread report {path}: {error}")
        items = root.find("items")
        if items is None:
            fail(f"report {path} has no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip().strip("'")
            if not rule:
                fail(f"an item without a rule in {path}")
            if rule not in rules:
                continue
            values = [value.text or "" for value in item.iter("value")]
            if len(values) != 1:
                fail(f"a {rule} item in {path} with {len(values)} values")
            found.append((os.path.basename(path), rule, polygon(values[0])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--markers", nargs="+", required=True)
    parser.add_argument("--decks", nargs="+", required=True)
    parser.add_argument("--rule", action="append", required=True, help="NAME=LAYER/TYPE")
    args = parser.parse_args()

    rules = {}
    for entry in args.rule:
        match = re.fullmatch(r"([\w.]+)=(\d+)/(\d+)", entry)
        if not match:
            fail(f"unread --rule {entry}")
        rules[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    limits = min_areas(args.decks, rules)
    found = markers(args.markers, rules)
    if not found:
        fail(f"no marker of {', '.join(sorted(rules))} in {len(args.markers)} reports")

    layout = db.Layout()
    layout.read(need(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    part = layout.cell(args.partition)
    if part is None:
        fail(f"no cell {args.partition} in {args.gds}")
    outlines = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [part.cell_index()]
    while not iterator.at_end():
        trans = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
        outlines.append(part.bbox().transformed(trans))
        iterator.next()
    if not outlines:
        fail(f"no instance of {args.partition} in {args.gds}")

    bad = 0
    dbu = layout.dbu
    for report, rule, marker in found:
        number, datatype = rules[rule]
        layer = layout.find_layer(number, datatype)
        if layer is None:
            fail(f"no layer {number}/{datatype} in {args.gds}")
        spot = db.Region(marker.to_itype(dbu))
        box = marker.bbox().to_itype(dbu)
        where = f"{rule} at ({marker.bbox().center().x:.3f}, {marker.bbox().center().y:.3f})"
        if not any(outline.contains(box.p1) and outline.contains(box.p2) for outline in outlines):
            print(f"  {report} {where}: outside every {args.partition} outline")
            bad += 1
            continue
        window = box.enlarged(round(WINDOW_UM / dbu))
        shapes = db.Region(top.begin_shapes_rec_touching(layer, window))
        shapes.remove_properties()
        whole = shapes.merged().interacting(spot)
        holder = [poly for poly in whole.each() if (spot - db.Region(poly)).is_empty()]
        piece = marker.area()
        if len(holder) != 1:
            print(f"  {report} {where}: piece {piece:.4f} um2 lies in {len(holder)} whole shapes")
            bad += 1
            continue
        area = holder[0].area() * dbu * dbu
        verdict = "ok" if area >= limits[rule] - 1e-9 else "BELOW LIMIT"
        print(f"  {report} {where}: piece {piece:.4f} um2, whole shape {area:.4f} um2, "
              f"limit {limits[rule]:.3f} um2: {verdict}")
        bad += verdict != "ok"
    if bad:
        fail(f"{bad} of {len(found)} markers not explained by a whole shape of the merged GDS")
    print(f"edge shapes: PASS {len(found)} markers, each a piece of a shape of the merged GDS "
          f"that meets its minimum area, inside a {args.partition} outline")


if __name__ == "__main__":
    main()
