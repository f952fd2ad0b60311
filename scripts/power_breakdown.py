#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power by group and by unit of one level
# ============================================================================
"""Split the per-instance power of a level into groups of cells and into
the design's units. It reads the instance table of the sign-off's power
check (instances.tsv: instance, cell, internal, switching, leakage and
total watts) or the DUMP_FILE of power_estimate.tcl (instance, cell,
group, watts).

Registers, clock gates and macros keep the unit of their hierarchical name.
Synthesis flattens the logic, so a cell without a hierarchical name goes to
the unit whose registers and macros take most of the endpoints of its
fan-out cone, found in the level's netlist; a cell whose cone reaches only
pins of partitions goes to "(partition inputs)", and one that reaches only
output ports to "(ports)". Clock tree cells are reported as a group of
their own, not by unit.

    power_breakdown.py INSTANCES.tsv NETLIST.v [--fold PART=UNIT ...]
                       [--partition-mw MW]

Exit status 1 on an unreadable file or line, or on cells of the power file
that the netlist lacks (antenna diodes aside).
"""

import argparse
import collections
import re
import sys

GROUP_TITLES = [
    ("clock_tree", "clock tree (buffers and inverters)"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("repair", "timing repair buffers"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("macro", "SRAM macros"),
    ("partition", "partitions (their own runs)"),
    ("spare", "spare cells"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


REPAIR = re.compile(r"^(rebuffer|split|max_cap|max_length|load_slew|fanout|wire[0-9]|remap|clone|gate_clone)")


def group_of(name, cell):
    """The same kinds as power_estimate.tcl."""
    if cell.startswith("RM_"):
        return "macro"
    if cell == "gdm_core":
        return "partition"
    if "lgcp" in cell:
        return "clock_gate"
    if re.match(r"^(clkbuf_|clkload|clock_)", name):
        return "clock_tree"
    if re.match(r"^sg13g2_(s?dfr|dll|dlh|sdf)", cell):
        return "register"
    if name.startswith("hold"):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if re.match(r"^(input|output)[0-9]|^input_port", name):
        return "port"
    if name.startswith("spare_"):
        return "spare"
    return "logic"


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"^([^./]+)[./]", name)
    if match:
        return match.group(1)
    match = re.match(r"^(u_ref[01]|u_hist|u_frame[01])(_gate)?$", name)
    if match:
        return match.group(1)
    return None


def read_netlist(path):
    """Cells with their input and output nets; output pins by name."""
    cells = {}
    text = open(path).read()
    # statements end with ';'; instances span several lines
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name = match.group(1), match.group(2).replace("\\", "")
        pins = PIN.findall(match.group(3))
        if not pins:
            continue
        # a bus pin of a partition connects a list {a, b, ...}
        outputs, inputs = [], []
        for pin, connection in pins:
            nets = [net.strip() for net in connection.strip().strip("{}").split(",") if net.strip()]
            if pin in ("X", "Y", "Q", "Q_N", "GCLK") or pin.startswith("A_DOUT"):
                outputs += nets
            else:
                inputs += nets
        cells[name] = (master, inputs, outputs)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--fold", action="append", default=[], metavar="PART=UNIT",
                        help="count the cells of PART (such as an SRAM and its gate) under UNIT")
    parser.add_argument("--partition-mw", type=float, default=0.0,
                        help="power of each hard partition, from its own run")
    args = parser.parse_args()
    folds = dict(item.split("=", 1) for item in args.fold)

    power = {}
    group = {}
    masters = {}
    for number, line in enumerate(open(args.instances), 1):
        fields = line.rstrip("\n").split("\t")
        if number == 1 and fields[0] == "instance":
            continue
        if len(fields) == 6:
            name, master, watts = fields[0], fields[1], fields[5]
            kind = group_of(name.replace("\\", ""), master)
        elif len(fields) == 4:
            name, master, kind, watts = fields
        else:
            fail(f"{args.instances}:{number}: neither four nor six fields")
        if "fill" in master:
            continue
        name = name.replace("\\", "")
        try:
            power[name] = float(watts) * 1e3
        except ValueError:
            fail(f"{args.instances}:{number}: no number")
        if kind == "partition":
            power[name] = args.partition_mw
        group[name] = kind
        masters[name] = master

    cells = read_netlist(args.netlist)
    # Antenna diodes are physical cells, which the netlist leaves out.
    missing = [name for name in power
               if name not in cells and power[name] > 0 and "antenna" not in masters[name]]
    if missing:
        fail(f"{len(missing)} cells of the power file are not in the netlist, such as {missing[0]}")

    loads = collections.defaultdict(list)
    for name, (master, inputs, outputs) in cells.items():
        for net in inputs:
            loads[net].append(name)

    # Endpoint units of each anonymous cell's fan-out cone
    memo = {}

    def endpoints(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        found = collections.Counter()
        unit = unit_of(name)
        if unit is not None and group.get(name) in ("register", "macro", "clock_gate"):
            found[unit] += 1
        elif group.get(name) == "partition":
            found["(partition inputs)"] += 1
        elif depth < 200:
            for net in cells.get(name, ("", [], []))[2]:
                for load in loads.get(net, []):
                    if group.get(load) in ("clock_tree",):
                        continue
                    found.update(endpoints(load, depth + 1))
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    by_group = collections.Counter()
    by_unit = collections.Counter()
    unit_groups = collections.defaultdict(collections.Counter)
    for name, value in power.items():
        kind = group[name]
        by_group[kind] += value
        if kind in ("clock_tree", "partition", "spare"):
            continue
        unit = unit_of(name)
        if unit is None or kind not in ("register", "macro", "clock_gate"):
            cone = endpoints(name)
            unit = cone.most_common(1)[0][0] if cone else "(ports)"
        unit = folds.get(unit, unit)
        by_unit[unit] += value
        unit_groups[unit][kind] += value

    total = sum(by_group.values())
    print(f"{'group':40s} {'mW':>8s} {'share':>7s}")
    for key, title in GROUP_TITLES:
        if key in by_group:
            print(f"{title:40s} {by_group[key]:8.3f} {100 * by_group[key] / total:6.1f}%")
    print(f"{'total':40s} {total:8.3f}")
    print()
    print(f"{'unit':24s} {'mW':>8s} {'registers':>10s} {'logic':>8s} {'repair':>8s} {'gates':>8s} {'macros':>8s}")
    for unit, value in by_unit.most_common():
        parts = unit_groups[unit]
        print(f"{unit:24s} {value:8.3f} {parts['register']:10.3f} {parts['logic']:8.3f} "
              f"{parts['repair'] + parts['hold'] + parts['port']:8.3f} {parts['clock_gate']:8.3f} {parts['macro']:8.3f}")


if __name__ == "__main__":
    main()
