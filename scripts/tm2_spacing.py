#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py : spacing of wide TopMetal2 lines run side by side
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing as layer/datatype")
    parser.add_argument("--wide", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least spacing, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run beyond this, um")
    parser.add_argument("--shown", type=int, default=50, help="violations printed")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            print(f"FAIL {len(tops)} top cells in {args.gds}, name one with --top")
            return 1
        top = layout.cell(tops[0])

    layer_number, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.find_layer(layer_number, datatype)
    if index is None:
        print(f"FAIL no layer {args.layer} in {args.gds}")
        return 1
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL no TopMetal2 shape ({args.layer}) under {top.name}")
        return 1

    def dbu(microns):
        return int(round(microns / layout.dbu))

    # Parts of lines wider than the threshold; a line of exactly that width
    # vanishes when shrunk by half of it.
    wide = metal.sized(-dbu(args.wide / 2)).sized(dbu(args.wide / 2)) & metal
    wide_edges = wide.edges()

    # A run counts when its projection is beyond the limit, so the least
    # projection is one database unit above it.
    pairs = metal.space_check(dbu(args.space), False, db.Metrics.Euclidian, None,
                              dbu(args.run) + 1, None)

    violations = []
    for pair in pairs.each():
        on_wide = any(not (db.Edges([edge]) & wide_edges).is_empty()
                      for edge in (pair.first, pair.second))
        if on_wide:
            box = pair.bbox()
            run = min(pair.first.length(), pair.second.length()) * layout.dbu
            violations.append((box, pair.distance() * layout.dbu, run))

    area = metal.area() * layout.dbu ** 2
    print(f"TopMetal2 {args.layer} in {top.name}: {metal.count()} merged shapes, "
          f"{area:,.0f} um2, {wide.count()} wider than {args.wide:g} um")
    print(f"rule: {args.space:g} um between lines where one is wider than {args.wide:g} um "
          f"and they run side by side beyond {args.run:g} um")
    for box, distance, run in violations[:args.shown]:
        print(f"  violation at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
              f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um: "
              f"spacing {distance:.3f} um over {run:.1f} um")
    if len(violations) > args.shown:
        print(f"  and {len(violations) - args.shown} more")
    if violations:
        print(f"TopMetal2 spacing: FAIL ({len(violations)} violations)")
        return 1
    print("TopMetal2 spacing: PASS (0 violations)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
