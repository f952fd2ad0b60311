#!/usr/bin/env python3
# ============================================================================
# joined_grid.py : top and partition supply grids solved as one network
# ============================================================================

import argparse
import csv
import math
import pathlib
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy as np

try:
    import scipy.sparse as sparse
    import scipy.sparse.csgraph as csgraph
    import scipy.sparse.linalg as linalg
except ImportError:
    sparse = None

BUCKET_UM = 10.0
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTITION_MASTER = "gdm_core"

# ============================================================================
# Slow corner
# ============================================================================
# Sheet resistance coefficients TC1 (ppm/K) of the SG13G2 Process
# Specification, section 2.13. The kit measures at 27 C (section 1.2). The
# LEF's sheet and via resistances are that specification's maximum values
# and are taken as at 27 C.
REFERENCE_CELSIUS = 27.0
SHEET_PPM_PER_K = {"Metal1": 3400, "Metal2": 3500, "Metal3": 3500, "Metal4": 3500, "Metal5": 3500,
                   "TopMetal1": 3700, "TopMetal2": 3800}

# The specification gives no coefficient for contacts and vias (section
# 2.14). Every via takes bulk tungsten's, 5.44 to 7.83 uOhm cm from 300 K to
# 400 K (CRC Handbook of Chemistry and Physics, section 12, Electrical
# Resistivity of Pure Metals). It is higher than bulk aluminium's and than
# every coefficient above, so it holds whichever metal fills a via.
VIA_PPM_PER_K = 4400


class CannotRun(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_technology(path):
    """Type, place in the stack, sheet or cut resistance and DCCURRENTDENSITY of each layer."""
    layers = {}
    order = []
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None and not line.startswith(" "):
                name = words[1]
                order.append(name)
                layers[name] = {"type": None, "ohms": None, "density": None, "index": len(order) - 1}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "RESISTANCE":
                value = words[2] if words[1] == "RPERSQ" else words[1]
                layers[name]["ohms"] = float(value)
            elif name and words[0] == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) != 3:
                    raise CannotRun(f"{path}:{number}: DCCURRENTDENSITY of {name} is not one average value")
                layers[name]["density"] = float(words[2])
    return layers


class Network:
    """Supply wires, vias, pins and instances of one layout, as written by supply_network.tcl."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.design = None
        self.die = None
        self.nets = {}
        self.wires = []
        self.vias = []
        self.pins = []
        self.macro_pins = []
        self.insts = {}
        fields = {"dbu": 2, "design": 6, "net": 3, "wire": 7, "via": 14, "pin": 7, "macro": 9, "inst": 9}
        try:
            stream = open(path)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}") from None
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                try:
                    if fields.get(words[0]) != len(words):
                        raise ValueError
                    kind = words[0]
                    if kind == "dbu":
                        self.dbu = int(words[1])
                    elif kind == "design":
                        self.design = words[1]
                        self.die = tuple(int(value) for value in words[2:6])
                    elif kind == "net":
                        self.nets[words[1]] = words[2]
                    elif kind == "wire":
                        self.wires.append((words[1], words[2], rect(words[3:7])))
                    elif kind == "via":
                        self.vias.append((words[1], words[2], int(words[3]),
                                          words[4], rect(words[5:9]), words[9], rect(words[10:14])))
                    elif kind == "pin":
                        self.pins.append((words[1], words[2], rect(words[3:7])))
                    elif kind == "macro":
                        self.macro_pins.append((words[1], words[2], words[3], words[4], rect(words[5:9])))
                    elif kind == "inst":
                        if words[8] not in ("cell", "block"):
                            raise ValueError
                        self.insts[words[1]] = (words[2], words[3], rect(words[4:8]), words[8])
                except (ValueError, IndexError):
                    raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}") from None
        if not self.dbu or not self.design or not self.wires or not self.vias or not self.insts:
            raise CannotRun(f"{path}: no database units, design, wires, vias or instances")


def rect(words):
    x0, y0, x1, y1 = (int(word) for word in words)
    if x1 < x0 or y1 < y0:
        raise ValueError
    return (x0, y0, x1, y1)


def read_power(path):
    """Total power of each instance, W."""
    power = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from None
    with stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != POWER_HEADER:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                values = [float(value) for value in row[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {chr(9).join(row)!r}") from None
            # OpenSTA gives a few cells a slightly negative internal power; they draw nothing here.
            power[row[0]] = (row[1], max(0.0, values[3]))
    if not power:
        raise CannotRun(f"{path}: no instance")
    return power


def read_signoff_ir(folder, net):
    """Supply voltage and worst drop of the sign-off's static analysis of one net."""
    log = pathlib.Path(folder) / f"{net}.log"
    try:
        text = log.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {log}: {error.strerror}") from None
    figures = {}
    for key, pattern in (("volts", r"^Supply voltage\s*:\s*(\S+) V"), ("drop", r"^Worstcase IR drop\s*:\s*(\S+) V"),
                         ("watts", r"^Total power\s*:\s*(\S+) W")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise CannotRun(f"{log}: no '{pattern.split(chr(92))[0][1:]}' line")
        figures[key] = float(found.group(1))
    return figures


def read_signoff_voltages(folder, net):
    """Voltage at each instance's supply pin, from the sign-off's NET.voltage.csv."""
    path = pathlib.Path(folder) / f"{net}.voltage.csv"
    voltages = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from None
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                voltages.setdefault(row[0], float(row[5]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {','.join(row)!r}") from None
    return voltages


def read_sources(path):
    """power.sources of a sign-off configuration and the files it includes:
    net to a list of (layer, x, y) in um."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}") from None
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        try:
            with open(name, "rb") as stream:
                inner = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CannotRun(f"cannot read {name}, included by {path}: {error}") from None
        if inner.get("power", {}).get("sources"):
            config.setdefault("power", {})["sources"] = inner["power"]["sources"]
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise CannotRun(f"{path}: no power.sources")
    result = {}
    for net, points in sources.items():
        try:
            result[net] = [(layer, float(x), float(y)) for layer, x, y in points]
        except (TypeError, ValueError):
            raise CannotRun(f"{path}: power.sources.{net} is not a list of [layer, x, y]") from None
    return result


def read_cuts(path):
    """Windows in which wires and vias are removed: level net layer x0 y0 x1 y1 (um)."""
    cuts = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            try:
                if len(words) != 7:
                    raise ValueError
                cuts.append((words[0], words[1], words[2], tuple(float(word) for word in words[3:7])))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}") from None
    if not cuts:
        raise CannotRun(f"{path}: no cut")
    return cuts


# ============================================================================
# Placement of the partitions
# ============================================================================
def placer(orient, box, size):
    """Map a rectangle of the partition's own coordinates into the top level's."""
    x0, y0 = box[0], box[1]
    width, height = size
    if (box[2] - box[0], box[3] - box[1]) != (width, height):
        raise CannotRun(f"placed partition is {box[2] - box[0]} x {box[3] - box[1]}, its die {width} x {height}")
    if orient == "R0":
        return lambda r: (x0 + r[0], y0 + r[1], x0 + r[2], y0 + r[3])
    if orient == "MX":
        return lambda r: (x0 + r[0], y0 + height - r[3], x0 + r[2], y0 + height - r[1])
    if orient == "MY":
        return lambda r: (x0 + width - r[2], y0 + r[1], x0 + width - r[0], y0 + r[3])
    if orient == "R180":
        return lambda r: (x0 + width - r[2], y0 + height - r[3], x0 + width - r[0], y0 + height - r[1])
    raise CannotRun(f"partition orientation {orient} is not handled")


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def center(r):
    return ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2)


class Grid:
    """Rectangles bucketed for overlap queries."""

    def __init__(self, step):
        self.step = step
        self.buckets = defaultdict(list)

    def add(self, key, r, item):
        step = self.step
        for bx in range(r[0] // step, r[2] // step + 1):
            for by in range(r[1] // step, r[3] // step + 1):
                self.buckets[(key, bx, by)].append(item)

    def query(self, key, r):
        step = self.step
        found = set()
        for bx in range(r[0] // step, r[2] // step + 1):
            for by in range(r[1] // step, r[3] // step + 1):
                found.update(self.buckets.get((key, bx, by), ()))
        return found


# ============================================================================
# Network of one rail
# ============================================================================
class Rail:
    """Resistive network of one supply net over the chosen levels."""

    def __init__(self, net, technology, dbu):
        self.net = net
        self.technology = technology
        self.dbu = dbu
        self.wire_rect = []
        self.wire_layer = []
        self.wire_level = []
        self.wire_owner = []
        self.wire_taps = []
        self.via_cut = []
        self.via_cuts = []
        self.via_level = []
        self.via_ends = []
        self.via_place = []
        self.parent = []
        self.grid = Grid(int(BUCKET_UM * dbu))
        self.end_grid = Grid(int(BUCKET_UM * dbu))
        self.fixed = set()

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, n):
        parent = self.parent
        root = n
        while parent[root] != root:
            root = parent[root]
        while parent[n] != root:
            parent[n], n = root, parent[n]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def add_wire(self, level, layer, r, owner=None):
        if layer not in self.technology or self.technology[layer]["type"] != "ROUTING":
            raise CannotRun(f"{layer} is not a routing layer of the technology LEF")
        index = len(self.wire_rect)
        self.wire_rect.append(r)
        self.wire_layer.append(layer)
        self.wire_level.append(level)
        self.wire_owner.append(owner)
        self.wire_taps.append([])
        self.grid.add(layer, r, index)
        return index

    def add_via(self, level, cut, cuts, lower, lower_rect, upper, upper_rect):
        if cut not in self.technology or self.technology[cut]["type"] != "CUT":
            raise CannotRun(f"{cut} is not a cut layer of the technology LEF")
        for layer in (lower, upper):
            if layer not in self.technology or self.technology[layer]["type"] != "ROUTING":
                raise CannotRun(f"{layer} of a {cut} via is not a routing layer of the technology LEF")
        if self.technology[lower]["index"] > self.technology[upper]["index"]:
            lower, lower_rect, upper, upper_rect = upper, upper_rect, lower, lower_rect
        if not self.technology[lower]["index"] < self.technology[cut]["index"] < self.technology[upper]["index"]:
            raise CannotRun(f"a {cut} via joins {lower} and {upper}")
        index = len(self.via_cut)
        self.via_cut.append(cut)
        self.via_cuts.append(cuts)
        self.via_level.append(level)
        ends = []
        for layer, r in ((lower, lower_rect), (upper, upper_rect)):
            end = self.node()
            ends.append((layer, r, end))
            self.end_grid.add(layer, r, (index, len(ends) - 1))
        self.via_ends.append(ends)
        box = intersection(lower_rect, upper_rect) or lower_rect
        self.via_place.append(center(box))
        return index

    def tap(self, wire, x, y):
        """A node on the wire's center line at the point nearest (x, y)."""
        x0, y0, x1, y1 = self.wire_rect[wire]
        along = min(max(x, x0), x1) if x1 - x0 >= y1 - y0 else min(max(y, y0), y1)
        n = self.node()
        self.wire_taps[wire].append((along, n))
        return n

    def wires_at(self, layer, r, level=None):
        found = [w for w in self.grid.query(layer, r) if overlaps(self.wire_rect[w], r)]
        if level is not None:
            found = [w for w in found if self.wire_level[w] == level]
        return sorted(found)

    def connect(self):
        """Join via ends to the wires and via ends that they overlap, and wires to the wires that they overlap."""
        for index, ends in enumerate(self.via_ends):
            for side, (layer, r, end) in enumerate(ends):
                x, y = center(r)
                for wire in self.wires_at(layer, r):
                    self.union(end, self.tap(wire, x, y))
                for other, other_side in self.end_grid.query(layer, r):
                    if (other, other_side) > (index, side):
                        other_layer, other_rect, other_end = self.via_ends[other][other_side]
                        if other_layer == layer and overlaps(r, other_rect):
                            self.union(end, other_end)
        for wire, r in enumerate(self.wire_rect):
            for other in self.wires_at(self.wire_layer[wire], r):
                if other > wire:
                    x, y = center(intersection(r, self.wire_rect[other]))
                    self.union(self.tap(wire, x, y), self.tap(other, x, y))

    def build(self):
        """Resistors along the wires and through the vias, on the merged nodes."""
        rows, cols, ohms, kinds, items, spans = [], [], [], [], [], []
        for wire, taps in enumerate(self.wire_taps):
            if not taps:
                continue
            taps.sort()
            x0, y0, x1, y1 = self.wire_rect[wire]
            width = min(x1 - x0, y1 - y0)
            sheet = self.technology[self.wire_layer[wire]]["ohms"]
            if width <= 0:
                raise CannotRun(f"{self.net} {self.wire_layer[wire]} wire {tuple(v / self.dbu for v in self.wire_rect[wire])} has no width")
            if sheet is None:
                raise CannotRun(f"no RESISTANCE RPERSQ for {self.wire_layer[wire]} in the technology LEF")
            for (along0, n0), (along1, n1) in zip(taps, taps[1:]):
                if along1 == along0:
                    self.union(n0, n1)
                    continue
                rows.append(n0)
                cols.append(n1)
                ohms.append(sheet * (along1 - along0) / width)
                kinds.append(0)
                items.append(wire)
                spans.append((along0, along1))
        for via, ends in enumerate(self.via_ends):
            per_cut = self.technology[self.via_cut[via]]["ohms"]
            if per_cut is None:
                raise CannotRun(f"no RESISTANCE for {self.via_cut[via]} in the technology LEF")
            rows.append(ends[0][2])
            cols.append(ends[1][2])
            ohms.append(per_cut / self.via_cuts[via])
            kinds.append(1)
            items.append(via)
            spans.append((0, 0))
        roots = np.array([self.find(n) for n in range(len(self.parent))], dtype=np.int64)
        unique, self.node_of = np.unique(roots, return_inverse=True)
        self.size = len(unique)
        self.res_a = self.node_of[np.array(rows, dtype=np.int64)]
        self.res_b = self.node_of[np.array(cols, dtype=np.int64)]
        self.res_ohms = np.array(ohms)
        self.res_kind = np.array(kinds, dtype=np.int8)
        self.res_item = np.array(items, dtype=np.int64)
        self.res_span = spans
        shorted = self.res_a == self.res_b
        self.res_ohms[shorted] = np.inf

    def merged(self, n):
        return int(self.node_of[n])

    def factor(self):
        """Conductance matrix of the part reached from a source, factored once."""
        live = np.isfinite(self.res_ohms)
        a, b, g = self.res_a[live], self.res_b[live], 1.0 / self.res_ohms[live]
        n = self.size
        matrix = sparse.coo_matrix((np.concatenate([g, g, -g, -g]),
                                    (np.concatenate([a, b, a, b]), np.concatenate([a, b, b, a]))),
                                   shape=(n, n)).tocsr()
        fixed = np.array(sorted({self.merged(s) for s in self.fixed}), dtype=np.int64)
        if not len(fixed):
            raise CannotRun(f"{self.net}: no source")
        adjacency = sparse.coo_matrix((np.ones(len(a)), (a, b)), shape=(n, n))
        _, label = csgraph.connected_components(adjacency, directed=False)
        fed = np.isin(label, np.unique(label[fixed]))
        self.fed = fed
        free = np.flatnonzero(fed & ~np.isin(np.arange(n), fixed))
        self.free = free
        self.reduced = matrix[free][:, free].tocsc()
        self.solver = linalg.splu(self.reduced, permc_spec="COLAMD")
        self.matrix = matrix
        self.fixed_nodes = fixed

    def injection(self, loads):
        current = np.zeros(self.size)
        for n, amperes in loads.items():
            current[self.merged(n)] += amperes
        floating = np.flatnonzero((current != 0) & ~self.fed)
        if len(floating):
            raise CannotRun(f"{self.net}: {len(floating)} loaded nodes are not connected to a source")
        return current

    def solve(self, current):
        """Drop at every node (V) for load currents (A)."""
        drop = np.zeros(self.size)
        rhs = current[self.free]
        drop[self.free] = self.solver.solve(rhs)
        residual = self.reduced @ drop[self.free] - rhs
        if np.abs(residual).max() > 1e-9 * max(1e-12, np.abs(rhs).max()) + 1e-15:
            raise CannotRun(f"{self.net}: the solution does not satisfy the network (residual {np.abs(residual).max():.3g} A)")
        return drop

    def currents(self, drop):
        """Current of every resistor from a to b, A."""
        with np.errstate(invalid="ignore"):
            flow = (drop[self.res_a] - drop[self.res_b]) / self.res_ohms
        flow[~np.isfinite(self.res_ohms)] = 0.0
        return flow


def intersection(a, b):
    r = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return r if r[0] <= r[2] and r[1] <= r[3] else None


# ============================================================================
# Assembly of both levels
# ============================================================================
class Design:
    def __init__(self, args, technology):
        self.args = args
        self.technology = technology
        self.top = Network(args.top_network)
        self.core = Network(args.core_network)
        if self.top.dbu != self.core.dbu:
            raise CannotRun("the two layouts have different database units")
        self.dbu = self.top.dbu
        self.partitions = sorted(name for name, inst in self.top.insts.items() if inst[0] == PARTITION_MASTER)
        if not self.partitions:
            raise CannotRun(f"{args.top_network}: no instance of {PARTITION_MASTER}")
        if self.core.design != PARTITION_MASTER:
            raise CannotRun(f"{args.core_network} holds {self.core.design}, not {PARTITION_MASTER}")
        size = (self.core.die[2] - self.core.die[0], self.core.die[3] - self.core.die[1])
        self.place = {}
        for name in self.partitions:
            master, orient, box, _ = self.top.insts[name]
            move = placer(orient, box, size)
            origin = self.core.die
            self.place[name] = (lambda move: lambda r: move((r[0] - origin[0], r[1] - origin[1],
                                                             r[2] - origin[0], r[3] - origin[1])))(move)
        self.levels = ["top"] + self.partitions
        self.cuts = read_cuts(args.cut) if args.cut else []
        self.check_abstract()

    def check_abstract(self):
        """The top level's view of each partition's supply pins must be the partition's own pins, placed."""
        for name in self.partitions:
            seen = {(net, layer, r) for inst, _, net, layer, r in self.top.macro_pins
                    if inst == name and layer == "TopMetal1"}
            own = {(net, layer, self.place[name](r)) for net, layer, r in self.core.pins if layer == "TopMetal1"}
            if not seen or seen != own:
                raise CannotRun(f"{name}: {len(seen ^ own)} TopMetal1 supply pin shapes of the top level's abstract "
                                f"differ from those of the partition's layout")

    def removed(self, level, net, layer, r):
        for cut_level, cut_net, cut_layer, window in self.cuts:
            if cut_level in (level, "*") and cut_net in (net, "*") and cut_layer in (layer, "*"):
                x, y = center(r)
                if window[0] * self.dbu <= x <= window[2] * self.dbu and window[1] * self.dbu <= y <= window[3] * self.dbu:
                    return True
        return False

    def rail(self, net, levels, abstract=False):
        """The network of one net over the given levels, with loads, but without sources."""
        rail = Rail(net, self.technology, self.dbu)
        rail.cut_away = 0
        for level in levels:
            network = self.top if level == "top" else self.core
            move = (lambda r: r) if level == "top" else self.place[level]
            level_index = self.levels.index(level)
            for wire_net, layer, r in network.wires:
                if wire_net != net:
                    continue
                r = move(r)
                if self.removed(level, net, layer, r):
                    rail.cut_away += 1
                    continue
                rail.add_wire(level_index, layer, r)
            for via_net, cut, cuts, lower, lower_rect, upper, upper_rect in network.vias:
                if via_net != net:
                    continue
                lower_rect, upper_rect = move(lower_rect), move(upper_rect)
                if self.removed(level, net, cut, lower_rect):
                    rail.cut_away += 1
                    continue
                rail.add_via(level_index, cut, cuts, lower, lower_rect, upper, upper_rect)
            for inst, term, pin_net, layer, r in network.macro_pins:
                if pin_net != net:
                    continue
                if network.insts[inst][0] != PARTITION_MASTER:
                    rail.add_wire(level_index, layer, move(r), owner=(level, inst))
                elif abstract and layer == "TopMetal1":
                    rail.add_wire(level_index, layer, r, owner=(level, inst))
        rail.connect()
        return rail


# ============================================================================
# Loads
# ============================================================================
def attach_loads(design, rail, levels, power, volts, slow=None):
    """Cell currents on their Metal1 rails and SRAM currents at the vias on their supply pins.

    Returns the loads of each group (a level's cells, or an SRAM) as node -> amperes, for the typical
    corner and for the slow one. The slow case takes the larger of each instance's currents at the two
    corners, given slow = (power of the slow corner, its supply), and the typical current without it."""
    groups = defaultdict(lambda: defaultdict(float))
    slow_groups = defaultdict(lambda: defaultdict(float))
    missing = []
    for level in levels:
        level_index = design.levels.index(level)
        network = design.top if level == "top" else design.core
        move = (lambda r: r) if level == "top" else design.place[level]
        table = power["top" if level == "top" else "core"]
        slow_table = slow[0]["top" if level == "top" else "core"] if slow else {}
        names = set(network.insts)
        for run, which in ((table, "typical"), (slow_table, "slow-corner")):
            absent = sorted(name for name, (_, watts) in run.items() if name not in names and watts > 0)
            if absent:
                raise CannotRun(f"{len(absent)} instances that draw power in the {level} {which} power run are "
                                f"not in the layout, such as {absent[0]}")
        landings = defaultdict(set)
        for wire, owner in enumerate(rail.wire_owner):
            if owner and owner[0] == level:
                for _, n in rail.wire_taps[wire]:
                    landings[owner[1]].add(rail.find(n))
        for name, (master, orient, box, kind) in network.insts.items():
            if master == PARTITION_MASTER:
                continue
            if name not in table or (slow and name not in slow_table):
                if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                    continue
                missing.append(f"{level}/{name}")
                continue
            watts = table[name][1]
            amperes = watts / volts
            slow_amperes = max(amperes, slow_table[name][1] / slow[1]) if slow else amperes
            if kind == "block":
                nodes = sorted(landings.get(name, ()))
                if not nodes:
                    raise CannotRun(f"{rail.net}: SRAM {level}/{name} has no via on its supply pins")
                for n in nodes:
                    groups[(level, name)][n] += amperes / len(nodes)
                    slow_groups[(level, name)][n] += slow_amperes / len(nodes)
                continue
            if slow_amperes == 0:
                continue
            r = move(box)
            cx = (r[0] + r[2]) / 2
            rails = [w for w in rail.wires_at("Metal1", r, level_index)
                     if rail.wire_rect[w][0] <= cx <= rail.wire_rect[w][2]]
            if not rails:
                raise CannotRun(f"{rail.net}: cell {level}/{name} at {tuple(v / design.dbu for v in r)} um "
                                f"lies on no Metal1 rail")
            for w in rails:
                x0, y0, x1, y1 = rail.wire_rect[w]
                n = rail.tap(w, cx, (y0 + y1) / 2)
                groups[(level, "cells")][n] += amperes / len(rails)
                slow_groups[(level, "cells")][n] += slow_amperes / len(rails)
    if missing:
        raise CannotRun(f"{len(missing)} instances of the layout have no power, such as {missing[0]}")
    return groups, slow_groups


def add_sources(design, rail, sources):
    """The taps: nodes on the top level's wires at the configured points, held at the supply."""
    nodes = []
    for layer, x, y in sources:
        point = (round(x * design.dbu), round(y * design.dbu)) * 2
        wires = rail.wires_at(layer, point, 0)
        if not wires:
            raise CannotRun(f"{rail.net}: the source at ({x}, {y}) um on {layer} lies on no wire of the net")
        node = rail.node()
        for w in wires:
            rail.union(node, rail.tap(w, *point[:2]))
        rail.fixed.add(node)
        nodes.append(((layer, x, y), node))
    return nodes


def total(groups, keys=None):
    loads = defaultdict(float)
    for key, group in groups.items():
        if keys is None or key in keys:
            for n, amperes in group.items():
                loads[n] += amperes
    return loads


# ============================================================================
# Judgement
# ============================================================================
class Judge:
    """Use of the DC limit of every wire and via: factor x current over share x limit."""

    def __init__(self, design, rail, args):
        self.design = design
        self.rail = rail
        self.args = args
        technology = design.technology
        dbu = design.dbu
        limit = np.zeros(len(rail.res_ohms))
        width = np.zeros(len(rail.res_ohms))
        for k in range(len(limit)):
            item = rail.res_item[k]
            if rail.res_kind[k] == 0:
                layer = rail.wire_layer[item]
                x0, y0, x1, y1 = rail.wire_rect[item]
                width[k] = min(x1 - x0, y1 - y0) / dbu
                density = technology[layer]["density"]
                if density is None:
                    raise CannotRun(f"no DCCURRENTDENSITY for {layer}")
                limit[k] = density * width[k]
            else:
                layer = rail.via_cut[item]
                density = technology[layer]["density"]
                if density is None:
                    raise CannotRun(f"no DCCURRENTDENSITY for {layer}")
                width[k] = rail.via_cuts[item]
                limit[k] = density * width[k]
        self.limit_ma = limit
        self.size = width

    def use(self, flow):
        return self.args.factor * np.abs(flow) * 1e3 / self.limit_ma

    def describe(self, k, flow):
        """Layer, place, level, size and needed size of one resistor."""
        rail = self.rail
        design = self.design
        dbu = design.dbu
        item = rail.res_item[k]
        need = self.args.factor * abs(flow) * 1e3 / self.args.share
        if rail.res_kind[k] == 0:
            layer = rail.wire_layer[item]
            x0, y0, x1, y1 = rail.wire_rect[item]
            along0, along1 = rail.res_span[k]
            middle = (along0 + along1) / 2
            place = (middle, (y0 + y1) / 2) if x1 - x0 >= y1 - y0 else ((x0 + x1) / 2, middle)
            level = design.levels[rail.wire_level[item]]
            owner = rail.wire_owner[item]
            kind = f"pin of {owner[1]}" if owner else "wire"
            size = f"{self.size[k]:.2f} um wide"
            needed = f"{need / design.technology[layer]['density']:.2f} um"
        else:
            layer = rail.via_cut[item]
            place = rail.via_place[item]
            level = design.levels[rail.via_level[item]]
            kind = "via"
            size = f"{int(self.size[k])} cuts"
            needed = f"{math.ceil(need / design.technology[layer]['density'] - 1e-9)} cuts"
        return layer, (place[0] / dbu, place[1] / dbu), level, kind, size, needed

    def worst(self, flow, count):
        """The worst resistors, one for each wire or via."""
        use = self.use(flow)
        seen = set()
        found = []
        for k in np.argsort(-use):
            key = (int(self.rail.res_kind[k]), int(self.rail.res_item[k]))
            if key in seen:
                continue
            seen.add(key)
            found.append(int(k))
            if len(found) == count:
                break
        return found, use


# ============================================================================
# Reports
# ============================================================================
class Report:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def __call__(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self):
        if self.path:
            pathlib.Path(self.path).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(self.path).write_text("\n".join(self.lines) + "\n")


def percent(volts, supply):
    return 100.0 * volts / supply


def worst_node(rail, drop, level_nodes=None):
    values = drop if level_nodes is None else np.where(level_nodes, drop, -np.inf)
    k = int(np.argmax(values))
    return k, float(values[k])


def node_places(rail):
    """A place (um) and level for every merged node, from the wire taps and via ends."""
    place = np.full((rail.size, 2), np.nan)
    level = np.full(rail.size, -1, dtype=np.int64)
    layer = [""] * rail.size
    for wire, taps in enumerate(rail.wire_taps):
        x0, y0, x1, y1 = rail.wire_rect[wire]
        horizontal = x1 - x0 >= y1 - y0
        for along, n in taps:
            m = rail.merged(n)
            if level[m] < 0:
                place[m] = (along, (y0 + y1) / 2) if horizontal else ((x0 + x1) / 2, along)
                level[m] = rail.wire_level[wire]
                layer[m] = rail.wire_layer[wire]
    for via, ends in enumerate(rail.via_ends):
        for end_layer, r, n in ends:
            m = rail.merged(n)
            if level[m] < 0:
                place[m] = center(r)
                level[m] = rail.via_level[via]
                layer[m] = end_layer
    return place / rail.dbu, level, layer


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF: resistance and DCCURRENTDENSITY")
    parser.add_argument("--top-network", required=True, help="supply network of the top level")
    parser.add_argument("--core-network", required=True, help="supply network of the partition")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top level's power run")
    parser.add_argument("--core-power", required=True, help="instances.tsv of the partition's power run")
    parser.add_argument("--top-ir", required=True, help="folder of the top level's static analysis")
    parser.add_argument("--core-ir", required=True, help="folder of the partition's static analysis")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--factor", type=float, default=1.25, help="current over the measured peak")
    parser.add_argument("--share", type=float, default=0.60, help="share of the DC limit allowed")
    parser.add_argument("--drop-pct", type=float, default=1.6, help="drop limit at the measured peak, % of supply")
    parser.add_argument("--top-pct", type=float, default=1.0, help="top level's share of the drop")
    parser.add_argument("--core-pct", type=float, default=0.6, help="partition's share of the drop")
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every load current")
    parser.add_argument("--cut", help="file of windows whose wires and vias are removed")
    parser.add_argument("--bist", action="store_true", help="also solve each SRAM under BIST")
    parser.add_argument("--bist-ma", default="RM_IHPSG13_1P_512x64_c2_bm_bist=7.62,RM_IHPSG13_1P_256x64_c2_bm_bist=6.22",
                        help="SRAM current under BIST, mA, by master")
    parser.add_argument("--compare", action="store_true", help="also solve each level alone as the sign-off does")
    parser.add_argument("--slow-volts", type=float, default=1.08, help="supply of the slow corner")
    parser.add_argument("--slow-celsius", type=float, default=125.0, help="temperature of the slow corner")
    parser.add_argument("--slow-drop-pct", type=float, default=2.0,
                        help="drop limit of the slow case at --factor x the peak, % of its supply")
    parser.add_argument("--slow-scale", type=float, default=1.0, help="multiplies every resistance of the slow case")
    parser.add_argument("--slow-top-power", help="instances.tsv of a top-level power run at the slow corner")
    parser.add_argument("--slow-core-power", help="instances.tsv of a partition power run at the slow corner")
    parser.add_argument("--worst", type=int, default=10, help="items listed")
    parser.add_argument("--items", help="folder for the tables of every item")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    report = Report(args.report)
    started = time.time()

    if sparse is None:
        report("FAIL scipy is not installed (python3 -m pip install scipy)")
        report.write()
        return 1

    failures = []
    slow_failures = []
    results = []
    try:
        technology = read_technology(args.lef)
        sources = read_sources(args.config)
        power = {"top": read_power(args.top_power), "core": read_power(args.core_power)}
        slow = None
        if bool(args.slow_top_power) != bool(args.slow_core_power):
            raise CannotRun("a slow-corner power run is given for one level only")
        if args.slow_top_power:
            slow = ({"top": read_power(args.slow_top_power), "core": read_power(args.slow_core_power)},
                    args.slow_volts)
        design = Design(args, technology)
        nets = sorted(design.top.nets)
        if sorted(design.core.nets) != nets or sorted(sources) != nets:
            raise CannotRun(f"supply nets differ: top {nets}, partition {sorted(design.core.nets)}, "
                            f"sources {sorted(sources)}")
        supply_net = next(net for net in nets if design.top.nets[net] == "POWER")
        signoff = {(level, net): read_signoff_ir(folder, net)
                   for level, folder in (("top", args.top_ir), ("core", args.core_ir)) for net in nets}
        volts = {signoff[(level, supply_net)]["volts"] for level in ("top", "core")}
        if len(volts) != 1:
            raise CannotRun(f"the two levels' static analyses used different supplies: {sorted(volts)} V")
        volts = volts.pop()
        bist_ma = {}
        for entry in args.bist_ma.split(","):
            master, _, value = entry.partition("=")
            bist_ma[master] = float(value)
    except (CannotRun, ValueError) as error:
        report(f"FAIL {error}")
        report.write()
        return 1

    report(f"joined supply grid: {len(design.partitions)} partitions ({', '.join(design.partitions)}) in the top level, "
           f"supply {volts:g} V (the sign-off's static analysis)")
    report(f"  limits: drop {args.drop_pct:g}% at the measured peak ({args.drop_pct * args.factor:g}% at "
           f"{args.factor:g} x); {args.factor:g} x current within {args.share:.0%} of DCCURRENTDENSITY, "
           f"read per um of width on metal and per cut on vias")
    if args.scale != 1.0:
        report(f"  every load current is scaled by {args.scale:g}")
    if design.cuts:
        report(f"  {len(design.cuts)} windows of wires and vias removed ({args.cut})")
    report(f"  slow corner: {args.slow_volts:g} V and {args.slow_celsius:g} C, drop within {args.slow_drop_pct:g}% of "
           f"{args.slow_volts:g} V at {args.factor:g} x; resistances of the LEF raised from {REFERENCE_CELSIUS:g} C:")
    rise = args.slow_celsius - REFERENCE_CELSIUS
    heated = [f"{layer} x{1 + ppm * 1e-6 * rise:.3f}" for layer, ppm in SHEET_PPM_PER_K.items()]
    heated.append(f"vias x{1 + VIA_PPM_PER_K * 1e-6 * rise:.3f}")
    report(f"    {', '.join(heated)}")
    if args.slow_scale != 1.0:
        report(f"    and every resistance of the slow case scaled by {args.slow_scale:g}")
    if slow:
        report("  currents of both cases: the larger of each instance's typical and slow-corner current")
    else:
        report("  slow-corner currents: the typical corner's, since no slow-corner power run is given; the cells' "
               "dynamic current")
        report(f"    is lower at {args.slow_volts:g} V than at {volts:g} V")

    try:
        for net in nets:
            run_rail(design, net, sources[net], power, volts, slow, args, report, bist_ma, signoff, failures,
                     slow_failures, results)
    except CannotRun as error:
        report(f"FAIL {error}")
        report.write()
        return 1

    # Both cases
    report()
    report(f"run time {time.time() - started:.0f} s")
    report("worst static drop of each case:")
    report(f"  {'case':8} {'supply':>7} {'rail':5} {'at peak':>8} {f'at {args.factor:g} x':>9} {'limit':>6}")
    for case, supply, net, peak, limit in results:
        report(f"  {case:8} {supply:5.2f} V {net:5} {peak:7.3f}% {peak * args.factor:8.3f}% {limit:5.2f}%")
    for failure in failures:
        report(f"FAIL {failure}")
    for failure in slow_failures:
        report(f"FAIL slow {failure}")
    verdicts = {case: "FAIL" if found else "PASS" for case, found in (("typical", failures), ("slow", slow_failures))}
    report(f"joined supply grid: typical {verdicts['typical']}, slow {verdicts['slow']}")
    report(f"joined supply grid: {'FAIL' if failures or slow_failures else 'PASS'}")
    report.write()
    return 1 if failures or slow_failures else 0


def run_rail(design, net, sources, power, volts, slow, args, report, bist_ma, signoff, failures, slow_failures,
             results):
    started = time.time()
    levels = design.levels
    rail = design.rail(net, levels)
    groups, slow_groups = attach_loads(design, rail, levels, power, volts, slow)
    taps = add_sources(design, rail, sources)
    rail.build()
    rail.factor()
    judge = Judge(design, rail, args)
    places, node_level, node_layer = node_places(rail)
    supply = volts

    # With a slow-corner power run, the typical metal carries the larger
    # current of the two corners as well
    loads = {n: amperes * args.scale for n, amperes in total(slow_groups if slow else groups).items()}
    current = rail.injection(loads)
    drop = rail.solve(current)
    flow = rail.currents(drop)
    dead = int(np.count_nonzero(~rail.fed))

    report()
    report(f"{'=' * 78}")
    report(f"{net}: {rail.size} nodes, {len(rail.res_ohms)} resistors, {len(rail.wire_rect)} wires, "
           f"{len(rail.via_cut)} vias, {current.sum() * 1e3:.2f} mA drawn")
    if rail.cut_away:
        report(f"  {rail.cut_away} wires and vias removed by the cut windows")
    if dead:
        report(f"  {dead} nodes reach no tap and carry no load (metal left unconnected)")

    # IR drop
    k, worst = worst_node(rail, drop)
    level_name = design.levels[node_level[k]]
    worst_pct = percent(worst, supply)
    report(f"  worst static drop {worst * 1e3:.2f} mV = {worst_pct:.3f}% at ({places[k][0]:.1f}, {places[k][1]:.1f}) um, "
           f"{node_layer[k]}, {level_name}")
    report(f"    at the measured peak: {worst_pct:.3f}% against {args.drop_pct:g}%; at {args.factor:g} x: "
           f"{worst_pct * args.factor:.3f}% against {args.drop_pct * args.factor:g}%")
    if worst_pct > args.drop_pct + 1e-12:
        failures.append(f"{net}: static drop {worst_pct:.3f}% over {args.drop_pct:g}% at "
                        f"({places[k][0]:.1f}, {places[k][1]:.1f}) um, {level_name}")
    results.append(("typical", supply, net, worst_pct, args.drop_pct * args.factor))

    # Level split
    crossings = crossing_vias(design, rail)
    report("  split between the levels (for information):")
    top_nodes = node_level == 0
    k_top, top_worst = worst_node(rail, drop, top_nodes)
    report(f"    top-level cells and grid: worst {percent(top_worst, supply):.3f}% at "
           f"({places[k_top][0]:.1f}, {places[k_top][1]:.1f}) um, {node_layer[k_top]}")
    for index, name in enumerate(design.partitions, 1):
        pins = np.array(sorted({rail.merged(rail.via_ends[v][0][2]) for v in crossings[name]}), dtype=np.int64)
        inside = node_level == index
        _, part_worst = worst_node(rail, drop, inside)
        pin_high, pin_low = drop[pins].max(), drop[pins].min()
        report(f"    {name}: pins {percent(pin_low, supply):.3f}% to {percent(pin_high, supply):.3f}% "
               f"(top {args.top_pct:g}%); worst inside {percent(part_worst, supply):.3f}%, "
               f"{percent(part_worst - pin_high, supply):.3f}% to {percent(part_worst - pin_low, supply):.3f}% "
               f"beyond its pins (partition {args.core_pct:g}%)")

    # Current density
    found, use = judge.worst(flow, args.worst)
    over = np.count_nonzero(use > args.share + 1e-12)
    report(f"  current density: worst {use.max():.1%} of the DC limit at {args.factor:g} x (limit {args.share:.0%}), "
           f"{len(use)} wire segments and vias")
    report(f"    {'use':>6} {'current':>10}  {'layer':9} {'level':8} {'place (um)':>20}  {'item':24} needs")
    for k in found:
        layer, place, level, kind, size, needed = judge.describe(k, flow[k])
        report(f"    {use[k]:6.1%} {abs(flow[k]) * 1e3:7.3f} mA  {layer:9} {level:8} "
               f"({place[0]:8.1f}, {place[1]:7.1f})  {kind + ', ' + size:24} {needed}")
    if over:
        failures.append(f"{net}: {over} wire segments and vias over {args.share:.0%} of their DC limit")
        report(f"    {over} items over the limit; the needed width or cut count is given for each")

    # Sizing groups
    sizing(design, rail, judge, flow, crossings, report, args)

    # Taps
    report("  taps:")
    adjacency = rail.matrix
    for (layer, x, y), n in taps:
        m = rail.merged(n)
        row = adjacency.getrow(m)
        amperes = sum(-conductance * drop[j] for conductance, j in zip(row.data, row.indices) if j != m)
        cuts = math.ceil(args.factor * abs(amperes) * 1e3 / (args.share * design.technology["TopVia2"]["density"]) - 1e-9)
        near = tap_vias(design, rail, x, y)
        worst_near = max(near, key=lambda k: use[k]) if near else None
        text = ""
        if worst_near is not None:
            v_layer, v_place, _, _, v_size, v_needed = judge.describe(worst_near, flow[worst_near])
            text = (f"; worst TopVia2 within 150 um {use[worst_near]:.1%}, {abs(flow[worst_near]) * 1e3:.2f} mA, "
                    f"{v_size} at ({v_place[0]:.1f}, {v_place[1]:.1f})")
        report(f"    ({x:7.1f}, {y:7.1f}) {abs(amperes) * 1e3:6.2f} mA, needs {cuts} TopVia2 cuts or more{text}")

    # Die current through the partitions
    die_current(design, rail, groups, flow, crossings, args, report)

    if args.items:
        write_items(design, rail, judge, flow, use, pathlib.Path(args.items) / f"{net}.items.tsv")

    if args.compare:
        compare(design, net, power, volts, args, report, signoff)

    if args.bist:
        bist(design, rail, groups, power, volts, args, report, bist_ma, judge, places, node_level, node_layer,
             failures)

    slow_case(design, rail, slow_groups, judge, use, places, node_level, node_layer, args, report, slow_failures,
              results)

    report(f"  {net} solved in {time.time() - started:.0f} s")


def slow_case(design, rail, groups, judge, typical_use, places, node_level, node_layer, args, report, failures,
              results):
    """The functional peak again, with every resistance at the slow corner's temperature."""
    net = rail.net
    supply = args.slow_volts
    rise = args.slow_celsius - REFERENCE_CELSIUS
    unknown = sorted(set(rail.wire_layer) - set(SHEET_PPM_PER_K))
    if unknown:
        raise CannotRun(f"{net}: no temperature coefficient for {', '.join(unknown)}")
    wire_ppm = np.array([SHEET_PPM_PER_K[layer] for layer in rail.wire_layer], dtype=float)
    ppm = np.full(len(rail.res_ohms), float(VIA_PPM_PER_K))
    wires = rail.res_kind == 0
    ppm[wires] = wire_ppm[rail.res_item[wires]]
    rail.res_ohms = rail.res_ohms * (1 + ppm * 1e-6 * rise) * args.slow_scale
    rail.factor()

    current = rail.injection({n: amperes * args.scale for n, amperes in total(groups).items()})
    drop = rail.solve(current)
    flow = rail.currents(drop)

    report(f"  slow corner, {supply:g} V and {args.slow_celsius:g} C, percentages of {supply:g} V: "
           f"{current.sum() * 1e3:.2f} mA drawn")
    k, worst = worst_node(rail, drop)
    level_name = design.levels[node_level[k]]
    worst_pct = percent(worst, supply)
    report(f"    worst static drop {worst * 1e3:.2f} mV = {worst_pct:.3f}% at ({places[k][0]:.1f}, {places[k][1]:.1f}) "
           f"um, {node_layer[k]}, {level_name}")
    report(f"    at the measured peak: {worst_pct:.3f}%; at {args.factor:g} x: {worst_pct * args.factor:.3f}% against "
           f"{args.slow_drop_pct:g}%")
    for index, name in enumerate(design.levels):
        _, level_worst = worst_node(rail, drop, node_level == index)
        report(f"      {name:8} worst {percent(level_worst, supply):.3f}% at the peak")
    if worst_pct * args.factor > args.slow_drop_pct + 1e-12:
        failures.append(f"{net}: static drop {worst_pct * args.factor:.3f}% of {supply:g} V at {args.factor:g} x "
                        f"over {args.slow_drop_pct:g}% at ({places[k][0]:.1f}, {places[k][1]:.1f}) um, {level_name}")
    results.append(("slow", supply, net, worst_pct, args.slow_drop_pct))

    # The share of the DC limit is already the derating for 125 C, and the loads are the same as in the
    # typical case without a slow-corner power run. Their split between parallel paths still moves, since
    # the layers' coefficients differ, so the density is judged again.
    use = judge.use(flow)
    over = np.count_nonzero(use > args.share + 1e-12)
    k = int(np.argmax(use))
    layer, place, level, kind, size, _ = judge.describe(k, flow[k])
    report(f"    current density at {args.factor:g} x: worst {use[k]:.1%} of the DC limit, {layer} {kind}, {size}, at "
           f"({place[0]:.1f}, {place[1]:.1f}) um, {level} (typical case {typical_use.max():.1%})")
    report("      resistance sets only the split between parallel paths, which moves as far as the layers'")
    report("      coefficients differ")
    if over:
        failures.append(f"{net}: {over} wire segments and vias over {args.share:.0%} of their DC limit")


def crossing_vias(design, rail):
    """Top-level TopVia2 arrays whose lower end lands on each partition's TopMetal1."""
    found = {name: [] for name in design.partitions}
    for via, ends in enumerate(rail.via_ends):
        if rail.via_level[via] != 0 or rail.via_cut[via] != "TopVia2":
            continue
        layer, r, _ = ends[0]
        owners = {design.levels[rail.wire_level[w]] for w in rail.wires_at(layer, r) if rail.wire_level[w] != 0}
        if len(owners) > 1:
            raise CannotRun(f"{rail.net}: a TopVia2 array lands on two partitions")
        if owners:
            found[owners.pop()].append(via)
    for name, vias in found.items():
        if not vias:
            raise CannotRun(f"{rail.net}: no TopVia2 array of the top level lands on {name}'s TopMetal1")
    return found


def tap_vias(design, rail, x, y):
    reach = 150.0 * design.dbu
    px, py = x * design.dbu, y * design.dbu
    return [k for k in np.flatnonzero(rail.res_kind == 1)
            if rail.via_cut[rail.res_item[k]] == "TopVia2" and rail.via_level[rail.res_item[k]] == 0
            and math.dist(rail.via_place[rail.res_item[k]], (px, py)) <= reach]


def sizing(design, rail, judge, flow, crossings, report, args):
    """Worst use of each group of straps and vias that the grid's sizes are chosen for."""
    crossing = set(v for vias in crossings.values() for v in vias)
    groups = defaultdict(list)
    for k in range(len(rail.res_ohms)):
        item = rail.res_item[k]
        if rail.res_kind[k] == 0:
            level = "partition" if rail.wire_level[item] else "top"
            owner = " SRAM pins" if rail.wire_owner[item] else ""
            groups[f"{level} {rail.wire_layer[item]}{owner}"].append(k)
        else:
            level = "partition" if rail.via_level[item] else "top"
            cut = rail.via_cut[item]
            if cut == "TopVia2":
                cut += " at partition pins" if item in crossing else " elsewhere"
            groups[f"{level} {cut}"].append(k)
    use = judge.use(flow)
    report(f"  worst of each group ({args.factor:g} x current, limit {args.share:.0%}):")
    report(f"    {'group':32} {'items':>6} {'use':>6} {'current':>10}  {'size':16} {'needs':10} place, level")
    for name in sorted(groups):
        members = np.array(groups[name])
        k = int(members[np.argmax(use[members])])
        layer, place, level, kind, size, needed = judge.describe(k, flow[k])
        report(f"    {name:32} {len(members):6} {use[k]:6.1%} {abs(flow[k]) * 1e3:7.3f} mA  {size:16} {needed:10} "
               f"({place[0]:.1f}, {place[1]:.1f}), {level}")


def die_current(design, rail, groups, flow, crossings, args, report):
    """Current of each partition's TopMetal1 and TopVia2 arrays that other loads than its own draw."""
    report("  die current through the partitions' TopMetal1 straps and TopVia2 arrays:")
    report(f"    {'partition':9} {'own':>9} {'through':>9} {'TM1 segment (own / die / all)':>34} "
           f"{'TopVia2 array (own / die / all)':>34}")
    for index, name in enumerate(design.partitions, 1):
        own_loads = {n: a * args.scale for n, a in total(groups, {key for key in groups if key[0] == name}).items()}
        own_flow = rail.currents(rail.solve(rail.injection(own_loads)))
        foreign = flow - own_flow
        vias = set(crossings[name])
        via_rows = np.array([k for k in np.flatnonzero(rail.res_kind == 1) if rail.res_item[k] in vias])
        # Drop rises from the upper end to the lower one where current flows down into the partition.
        down = flow[via_rows]
        down_own = own_flow[via_rows]
        down_foreign = foreign[via_rows]
        passing = down_foreign[down_foreign > 0].sum()
        strap_rows = np.array([k for k in np.flatnonzero(rail.res_kind == 0)
                               if rail.wire_level[rail.res_item[k]] == index
                               and rail.wire_layer[rail.res_item[k]] == "TopMetal1"])
        report(f"    {name:9} {down_own.sum() * 1e3:6.2f} mA {passing * 1e3:6.2f} mA "
               f"{np.abs(own_flow[strap_rows]).max() * 1e3:9.3f} / {np.abs(foreign[strap_rows]).max() * 1e3:6.3f} / "
               f"{np.abs(flow[strap_rows]).max() * 1e3:6.3f} mA "
               f"{np.abs(down_own).max() * 1e3:9.3f} / {np.abs(down_foreign).max() * 1e3:6.3f} / "
               f"{np.abs(down).max() * 1e3:6.3f} mA")
    report("    'own' is the partition's own current, 'through' the die current that enters the partition at some")
    report("    crossings and leaves it at others; per segment and array the largest current of each part")


def write_items(design, rail, judge, flow, use, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    order = np.argsort(-use)
    with open(path, "w") as out:
        out.write("use\tcurrent_ma\tlayer\tlevel\tx_um\ty_um\titem\tsize\tneeds\n")
        for k in order:
            layer, place, level, kind, size, needed = judge.describe(k, flow[k])
            out.write(f"{use[k]:.4f}\t{abs(flow[k]) * 1e3:.5f}\t{layer}\t{level}\t{place[0]:.2f}\t{place[1]:.2f}\t"
                      f"{kind}\t{size}\t{needed}\n")


# ============================================================================
# Each level alone, as the sign-off analyses it
# ============================================================================
def compare(design, net, power, volts, args, report, signoff):
    report("  each level alone, against the sign-off's static analysis:")

    # partition fed over the whole of its TopMetal1 pins
    name = design.partitions[0]
    rail = design.rail(net, [name])
    groups, _ = attach_loads(design, rail, [name], power, volts)
    pin_rects = [design.place[name](r) for pin_net, layer, r in design.core.pins
                 if pin_net == net and layer == "TopMetal1"]
    for wire, r in enumerate(rail.wire_rect):
        if rail.wire_layer[wire] == "TopMetal1" and any(overlaps(r, pin) for pin in pin_rects):
            for _, n in rail.wire_taps[wire]:
                rail.fixed.add(n)
    rail.build()
    rail.factor()
    drop = rail.solve(rail.injection(total(groups)))
    mine = drop.max()
    theirs = signoff[("core", net)]["drop"]
    cells = cell_drops(design, rail, groups, drop, name)
    voltages = read_signoff_voltages(args.core_ir, net)
    difference = compare_cells(cells, voltages, volts if design.top.nets[net] == "POWER" else 0.0)
    report(f"    partition alone, fed over its TopMetal1 pins: {mine * 1e3:.3f} mV ({percent(mine, volts):.3f}%), "
           f"sign-off {theirs * 1e3:.3f} mV ({percent(theirs, volts):.3f}%); {difference}")

    # top level with each partition's TopMetal1 pins as wires, its current spread over their vias
    rail = design.rail(net, ["top"], abstract=True)
    groups, _ = attach_loads(design, rail, ["top"], power, volts)
    partition_amperes = sum(watts for _, watts in power["core"].values()) / volts
    for name in design.partitions:
        nodes = sorted({rail.find(n) for wire, owner in enumerate(rail.wire_owner) if owner == ("top", name)
                        for _, n in rail.wire_taps[wire]})
        if not nodes:
            raise CannotRun(f"{net}: no TopVia2 array lands on {name}'s pins")
        for n in nodes:
            groups[(name, "pins")][n] += partition_amperes / len(nodes)
    add_sources(design, rail, read_sources(args.config)[net])
    rail.build()
    rail.factor()
    drop = rail.solve(rail.injection(total(groups)))
    mine = drop.max()
    theirs = signoff[("top", net)]["drop"]
    cells = cell_drops(design, rail, groups, drop, "top")
    voltages = read_signoff_voltages(args.top_ir, net)
    difference = compare_cells(cells, voltages, volts if design.top.nets[net] == "POWER" else 0.0)
    report(f"    top level alone, partitions drawn at their pins: {mine * 1e3:.3f} mV ({percent(mine, volts):.3f}%), "
           f"sign-off {theirs * 1e3:.3f} mV ({percent(theirs, volts):.3f}%); {difference}")


def cell_drops(design, rail, groups, drop, level):
    """Drop at each cell of one level, by instance name."""
    found = {}
    network = design.top if level == "top" else design.core
    move = (lambda r: r) if level == "top" else design.place[level]
    level_index = design.levels.index(level)
    wanted = {}
    for name, (master, orient, box, kind) in network.insts.items():
        if kind == "cell":
            wanted[name] = move(box)
    for name, r in wanted.items():
        cx = (r[0] + r[2]) / 2
        rails = [w for w in rail.wires_at("Metal1", r, level_index) if rail.wire_rect[w][0] <= cx <= rail.wire_rect[w][2]]
        values = []
        for w in rails:
            taps = rail.wire_taps[w]
            along = [a for a, _ in taps]
            i = int(np.searchsorted(along, cx))
            i = min(max(i, 0), len(taps) - 1)
            values.append(drop[rail.merged(taps[i][1])])
        if values:
            found[name] = max(values)
    return found


def compare_cells(cells, voltages, supply):
    differences = [abs(drop - abs(supply - voltages[name])) for name, drop in cells.items() if name in voltages]
    if not differences:
        return "no cell in common"
    return f"cells differ by {max(differences) * 1e3:.3f} mV at most, {np.mean(differences) * 1e3:.3f} mV on average " \
           f"({len(differences)} cells)"


# ============================================================================
# Memory BIST
# ============================================================================
def bist(design, rail, groups, power, volts, args, report, bist_ma, judge, places, node_level, node_layer, failures):
    """Each SRAM in turn at its BIST current, the rest of the die at the functional peak."""
    report("  memory BIST, one SRAM at a time at its every-cycle current, the rest of the die at the functional peak:")
    srams = sorted(key for key in groups if key[1] != "cells")
    base = total(groups)
    vias = rail.res_kind == 1
    rows = []
    for key in srams:
        level, inst = key
        network = design.top if level == "top" else design.core
        master = network.insts[inst][0]
        if master not in bist_ma:
            raise CannotRun(f"no BIST current for {master}")
        amperes = bist_ma[master] * 1e-3
        loads = defaultdict(float, base)
        for n, a in groups[key].items():
            loads[n] += amperes / len(groups[key]) - a
        drop = rail.solve(rail.injection({n: a * args.scale for n, a in loads.items()}))
        flow = rail.currents(drop)
        use = judge.use(flow)
        pins = np.unique([rail.merged(n) for n in groups[key]])
        pin_vias = np.flatnonzero(vias & (np.isin(rail.res_a, pins) | np.isin(rail.res_b, pins)))
        inside = node_level == design.levels.index(level)
        rows.append({"key": key, "drop": drop, "flow": flow, "use": use, "pins": pins, "pin_vias": pin_vias,
                     "worst": int(np.argmax(drop)), "level": float(drop[inside].max()),
                     "at_pins": float(drop[pins].max()), "amperes": amperes})
    rows.sort(key=lambda row: -row["drop"].max())
    report(f"    {'SRAM':24} {'level':8} {'current':>8} {'vias':>5} {'worst drop':>11} {'in level':>9} "
           f"{'at pins':>8} {'pin vias':>9} {'worst use':>10}")
    for row in rows:
        level, inst = row["key"]
        report(f"    {inst:24} {level:8} {row['amperes'] * 1e3:5.2f} mA {len(row['pin_vias']):5} "
               f"{percent(row['drop'].max(), volts):10.3f}% {percent(row['level'], volts):8.3f}% "
               f"{percent(row['at_pins'], volts):7.3f}% {row['use'][row['pin_vias']].max():9.1%} "
               f"{row['use'].max():10.1%}")
    report("    'in level' is the worst drop inside the SRAM's own level, 'pin vias' the worst use of the vias that")
    report("    land on its supply pins, over which its current is spread evenly")
    far = max(rows, key=lambda row: row["at_pins"])
    level, inst = far["key"]
    k = far["worst"]
    report(f"    SRAM farthest from the taps (highest drop at its pins): {level}/{inst}, {percent(far['at_pins'], volts):.3f}% "
           f"at its pins, worst drop {percent(far['drop'].max(), volts):.3f}% at ({places[k][0]:.1f}, {places[k][1]:.1f}) "
           f"um, {design.levels[node_level[k]]}")
    found, use = judge.worst(far["flow"], args.worst)
    report(f"    worst current density with {level}/{inst} under BIST:")
    for k in found:
        layer, place, item_level, kind, size, needed = judge.describe(k, far["flow"][k])
        report(f"      {use[k]:6.1%} {abs(far['flow'][k]) * 1e3:7.3f} mA  {layer:9} {item_level:8} "
               f"({place[0]:8.1f}, {place[1]:7.1f})  {kind + ', ' + size:24} {needed}")
    k = int(far["pin_vias"][np.argmax(use[far["pin_vias"]])])
    layer, place, item_level, kind, size, needed = judge.describe(k, far["flow"][k])
    report(f"      worst via on its pins: {use[k]:.1%}, {abs(far['flow'][k]) * 1e3:.3f} mA, {layer}, {size}, "
           f"at ({place[0]:.1f}, {place[1]:.1f})")
    for row in rows:
        level, inst = row["key"]
        worst_pct = percent(row["drop"].max(), volts)
        if worst_pct > args.drop_pct + 1e-12:
            failures.append(f"{rail.net} BIST of {level}/{inst}: static drop {worst_pct:.3f}% over {args.drop_pct:g}%")
        over = np.count_nonzero(row["use"] > args.share + 1e-12)
        if over:
            failures.append(f"{rail.net} BIST of {level}/{inst}: {over} wire segments and vias over "
                            f"{args.share:.0%} of their DC limit")


if __name__ == "__main__":
    sys.exit(main())
