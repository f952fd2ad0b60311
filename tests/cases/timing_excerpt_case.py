#!/usr/bin/env python3
# ============================================================================
# timing_excerpt_case.py : faulty run copies for the timing excerpt scripts
# ============================================================================
"""Make copies of a sign-off run with one fault each, and require that
scripts/worst_paths.py and scripts/fmax.py reject every copy and pass an
intact one.

    timing_excerpt_case.py RUN WORK

The copies link the run's unchanged files and are written to WORK/FAULT.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
FILES = ("setup.rpt", "hold.rpt", "sta.tsv", "effective.sdc", "min_period.rpt")
MODES = ("func", "scan_shift", "scan_capture", "mbist")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SETUP = os.path.join("timing", "func", "slow_1p08V_125C", "setup.rpt")


def link_run(run, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    os.symlink(os.path.abspath(os.path.join(run, "report.json")), os.path.join(target, "report.json"))
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(target, "timing", mode, corner)
            os.makedirs(folder)
            for name in FILES:
                source = os.path.abspath(os.path.join(run, "timing", mode, corner, name))
                if not os.path.isfile(source):
                    sys.exit(f"{source}: missing")
                os.symlink(source, os.path.join(folder, name))


def rewrite(target, relative, change):
    path = os.path.join(target, relative)
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    os.remove(path)
    with open(path, "w") as handle:
        handle.writelines(change(lines))


# The first cell line of the first path loses its Time column.
def cut_column(lines):
    for number, line in enumerate(lines):
        match = re.match(r"^(\s+\d+\s+\S+\s+\S+\s+\S+)\s+\S+(\s+[v^]\s+\S+\s+\(\S+\)\n)$", line)
        if match:
            lines[number] = match.group(1) + match.group(2)
            return lines
    sys.exit("no cell line to cut")


# The first path's data arrival no longer adds up.
def break_sum(lines):
    for number, line in enumerate(lines):
        if line.rstrip().endswith("data arrival time"):
            value = float(line.split()[0])
            lines[number] = line.replace(f"{value:.4f}", f"{value + 0.5:.4f}", 1)
            return lines
    sys.exit("no data arrival line")


def drop_report(target):
    os.remove(os.path.join(target, "timing", "mbist", "fast_1p32V_m40C", "hold.rpt"))


def drop_slack(lines):
    return [line for line in lines if "slack (" not in line]


FAULTS = (
    ("unreadable", lambda target: rewrite(target, SETUP, cut_column), "cannot parse",
     ("worst_paths.py", "fmax.py")),
    ("sum", lambda target: rewrite(target, SETUP, break_sum), "ends at",
     ("worst_paths.py", "fmax.py")),
    ("no-slack", lambda target: rewrite(target, SETUP, drop_slack), "slack line expected",
     ("worst_paths.py", "fmax.py")),
    ("missing", drop_report, "missing report", ("worst_paths.py",)),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("work")
    arguments = parser.parse_args()

    # The intact copy must pass, so that each failure below is the fault's
    unexpected = 0
    target = os.path.join(arguments.work, "intact")
    link_run(arguments.run, target)
    for script in ("worst_paths.py", "fmax.py"):
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), target],
                                capture_output=True, text=True)
        if result.returncode != 0:
            unexpected += 1
            print(f"case intact, {script}: failed: {result.stderr.strip()[:200]}")
        else:
            print(f"case intact, {script}: passed")

    for fault, make, message, scripts in FAULTS:
        target = os.path.join(arguments.work, fault)
        link_run(arguments.run, target)
        make(target)
        for script in scripts:
            result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), target],
                                    capture_output=True, text=True)
            if result.returncode != 0 and message in result.stderr:
                print(f"case {fault}, {script}: failed as expected: {result.stderr.strip()}")
            else:
                unexpected += 1
                print(f"case {fault}, {script}: did not fail as expected "
                      f"(exit {result.returncode}): {result.stderr.strip()[:200]}")
    if unexpected:
        sys.exit(f"{unexpected} cases did not fail as expected")
    print("every case failed as expected")


if __name__ == "__main__":
    main()
