#!/usr/bin/env python3
# ============================================================================
# sdf_partitions.py : top and partition SDF joined at the boundary
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
TRIPLE = re.compile(r"\(([-0-9.]*)::([-0-9.]*)\)|\(\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def triples(text):
    values = []
    for match in TRIPLE.finditer(text):
        if match.group(0) == "()":
            values.append(None)
        else:
            values.append((float(match.group(1)), float(match.group(2))))
    if not values or len(values) > 2:
        raise ValueError(f"unparsed delays: {text}")
    return values


def add(wire, inner):
    if len(wire) == 1:
        wire = wire * 2
    if len(inner) == 1:
        inner = inner * 2
    joined = []
    for outer, own in zip(wire, inner):
        if outer is None or own is None:
            raise ValueError("an edge without a delay on a boundary wire")
        joined.append(f"({outer[0] + own[0]:.3f}::{outer[1] + own[1]:.3f})")
    return " ".join(joined)


def instances_of(netlist):
    names = set()
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            names.add(match.group(2).lstrip("\\"))
    return names


def in_netlist(pin, names):
    """A wire's load is kept when it is a port or a pin of a netlist cell."""
    if "/" not in pin:
        return True
    return pin.rsplit("/", 1)[0].replace("\\", "") in names


def zero_port_wire(match):
    """A wire of no delay into a port of the file's own scope, which the
    simulator leaves out of its count of applied entries."""
    values = triples(match.group(4))
    return "/" not in match.group(3) and all(value == (0.0, 0.0) for value in values)


def cells(lines):
    """Top-level (CELL ...) blocks as line ranges."""
    depth = 0
    start = None
    for number, line in enumerate(lines):
        if depth == 1 and line.startswith(" (CELL"):
            start = number
        depth += line.count("(") - line.count(")")
        if start is not None and depth == 1:
            yield start, number + 1
            start = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SDF of the top level")
    parser.add_argument("--partition", required=True, help="SDF of the partition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--cell", required=True, help="cell type of the partition")
    parser.add_argument("--out", required=True, help="folder for the joined files")
    parser.add_argument("--async-first", default="",
                        help="top-level instances (regular expression) that sample an asynchronous "
                             "D by design: the first stages of the synchronizers")
    arguments = parser.parse_args()

    top_lines = open(arguments.top).read().split("\n")
    partition_lines = open(arguments.partition).read().split("\n")
    top_cells = instances_of(arguments.top_netlist)
    partition_cells = instances_of(arguments.partition_netlist)

    # Partition instances of the top level
    instances = []
    dropped = set()
    for start, end in cells(top_lines):
        block = "\n".join(top_lines[start:end])
        match = re.search(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ([^)]*)\)', block)
        if match and match.group(1) == arguments.cell:
            instances.append(match.group(2).strip())
            dropped.update(range(start, end))
    if not instances:
        sys.exit(f"sdf_partitions: no {arguments.cell} cell in {arguments.top}")

    # Top-level wires into the partitions' pins, and wires into cells that
    # the netlist leaves out (antenna diodes)
    wires = defaultdict(dict)
    physical = 0
    zero = 0
    for number, line in enumerate(top_lines):
        match = INTERCONNECT.match(line)
        if not match:
            continue
        scope, _, port = match.group(3).partition("/")
        if scope in instances:
            wires[scope][port] = triples(match.group(4))
            dropped.add(number)
        elif not in_netlist(match.group(3), top_cells):
            physical += 1
            dropped.add(number)
        elif zero_port_wire(match):
            zero += 1
            dropped.add(number)
    print(f"top: {len(instances)} {arguments.cell} cells taken out, {physical} wires into cells "
          f"without a netlist instance and {zero} port wires of no delay taken out")

    # A synchronizer's first stage may see its D change at any time, which
    # the next stage resolves. Its D checks come out, so that the model
    # keeps its own limits of 0 there instead of turning the stage to X.
    if arguments.async_first:
        pattern = re.compile(arguments.async_first)
        stages = 0
        checks = 0
        for start, end in cells(top_lines):
            block = "\n".join(top_lines[start:end])
            match = re.search(r"\(INSTANCE ([^)]*)\)", block)
            if not match or not pattern.search(match.group(1).replace("\\", "")):
                continue
            stages += 1
            for number in range(start, end):
                if re.match(r"\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) D\)", top_lines[number]):
                    dropped.add(number)
                    checks += 1
        if stages == 0 or checks == 0:
            sys.exit(f"sdf_partitions: no D check of an instance matching {arguments.async_first}")
        print(f"top: {checks} D checks of {stages} synchronizer first stages taken out")

    top_out = f"{arguments.out}/top.sdf"
    with open(top_out, "w") as handle:
        handle.write("\n".join(line for number, line in enumerate(top_lines) if number not in dropped))

    # Each instance's wires added to the partition's wires from the same port
    for instance in instances:
        used = set()
        joined = []
        physical = 0
        zero = 0
        for line in partition_lines:
            match = INTERCONNECT.match(line)
            if match and not in_netlist(match.group(3), partition_cells):
                physical += 1
                continue
            if match and zero_port_wire(match):
                zero += 1
                continue
            if match and "/" not in match.group(2) and match.group(2) in wires[instance]:
                port = match.group(2)
                values = add(wires[instance][port], triples(match.group(4)))
                line = f"{match.group(1)}(INTERCONNECT {port} {match.group(3)} {values})"
                used.add(port)
            joined.append(line)
        unused = sorted(set(wires[instance]) - used)
        with open(f"{arguments.out}/{instance}.sdf", "w") as handle:
            handle.write("\n".join(joined))
        print(f"{instance}: {len(wires[instance])} boundary wires, {len(used)} joined, "
              f"{physical} wires into cells without a netlist instance and {zero} port wires of no "
              "delay taken out"
              + (f", ports without a load in the netlist: {' '.join(unused)}" if unused else ""))


if __name__ == "__main__":
    main()
