#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
"""Write a level's design description with the core clock at a grade's period.

Only the period and target of the clock port clk change. With --check the
committed file is compared with what would be written, and a difference
fails.
"""

import argparse
import json
import sys


def grade_description(source, period_ns):
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {source} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the release's design description")
    parser.add_argument("period_ns", type=float, help="period of clk in the grade")
    parser.add_argument("output", help="the grade's design description")
    parser.add_argument("--check", action="store_true", help="compare with the committed file")
    args = parser.parse_args()

    text = grade_description(args.source, args.period_ns)
    if args.check:
        try:
            with open(args.output) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"grade_design: FAIL, cannot read {args.output}: {error}")
            return 1
        if committed != text:
            print(f"grade_design: FAIL, {args.output} differs from {args.source} at clk {args.period_ns} ns; "
                  f"write it again with scripts/grade_design.py")
            return 1
        print(f"grade_design: {args.output} matches {args.source} at clk {args.period_ns} ns")
        return 0
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"grade_design: {args.output} written from {args.source} at clk {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
