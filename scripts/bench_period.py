#!/usr/bin/env python3
# ============================================================================
# bench_period.py : copy of a testbench at another clock period
# ============================================================================
"""Write a copy of a testbench with its clock constants replaced.

    bench_period.py BENCH --out FILE --replace OLD NEW [--replace OLD NEW]
                    [--absent TEXT]

Each OLD must occur exactly once in BENCH, so a later edit of the bench
that moves or doubles a constant stops the copy instead of leaving the old
period in it. Each TEXT must not occur in the copy, which catches a new
constant of the old period elsewhere in the bench.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"))
    parser.add_argument("--absent", action="append", default=[], metavar="TEXT")
    args = parser.parse_args()

    if not args.replace:
        sys.exit("bench_period: FAIL, no --replace given")
    if os.path.abspath(args.bench) == os.path.abspath(args.out):
        sys.exit("bench_period: FAIL, the copy would overwrite the bench")
    if os.path.exists(args.out):
        os.remove(args.out)
    with open(args.bench) as handle:
        text = handle.read()

    # Constants found exactly once
    faults = []
    for old, new in args.replace:
        count = text.count(old)
        if count != 1:
            faults.append(f"'{old}' found {count} times in {args.bench}, expected once")
            continue
        line = text.count("\n", 0, text.index(old)) + 1
        text = text.replace(old, new)
        print(f"{args.out}: line {line}: '{old}' -> '{new}'")

    # Old period left in the copy
    for absent in args.absent:
        lines = [number for number, line in enumerate(text.splitlines(), 1) if absent in line]
        if lines:
            faults.append(f"'{absent}' still in {args.out} at line {', '.join(map(str, lines))}")

    if faults:
        for fault in faults:
            print(f"bench_period: FAIL {fault}")
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
