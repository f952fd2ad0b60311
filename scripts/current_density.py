#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply current of every wire and via against EM
# ============================================================================

import argparse
import csv
import math
import pathlib
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0


class CannotRun(Exception):
    pass


def read_limits(lef_path):
    """Layer type, DCCURRENTDENSITY and default width of each layer, in the LEF's order."""
    layers = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if line.startswith("LAYER ") and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {"type": None, "density": None, "width": None}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "WIDTH" and len(words) == 2:
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) != 3:
                    raise CannotRun(f"{lef_path}: DCCURRENTDENSITY of {name} is not one average value")
                layers[name]["density"] = float(words[2])
    order = list(layers)
    return {layer: values for layer, values in layers.items() if values["density"] is not None}, order


class Shapes:
    def __init__(self, path):
        self.dbu = None
        self.nets = {}
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.cells = defaultdict(lambda: defaultdict(list))
        with open(path) as shapes:
            for number, line in enumerate(shapes, 1):
                words = line.rstrip("\n").split("\t")
                try:
                    if words[0] == "dbu":
                        self.dbu = int(words[1])
                    elif words[0] == "net":
                        self.nets[words[1]] = words[2]
                    elif words[0] in ("wire", "cell"):
                        box = tuple(int(value) for value in words[3:7])
                        index = self.wires if words[0] == "wire" else self.cells
                        self.add(index[(words[1], words[2])], box, box)
                    elif words[0] == "via":
                        box = tuple(int(value) for value in words[5:9])
                        key = (words[1], frozenset(words[2:4]))
                        via = {"box": box, "cuts": int(words[4]), "centers": []}
                        self.add(self.vias[key], box, via)
                    elif words[0] == "cuts":
                        values = [int(value) for value in words[1:]]
                        via["centers"] = list(zip(values[0::2], values[1::2]))
                        if len(via["centers"]) != via["cuts"]:
                            raise ValueError("cut count")
                    else:
                        raise ValueError(words[0])
                except (ValueError, IndexError):
                    raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}") from None
        if not self.dbu:
            raise CannotRun(f"{path}: no database units")

    def add(self, index, box, item):
        step = BUCKET * self.dbu
        for bx in range(math.floor(box[0] / step), math.floor(box[2] / step) + 1):
            for by in range(math.floor(box[1] / step), math.floor(box[3] / step) + 1):
                index[(bx, by)].append(item)

    def near(self, index, x0, y0, x1, y1):
        step = BUCKET * self.dbu
        found = {}
        for bx in range(math.floor(min(x0, x1) / step), math.floor(max(x0, x1) / step) + 1):
            for by in range(math.floor(min(y0, y1) / step), math.floor(max(y0, y1) / step) + 1):
                for item in index.get((bx, by), ()):
                    found[id(item)] = item
        return list(found.values())


def wire_width(boxes, x0, y0, x1, y1):
    """Narrowest width along a segment on the wire's center line, in dbu."""
    horizontal = y0 == y1
    if horizontal:
        start, end, line = min(x0, x1), max(x0, x1), y0
        spans = [(b[0], b[2], b[1], b[3]) for b in boxes if b[1] <= line <= b[3] and b[0] < end and b[2] > start]
    else:
        start, end, line = min(y0, y1), max(y0, y1), x0
        spans = [(b[1], b[3], b[0], b[2]) for b in boxes if b[0] <= line <= b[2] and b[1] < end and b[3] > start]
    cuts = sorted({start, end} | {value for span in spans for value in span[:2] if start < value < end})
    narrowest = None
    for left, right in zip(cuts, cuts[1:]):
        middle = (left + right) / 2
        across = sorted((low, high) for along_low, along_high, low, high in spans
                        if along_low <= middle <= along_high)
        if not across:
            return None
        low, high = None, None
        for first, last in across:
            if low is None:
                low, high = first, last
            elif first <= high:
                high = max(high, last)
            elif first > line:
                break
            else:
                low, high = first, last
        if not low <= line <= high:
            return None
        width = high - low
        narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest


def inside(point, boxes):
    return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in boxes)


def read_currents(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise CannotRun(f"{path}:{number}: {len(row)} fields in {','.join(row)!r}")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {','.join(row)!r}") from None
            if not all(math.isfinite(value) for value in values) or values[4] < 0:
                raise CannotRun(f"{path}:{number}: no finite current in {','.join(row)!r}")
            yield number, row[0], values[0], values[1], row[3], values[2], values[3], values[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", required=True, help="supply shapes of the same layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--factor", type=float, default=1.25, help="current over the measured peak")
    parser.add_argument("--share", type=float, default=0.60, help="share of the DC limit allowed")
    parser.add_argument("--worst", type=int, default=3, help="items printed per layer")
    parser.add_argument("ir", help="folder with NET.current.csv")
    args = parser.parse_args()

    try:
        limits, order = read_limits(args.lef)
        shapes = Shapes(args.shapes)
        files = sorted(pathlib.Path(args.ir).glob("*.current.csv"))
        if not files:
            raise CannotRun(f"no *.current.csv in {args.ir}")
        by_net = {path.name[:-len(".current.csv")]: path for path in files}
        missing = sorted(net for net in shapes.nets if re.sub(r"\W", "_", net) not in by_net and net not in by_net)
        if missing:
            raise CannotRun(f"no current file for {', '.join(missing)} in {args.ir}")
    except (CannotRun, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{args.level}: {args.factor:g} times the measured current within {args.share:.0%} of DCCURRENTDENSITY "
          f"(the measured current within {args.share / args.factor:.0%})")
    for name, values in limits.items():
        if values["type"] == "CUT":
            other = (f"LEF's own unit, mA/um2, would give {values['density'] * values['width'] ** 2:.4f} mA "
                     f"for a {values['width']:g} um cut" if values["width"] else "the LEF gives no cut width")
            print(f"  {name:10} {values['density']:6g} read as mA a cut, as the specification states ({other})")
        else:
            print(f"  {name:10} {values['density']:6g} mA/um of width")

    worst = defaultdict(list)
    counts = defaultdict(int)
    cell_links = 0
    cell_worst = (0.0, "")
    over = 0
    unmatched = []
    split = 0

    def judge(layer, limit, milliamperes, item, where):
        nonlocal over
        if limit is None:
            raise CannotRun(f"no DCCURRENTDENSITY for {layer}")
        ratio = args.factor * milliamperes / limit
        counts[layer] += 1
        worst[layer].append((ratio, milliamperes, item, where))
        if len(worst[layer]) > 4 * args.worst:
            worst[layer] = sorted(worst[layer], reverse=True)[:args.worst]
        if ratio > args.share:
            over += 1

    for net, path in sorted(by_net.items()):
        net_name = next((name for name in shapes.nets if name == net or re.sub(r"\W", "_", name) == net), net)
        links = defaultdict(list)
        try:
            for number, layer0, x0, y0, layer1, x1, y1, amperes in read_currents(path):
                p0 = (round(x0 * shapes.dbu), round(y0 * shapes.dbu))
                p1 = (round(x1 * shapes.dbu), round(y1 * shapes.dbu))
                where = f"{net_name} ({x0:.2f}, {y0:.2f})"
                if layer0 != layer1:
                    # The solver joins the nearest nodes of the two layers,
                    # which may lie beside the via, so the via is found
                    # between them.
                    via_key = (net_name, frozenset((layer0, layer1)))
                    slack = shapes.dbu
                    span = (min(p0[0], p1[0]) - slack, min(p0[1], p1[1]) - slack,
                            max(p0[0], p1[0]) + slack, max(p0[1], p1[1]) + slack)
                    found = [via for via in shapes.near(shapes.vias[via_key], *span)
                             if via["box"][0] <= span[2] and via["box"][2] >= span[0]
                             and via["box"][1] <= span[3] and via["box"][3] >= span[1]]
                    if not found:
                        unmatched.append(f"{path.name}:{number} {layer0}-{layer1} {where}")
                        continue
                    middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
                    via = min(found, key=lambda item: math.dist(middle, (
                        (item["box"][0] + item["box"][2]) / 2, (item["box"][1] + item["box"][3]) / 2)))
                    links[id(via)].append((via, {layer0: p0, layer1: p1}, amperes, where, layer0, layer1))
                    continue

                layer = layer0
                boxes = shapes.near(shapes.wires[(net_name, layer)], *p0, *p1)
                if p0[0] == p1[0] or p0[1] == p1[1]:
                    width = wire_width(boxes, *p0, *p1)
                else:
                    # Nodes a little off one line, inside a via's
                    # enclosure: the narrower of the two straight runs
                    if abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1]):
                        runs = [(p0[0], y, p1[0], y) for y in (p0[1], p1[1])]
                    else:
                        runs = [(x, p0[1], x, p1[1]) for x in (p0[0], p1[0])]
                    widths = [wire_width(boxes, *run) for run in runs]
                    width = min(widths) if all(widths) else None
                if not width:
                    # A link into a standard cell's own supply pin
                    pins = shapes.near(shapes.cells[(net_name, layer)], *p0, *p1)
                    wires = shapes.near(shapes.wires[(net_name, layer)], *p0, *p1)
                    if any(inside(point, pins) for point in (p0, p1)) and \
                       all(inside(point, pins + wires) for point in (p0, p1)):
                        cell_links += 1
                        cell_worst = max(cell_worst, (amperes * 1e3, where))
                        continue
                    unmatched.append(f"{path.name}:{number} {layer} {where} to ({x1:.2f}, {y1:.2f})")
                    continue
                size = width / shapes.dbu
                limit = limits[layer]["density"] * size if layer in limits else None
                judge(layer, limit, amperes * 1e3, f"{size:.2f} um wide", where)

            # A large via array is solved as several links, between nodes
            # that the solver merges along its shapes, so no link's share of
            # the cuts is known. Such an array is judged whole: the sum of
            # its links' currents, which counts any current that circulates
            # inside it twice, over all of its cuts.
            for group in links.values():
                via = group[0][0]
                _, _, amperes, where, layer0, layer1 = group[0]
                if len(group) > 1:
                    amperes = sum(link[2] for link in group)
                    where = f"{where.split(' ')[0]} ({via['box'][0] / shapes.dbu:.2f}, {via['box'][1] / shapes.dbu:.2f})"
                    split += 1
                layer = cut_between(limits, order, layer0, layer1)
                limit = limits[layer]["density"] * via["cuts"] if layer in limits else None
                judge(layer, limit, amperes * 1e3, f"{via['cuts']} cuts, {len(group)} link{'s' if len(group) > 1 else ''}", where)
        except CannotRun as error:
            print(f"FAIL {error}")
            return 1

    print(f"  {'layer':10} {'items':>7} {'worst use':>9} {'current':>11}  item")
    for layer in limits:
        if layer not in worst:
            continue
        for rank, (ratio, milliamperes, item, where) in enumerate(sorted(worst[layer], reverse=True)[:args.worst]):
            label = f"{layer:10} {counts[layer]:>7}" if rank == 0 else f"{'':10} {'':>7}"
            print(f"  {label} {ratio:9.1%} {milliamperes:8.4f} mA  {item} at {where}")
    if split:
        print(f"  {split} via arrays solved as several links were judged whole")
    if cell_links:
        print(f"  {cell_links} links into standard-cell supply pins are left to the cells' own rules; "
              f"the largest carries {cell_worst[0]:.4f} mA at {cell_worst[1]}")
    figure = max((ratio for items in worst.values() for ratio, *_ in items), default=0.0)
    print(f"{args.level}: worst use {figure:.1%} of the DC limit at {args.factor:g} times the peak "
          f"(limit {args.share:.0%}), {sum(counts.values())} items")

    failed = False
    if unmatched:
        print(f"FAIL {len(unmatched)} items match no supply shape of the layout, such as:")
        for text in unmatched[:10]:
            print(f"  {text}")
        failed = True
    if over:
        print(f"FAIL {over} items over {args.share:.0%} of their limit")
        failed = True
    if not counts:
        print("FAIL no item judged")
        failed = True
    print(f"current density {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def cut_between(limits, order, layer0, layer1):
    """The cut layer that lies between two metal layers in the LEF's order."""
    try:
        low, high = sorted((order.index(layer0), order.index(layer1)))
    except ValueError:
        raise CannotRun(f"{layer0} or {layer1} is not a layer of the LEF") from None
    between = [name for name in order[low + 1:high] if limits.get(name, {}).get("type") == "CUT"]
    if len(between) != 1:
        raise CannotRun(f"no single cut layer between {layer0} and {layer1}")
    return between[0]


if __name__ == "__main__":
    sys.exit(main())
