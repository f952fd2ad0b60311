#!/usr/bin/env python3
# ============================================================================
# antenna_probe.py : antenna probe of a GDS with a stricter copy of the
#                    kit's antenna deck
# ============================================================================
"""Run the kit's antenna deck, made stricter, on a GDS and count its markers.

    antenna_probe.py GDS TOPCELL --work DIR [--threads N] [--max-markers N]
    antenna_probe.py --bad --work DIR [--threads N]

The kit's deck counts a diode that a net reaches only through a higher metal
as protection on the lower layers too. The stricter copy counts no diode on
a layer unless the diode is joined to the gate on that layer, so that nets
which cross the edge of a hardened block (whose abstract has no antenna
values) show up in the GDS. The copy is written into the work folder at run
time from the kit's own deck by three substitutions; each of them must
apply, or the probe fails. An antenna ratio up to 220 against the limit of
200 may stand (the deck's own margin); the probe counts every marker and
passes only at or below --max-markers (0 by default).

With --bad the probe builds a GDS of one inverter whose input carries a
400 um2 Metal1 plate and no diode, and passes only if the deck marks it.

A missing tool, deck, report or report section, a failed run or a time-out
is a failure, never a pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
TIMEOUT = 3 * 3600

# (pattern, replacement): each must match exactly once
STRICT = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def fail(message):
    print(f"antenna probe: FAIL {message}")
    sys.exit(1)


def pdk_root():
    root = os.environ.get("PDK_ROOT")
    if not root or not os.path.isdir(root):
        fail("PDK_ROOT is not set to a folder")
    return root


def strict_deck(work):
    deck_path = os.path.join(pdk_root(), DECK)
    try:
        text = open(deck_path).read()
    except OSError as error:
        fail(f"cannot read the kit's antenna deck: {error}")
    for pattern, replacement in STRICT:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"substitution {pattern!r} applied {count} times, not once")
    deck_dir = os.path.dirname(deck_path)
    text, count = re.subn(r"(?m)^ *script_dir = .*$",
                          f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the deck's script_dir line was found {count} times, not once")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as out:
        out.write(text)
    return path


def bad_gds(work):
    """One inverter with a 400 um2 Metal1 plate on its input, no diode."""
    python = os.environ.get("PYTHON_EXE", sys.executable)
    path = os.path.join(work, "bad_antenna.gds")
    code = f"""
import klayout.db as db
ly = db.Layout(); ly.read({os.path.join(pdk_root(), CELLS)!r})
top = ly.create_cell("bad_antenna")
inv = ly.cell("sg13g2_inv_1")
top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0, 0)))
m1 = ly.layer(8, 0)
top.shapes(m1).insert(db.DBox(-25, -8, -5, 12))
top.shapes(m1).insert(db.DBox(-5, 1.52, 0.625, 1.85))
ly.write({path!r})
"""
    result = subprocess.run([python, "-c", code], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        fail(f"cannot build the bad GDS: {result.stderr.strip()[-400:]}")
    return path


def run_deck(deck, gds, top, work, threads):
    if shutil.which("klayout") is None:
        fail("klayout is not installed")
    report = os.path.join(os.path.abspath(work), f"{top}.lyrdb")
    log = os.path.join(work, f"{top}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={report}",
               "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {TIMEOUT} s (log {log})")
    if result.returncode != 0:
        fail(f"the deck ended with code {result.returncode} (log {log})")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None or len(categories) == 0:
        fail(f"the report {report} has no items or no categories section")
    counts = {}
    for item in items:
        category = item.find("category")
        if category is None or not category.text:
            fail(f"a marker of {report} has no category")
        name = category.text.strip("'")
        counts[name] = counts.get(name, 0) + 1
    return len(categories), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-markers", type=int, default=0)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    deck = strict_deck(args.work)
    if args.bad:
        gds, top = bad_gds(args.work), "bad_antenna"
    elif args.gds and args.top:
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        gds, top = args.gds, args.top
    else:
        fail("give GDS and TOPCELL, or --bad")
    rules, counts = run_deck(deck, gds, top, args.work, args.threads)
    markers = sum(counts.values())
    for name in sorted(counts):
        print(f"antenna probe: {top} {name} {counts[name]}")
    print(f"antenna probe: {top} {rules} rule categories, {markers} markers")
    if args.bad:
        if markers == 0:
            fail("the deck marked nothing on the bad input")
        print("antenna probe: PASS (the bad input is marked)")
    elif markers > args.max_markers:
        fail(f"{markers} markers, more than {args.max_markers}")
    else:
        print("antenna probe: PASS")


if __name__ == "__main__":
    main()
