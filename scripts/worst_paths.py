#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold paths of a sign-off run
# ============================================================================
"""Write a short excerpt of a sign-off run's timing reports.

    worst_paths.py RUN [-o FILE]

RUN is a sign-off run folder that holds report.json and
timing/MODE/CORNER/{setup.rpt,hold.rpt,sta.tsv}. The script fails on a
missing report or section and on a path line that it cannot read.
"""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

MODES = ("func", "scan_shift", "scan_capture", "mbist")
MODE_TITLES = {
    "func": "Functional mode",
    "scan_shift": "Scan shift",
    "scan_capture": "Scan capture",
    "mbist": "Memory BIST",
}
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
GROUPS = ("clk", "reg_clk", "path delay", "asynchronous")
GROUP_TITLES = {"asynchronous": "asynchronous (recovery, removal)"}
STAGES = 3

# Rounding of the reports' four decimals
TOLERANCE = 2.5e-4


class ReportError(Exception):
    pass


# ============================================================================
# Path reports
# ============================================================================

NUMBER = r"(-?\d+\.\d+)"
CELL_ROW = re.compile(rf"^\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+(\S+)\s+\((\S+)\)$")
PIN_ROW = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LABEL_ROW = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+(?:([v^])\s+)?([a-z_][a-z_ ()]*[a-z)])$")
TOTAL_ROW = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HEADER_ROW = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE_ROW = re.compile(r"^-{20,}$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
POINT_KIND = re.compile(r"^\s+\((.+)\)$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")

CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty",
    "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "max_delay", "min_delay",
}
ADJUSTMENTS = {
    "clock uncertainty", "clock reconvergence pessimism", "library setup time",
    "library hold time", "library recovery time", "library removal time",
    "output external delay",
}


def fail(message):
    raise ReportError(message)


def parse_row(where, text):
    match = CELL_ROW.match(text)
    if match:
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "cell", "delay": float(delay), "time": float(time), "edge": edge,
                "pin": pin, "cell": cell, "where": where}
    match = PIN_ROW.match(text)
    if match:
        slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "pin", "delay": float(delay), "time": float(time), "edge": edge,
                "pin": pin, "cell": cell, "where": where}
    match = LABEL_ROW.match(text)
    if match:
        delay, time, edge, label = match.groups()
        if label not in LABELS and not CLOCK_EDGE.match(label):
            fail(f"{where}: unknown line '{label}'")
        return {"kind": "label", "delay": float(delay), "time": float(time), "edge": edge,
                "label": label, "where": where}
    fail(f"{where}: cannot parse '{text.strip()}'")


def is_clock_pin_row(row):
    return row["kind"] in ("cell", "pin") and row["cell"] not in ("in", "out")


class Lines:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read().splitlines()
        self.index = 0

    def where(self):
        return f"{self.path}:{self.index + 1}"

    def done(self):
        return self.index >= len(self.text)

    def peek(self):
        return self.text[self.index] if not self.done() else None

    def take(self, what):
        if self.done():
            fail(f"{self.path}: report ends inside a path, {what} expected")
        line = self.text[self.index]
        self.index += 1
        return line

    def expect(self, pattern, what):
        where = self.where()
        line = self.take(what)
        match = pattern.match(line)
        if not match:
            fail(f"{where}: {what} expected, read '{line.strip()}'")
        return match


def read_point(lines, word):
    match = lines.expect(POINT, f"{word} line")
    if match.group(1) != word:
        fail(f"{lines.path}:{lines.index}: {word} expected, read {match.group(1)}")
    name, kind = match.group(2), match.group(3)
    if kind is None:
        kind = lines.expect(POINT_KIND, f"kind of the {word.lower()}").group(1)
    clock = re.search(r"(?:clocked by|clock) (\S+)$", kind)
    if not clock:
        fail(f"{lines.path}:{lines.index}: no clock in '{kind}'")
    return name, kind, clock.group(1)


def read_half(lines, total):
    rows = []
    while True:
        where = lines.where()
        line = lines.take(total)
        match = TOTAL_ROW.match(line)
        if match:
            if match.group(2) != total:
                fail(f"{where}: {total} expected, read {match.group(2)}")
            return rows, float(match.group(1))
        rows.append(parse_row(where, line))


def check_chain(rows, total, what, start):
    if not rows:
        fail(f"{start}: {what} holds no line")
    first = rows[0]
    if abs(first["time"] - first["delay"]) > TOLERANCE:
        fail(f"{first['where']}: {what} starts at {first['time']} after {first['delay']}")
    for before, row in zip(rows, rows[1:]):
        if abs(row["time"] - before["time"] - row["delay"]) > TOLERANCE:
            fail(f"{row['where']}: time {row['time']:.4f} is not {before['time']:.4f} plus {row['delay']:.4f}")
    if abs(rows[-1]["time"] - total) > TOLERANCE:
        fail(f"{start}: {what} ends at {rows[-1]['time']:.4f}, its total reads {total:.4f}")


def read_path(lines):
    start_where = lines.where()
    path = {"where": start_where}
    path["start"], path["start_kind"], path["start_clock"] = read_point(lines, "Startpoint")
    path["end"], path["end_kind"], path["end_clock"] = read_point(lines, "Endpoint")
    path["group"] = lines.expect(re.compile(r"^Path Group: (.+)$"), "Path Group line").group(1)
    path["type"] = lines.expect(re.compile(r"^Path Type: (max|min)$"), "Path Type line").group(1)
    lines.expect(re.compile(r"^$"), "blank line")
    lines.expect(HEADER_ROW, "column header")
    lines.expect(RULE_ROW, "rule")

    path["launch"], path["arrival"] = read_half(lines, "data arrival time")
    lines.expect(re.compile(r"^$"), "blank line")
    path["capture"], path["required"] = read_half(lines, "data required time")
    check_chain(path["launch"], path["arrival"], "data arrival", start_where)
    check_chain(path["capture"], path["required"], "data required", start_where)

    lines.expect(RULE_ROW, "rule")
    required = float(lines.expect(TOTAL_ROW, "data required time").group(1))
    arrival = -float(lines.expect(TOTAL_ROW, "data arrival time").group(1))
    lines.expect(RULE_ROW, "rule")
    match = lines.expect(SLACK_ROW, "slack line")
    path["slack"], path["met"] = float(match.group(1)), match.group(2) == "MET"
    if abs(required - path["required"]) > TOLERANCE or abs(arrival - path["arrival"]) > TOLERANCE:
        fail(f"{start_where}: the summary of the path differs from its two halves")
    expected = required - arrival if path["type"] == "max" else arrival - required
    if abs(expected - path["slack"]) > TOLERANCE:
        fail(f"{start_where}: slack {path['slack']:.4f} is not {expected:.4f}")
    if path["met"] != (path["slack"] >= 0):
        fail(f"{start_where}: slack {path['slack']:.4f} marked {match.group(2)}")

    analyse(path)
    return path


# Launch and capture clock pins, port delays and the data path's lines.
def analyse(path):
    where = path["where"]
    launch = path["launch"]

    path["launch_edge"] = None
    if launch[0]["kind"] == "label":
        match = CLOCK_EDGE.match(launch[0]["label"])
        if match:
            path["launch_edge"] = (match.group(1), match.group(2), launch[0]["time"])

    path["input_delay"] = None
    path["launch_pin"] = None
    data_from = None
    for number, row in enumerate(launch):
        if row["kind"] == "label" and row["label"] == "input external delay":
            path["input_delay"] = row["delay"]
            if number > 0 and is_clock_pin_row(launch[number - 1]):
                path["launch_pin"] = (launch[number - 1]["pin"], launch[number - 1]["time"], "reference")
            data_from = number + 1
            break
    if data_from is None:
        for number, row in enumerate(launch):
            if is_clock_pin_row(row) and row["pin"].startswith(path["start"] + "/"):
                latency = "ignored" if number == 0 and path["launch_edge"] is None else "clock"
                path["launch_pin"] = (row["pin"], row["time"], latency)
                data_from = number + 1
                break
    if data_from is None:
        fail(f"{where}: no clock pin of {path['start']} and no input delay in the data arrival")
    path["data"] = [row for row in launch[data_from:] if row["kind"] != "label"]
    if not path["data"]:
        fail(f"{where}: the data path holds no line")

    capture = path["capture"]
    path["capture_edge"] = None
    path["bound"] = None
    first = capture[0]
    if first["kind"] == "label" and first["label"] in ("max_delay", "min_delay"):
        path["bound"] = (first["label"], first["delay"])
    elif first["kind"] == "label" and CLOCK_EDGE.match(first["label"]):
        match = CLOCK_EDGE.match(first["label"])
        path["capture_edge"] = (match.group(1), match.group(2), first["time"])
    else:
        fail(f"{first['where']}: data required starts with neither a clock edge nor a bound")

    adjustments = [number for number, row in enumerate(capture)
                   if row["kind"] == "label" and row["label"] in ADJUSTMENTS]
    if not adjustments:
        fail(f"{where}: the data required holds no library time, uncertainty or output delay")
    before = capture[adjustments[0] - 1]
    path["capture_pin"] = None
    if is_clock_pin_row(before):
        role = "reference" if path["end_kind"].startswith("output port") else "clock"
        path["capture_pin"] = (before["pin"], before["time"], role)

    path["output_delay"] = None
    path["library"] = None
    for number in adjustments:
        label = capture[number]["label"]
        if label == "output external delay":
            path["output_delay"] = -capture[number]["delay"]
        elif label.startswith("library "):
            path["library"] = label.split()[1]
    if path["library"] is None and path["output_delay"] is None:
        fail(f"{where}: the data required holds neither a library time nor an output delay")

    if path["capture_edge"] is not None and not path["end_kind"].startswith("output port"):
        if path["capture_pin"] is None or not path["capture_pin"][0].startswith(path["end"] + "/"):
            fail(f"{where}: the capture clock does not end at a pin of {path['end']}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing report")
    lines = Lines(path)
    paths = []
    while not lines.done():
        line = lines.peek()
        if line.strip() == "" or WARNING.match(line):
            lines.index += 1
        elif line.startswith("Startpoint:"):
            paths.append(read_path(lines))
        else:
            fail(f"{lines.where()}: cannot parse '{line.strip()}'")
    if not paths:
        fail(f"{path}: no path in the report")
    return paths


# ============================================================================
# Per-endpoint slacks
# ============================================================================

def read_facts(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing report")
    facts = {"slacks": [], "worst": {}, "clocks": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "slack":
                    side, check, port, slack, pin, start = fields[1:7]
                    facts["slacks"].append({"side": side, "check": check, "slack": float(slack),
                                            "pin": pin, "start": start})
                elif fields[0] == "worst":
                    facts["worst"][fields[1]] = float(fields[2])
                elif fields[0] == "clock":
                    facts["clocks"][fields[1]] = float(fields[2])
            except (ValueError, IndexError):
                fail(f"{where}: cannot parse '{line.strip()}'")
    for section, what in (("slacks", "slack lines"), ("worst", "worst slack lines"), ("clocks", "clock lines")):
        if not facts[section]:
            fail(f"{path}: no {what}")
    return facts


def check_worst(paths, facts, side, report):
    if side not in facts["worst"]:
        fail(f"{report}: no worst {side} slack in the endpoint slacks")
    printed = min(path["slack"] for path in paths)
    if abs(printed - facts["worst"][side]) > TOLERANCE:
        fail(f"{report}: worst printed slack {printed:.4f} is not the run's worst {side} "
             f"slack {facts['worst'][side]:.4f}")


def read_run(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: missing report")
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        report = json.loads(data)
    except json.JSONDecodeError as error:
        fail(f"{path}: cannot parse ({error})")
    for key in ("name", "verdict"):
        if key not in report:
            fail(f"{path}: no {key}")
    return {"name": report["name"], "verdict": report["verdict"], "release": report.get("release"),
            "sha256": hashlib.sha256(data).hexdigest(), "folder": os.path.normpath(run)}


def timing_file(run, mode, corner, name):
    return os.path.join(run, "timing", mode, corner, name)


# ============================================================================
# Tables
# ============================================================================

def table(header, rows, widths=None):
    columns = len(header)
    if widths is None:
        widths = [0] * columns
    widths = [max(width, len(name), *(max((len(word) for word in row[index].split()), default=1)
                                     for row in rows))
              for index, (width, name) in enumerate(zip(widths, header))]

    def lines_of(cells):
        wrapped = [textwrap.wrap(cell, width, break_long_words=False, break_on_hyphens=False) or [""]
                   for cell, width in zip(cells, widths)]
        if not wrapped[0][0]:
            wrapped[0] = ["--"]
        out = []
        for line in range(max(len(cell) for cell in wrapped)):
            parts = [(cell[line] if line < len(cell) else "").ljust(width)
                     for cell, width in zip(wrapped, widths)]
            out.append("  ".join(parts).rstrip())
        return out

    rule = "  ".join("=" * width for width in widths)
    text = [rule, *lines_of(header), rule]
    for row in rows:
        text += lines_of(row)
    text.append(rule)
    return "\n".join(text)


def title(text, mark, over=False):
    rule = mark * len(text)
    return f"{rule}\n{text}\n{rule}" if over else f"{text}\n{rule}"


def banner(name, description):
    rule = ".. " + "=" * 76
    return f"{rule}\n.. {name} : {description}\n{rule}"


def paragraph(text):
    return "\n".join(textwrap.wrap(text, 76, break_long_words=False, break_on_hyphens=False))


def literal(name):
    return f"``{name}``"


# ============================================================================
# Excerpt
# ============================================================================

def clock_text(pin):
    if pin is None:
        return "ideal"
    name, time, role = pin
    text = f"{time:.4f} at {literal(name)}"
    if role == "reference":
        text += ", the port delay's reference"
    elif role == "ignored":
        text += ", clock latency ignored"
    return text


def check_text(path):
    words = []
    if path["bound"]:
        words.append(f"{path['bound'][0].replace('_', ' ')} {path['bound'][1]:.3f}")
    if path["library"]:
        words.append(path["library"])
    if path["output_delay"] is not None and not path["library"]:
        words.append("output delay")
    if "gating" in path["end_kind"]:
        words.insert(0, "clock gating")
    return ", ".join(words)


KINDS = (
    (re.compile(r"^rising edge-triggered flip-flop clocked by (\S+)$"), "flip-flop, {}"),
    (re.compile(r"^falling edge-triggered flip-flop clocked by (\S+)$"), "falling-edge flip-flop, {}"),
    (re.compile(r"^input port clocked by (\S+)$"), "input port, {}"),
    (re.compile(r"^output port clocked by (\S+)$"), "output port, {}"),
    (re.compile(r"^recovery check against \S+ clock (\S+)$"), "recovery check, {}"),
    (re.compile(r"^removal check against \S+ clock (\S+)$"), "removal check, {}"),
    (re.compile(r"^\S+ clock gating-check end-point clocked by (\S+)$"), "clock gate, {}"),
)
ITEMS = ("Start", "End", "Group", "Check", "Slack", "Launch clock", "Capture clock", "Input delay",
         "Output delay", *(f"Stage {number}" for number in range(1, STAGES + 1)))


def kind_text(kind):
    for pattern, text in KINDS:
        match = pattern.match(kind)
        if match:
            return text.format(match.group(1))
    return kind


def path_rows(path):
    rows = [
        ["Start", f"{literal(path['start'])} ({kind_text(path['start_kind'])})"],
        ["End", f"{literal(path['end'])} ({kind_text(path['end_kind'])})"],
        ["Group", path["group"]],
        ["Check", check_text(path)],
        ["Slack", f"{path['slack']:+.4f}"],
        ["Launch clock", clock_text(path["launch_pin"])],
    ]
    if path["bound"]:
        rows.append(["Capture clock", f"none, bound of {path['bound'][1]:.4f}"])
    else:
        rows.append(["Capture clock", clock_text(path["capture_pin"])])
    if path["input_delay"] is not None:
        rows.append(["Input delay", f"{path['input_delay']:.4f}"])
    if path["output_delay"] is not None:
        rows.append(["Output delay", f"{path['output_delay']:.4f}"])
    largest = sorted(path["data"], key=lambda row: -row["delay"])[:STAGES]
    for number, row in enumerate(largest, 1):
        rows.append([f"Stage {number}", f"{row['delay']:+.4f} {literal(row['pin'])} ({row['cell']})"])
    return rows


def group_worst(paths):
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]:
            worst[path["group"]] = path["slack"]
    return worst


def path_key(path):
    return (path["start"], path["end"], path["group"], path["slack"], path["launch_pin"], path["capture_pin"])


def mode_section(run, number, mode, shown):
    setup_report = timing_file(run["folder"], mode, SLOW, "setup.rpt")
    hold_report = timing_file(run["folder"], mode, FAST, "hold.rpt")
    setup = read_report(setup_report)
    hold = read_report(hold_report)
    slow_facts = read_facts(timing_file(run["folder"], mode, SLOW, "sta.tsv"))
    fast_facts = read_facts(timing_file(run["folder"], mode, FAST, "sta.tsv"))
    check_worst(setup, slow_facts, "max", setup_report)
    check_worst(hold, fast_facts, "min", hold_report)
    for path in setup:
        if path["type"] != "max":
            fail(f"{path['where']}: a min path in the setup report")
    for path in hold:
        if path["type"] != "min":
            fail(f"{path['where']}: a max path in the hold report")

    clocks = [f"{name} at {period:.3f} ns" for name, period in sorted(slow_facts["clocks"].items())]
    clocks = " and ".join([", ".join(clocks[:-1]), clocks[-1]] if len(clocks) > 1 else clocks)
    text = [title(f"{number}. {MODE_TITLES[mode]} ({mode})", "="), ""]
    text.append(paragraph(f"The mode runs {clocks}. The worst slack of each path group "
                          f"is given in the following table, in ns."))
    text.append("")

    setup_worst = group_worst(setup)
    hold_worst = group_worst(hold)
    unknown = [group for group in list(setup_worst) + list(hold_worst) if group not in GROUPS]
    if unknown:
        fail(f"{setup_report}: unknown path group '{unknown[0]}'")
    rows = []
    for group in GROUPS:
        if group in setup_worst or group in hold_worst:
            rows.append([GROUP_TITLES.get(group, group),
                         f"{setup_worst[group]:+.4f}" if group in setup_worst else "--",
                         f"{hold_worst[group]:+.4f}" if group in hold_worst else "--"])
    text.append(table(["Path group", "Setup, slow", "Hold, fast"], rows, widths=[32, 11, 10]))
    text.append("")

    worst_setup = min(setup, key=lambda path: path["slack"])
    worst_hold = min(hold, key=lambda path: path["slack"])
    key = (path_key(worst_setup), path_key(worst_hold))
    if key in shown:
        text.append(paragraph(f"The worst setup and hold paths are those of section {shown[key]}."))
        text.append("")
        return "\n".join(text)
    shown[key] = number
    text.append(paragraph("The worst setup path at the slow corner and the worst hold path at "
                          "the fast corner are given in the following table."))
    text.append("")
    setup_rows = path_rows(worst_setup)
    hold_rows = path_rows(worst_hold)
    setup_cells, hold_cells = dict(setup_rows), dict(hold_rows)
    rows = [[item, setup_cells.get(item, "--"), hold_cells.get(item, "--")]
            for item in ITEMS if item in setup_cells or item in hold_cells]
    text.append(table(["Item", "Setup, slow", "Hold, fast"], rows, widths=[13, 46, 46]))
    text.append("")
    return "\n".join(text)


def excerpt(run, command):
    name = f"paths-{os.path.basename(run['folder'])}.rst"
    release = ", a release run" if run["release"] else ""
    text = [banner(name, f"worst timing paths of sign-off run {run['name']}"), ""]
    text.append(title(f"Worst timing paths of {run['name']}", "=", over=True))
    text.append("")
    text.append(paragraph(
        f"This excerpt is generated by ``scripts/worst_paths.py`` from the sign-off run folder "
        f"``{run['folder']}`` (verdict {run['verdict']}{release}, ``report.json`` sha256 "
        f"``{run['sha256']}``). It is written again, never edited, with the following command."))
    text.append("")
    text.append(f"    {command}")
    text.append("")
    text.append(paragraph(
        f"Each mode gives the worst setup path at the slow corner ({SLOW}) and the worst hold "
        f"path at the fast corner ({FAST}) of the sign-off's path reports. Times are in ns. A "
        f"clock arrival is the time at the clock pin of the launching or capturing register, or "
        f"at the reference pin of a port's delay. The stages are the three largest delay "
        f"increments of the data path, each at the pin that ends it."))
    text.append("")
    shown = {}
    for number, mode in enumerate(MODES, 1):
        text.append(mode_section(run, number, mode, shown))
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    command = "python3 scripts/worst_paths.py " + os.path.normpath(arguments.run)
    if arguments.output:
        command += " -o " + os.path.normpath(arguments.output)
    try:
        run = read_run(arguments.run)
        text = excerpt(run, command)
    except (ReportError, OSError) as error:
        sys.exit(f"worst_paths: {error}")

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
