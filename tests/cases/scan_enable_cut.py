#!/usr/bin/env python3
# ============================================================================
# scan_enable_cut.py : netlist copy with one scan enable tied low
# ============================================================================

import re
import sys

# The flip-flop keeps its place in the chain, so the trace still finds the
# chain whole, but it captures its functional input while the chain shifts.
INSTANCE = re.compile(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\(")


def main():
    source, target, position = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as netlist:
        lines = netlist.read().split("\n")

    seen = 0
    cut = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            seen += 1
            if seen == position:
                cut = match.group(1)
        if cut and ".SCE(" in line:
            lines[number] = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", line)
            break
    if cut is None:
        sys.exit(f"fewer than {position} scan flip-flops in {source}")

    with open(target, "w") as netlist:
        netlist.write("\n".join(lines))
    print(f"scan enable of {cut} tied low in {target}")


if __name__ == "__main__":
    main()
