#!/usr/bin/env python3
# ============================================================================
# port_clock_mean.py : mean clock arrival at a clock's port registers
# ============================================================================
"""Print the mean arrival in ns of a clock at its port registers, for one
mode and corner, from the clocks check of a sign-off report.json."""

import argparse
import json
import re
import sys


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("corner", help="corner name, such as fast_1p32V_m40C")
    parser.add_argument("clock", help="clock name, such as reg_clk")
    parser.add_argument("--mode", default="func", help="mode (default: func)")
    return parser.parse_args(argv)


def main(argv):
    args = parse_arguments(argv)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"port_clock_mean: {args.report}: {error}")

    name = f"port_skew/{args.mode}/{args.corner}/{args.clock}"
    clocks = report.get("checks", {}).get("clocks", {})
    items = [item for item in clocks.get("items", []) if item.get("name") == name]
    if len(items) != 1:
        sys.exit(f"port_clock_mean: {args.report} has {len(items)} items {name}, not 1")

    text = items[0].get("text", "")
    match = re.search(r"\bmean (\d+(?:\.\d+)?);", text)
    if not match:
        sys.exit(f"port_clock_mean: no mean arrival in {name}: {text!r}")
    print(match.group(1))


if __name__ == "__main__":
    main(sys.argv[1:])
