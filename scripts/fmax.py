#!/usr/bin/env python3
# ============================================================================
# fmax.py : shortest core clock period from sign-off setup reports
# ============================================================================
"""Find the shortest clk period at which every setup, recovery and max-delay
check of one or more sign-off runs keeps slack of at least zero.

    fmax.py RUN [RUN ...] [--target NS] [-o FILE]

Each run folder holds report.json and timing/MODE/slow_1p08V_125C/
{setup.rpt,sta.tsv,effective.sdc,min_period.rpt}. The script fails on a
missing report or section and on a path line that it cannot read.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import worst_paths as reports  # noqa: E402
from worst_paths import ReportError, fail, literal, paragraph, table, title  # noqa: E402

CLOCK = "clk"
SETUP_CHECKS = ("setup", "recovery", "output setup")
EPSILON = 1e-9


# ============================================================================
# Effective constraints
# ============================================================================

def read_sdc(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing report")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    sdc = {"clocks": {}, "input": {}, "output": {}, "max_delay": [], "multicycle": False}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) -period (\S+)", line)
            if not match:
                fail(f"{where}: cannot parse '{line.strip()}'")
            sdc["clocks"][match.group(1)] = float(match.group(2))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.match(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)"
                             r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if not match:
                fail(f"{where}: cannot parse '{line.strip()}'")
            side, value, clock, options, ports = match.groups()
            if "-min" in options.split():
                continue
            for port in ports.split():
                sdc[side][port] = (clock, float(value))
        elif words[0] == "set_max_delay":
            sdc["max_delay"].append(float(words[-1]))
        elif words[0] == "set_multicycle_path":
            sdc["multicycle"] = True
    if CLOCK not in sdc["clocks"]:
        fail(f"{path}: no create_clock of {CLOCK}")
    return sdc


def read_min_period(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing report")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("Min") or text.startswith("Pin") or set(text) == {"-"}:
                continue
            match = re.match(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", text)
            if not match:
                fail(f"{path}:{number}: cannot parse '{text}'")
            rows.append({"pin": match.group(1), "period": float(match.group(2)),
                         "minimum": float(match.group(3))})
    return rows


# ============================================================================
# Slack against the period
# ============================================================================

# a of slack(P) = slack0 - a (P0 - P), read from the path's own lines
def coefficient(path, period, sdc):
    where = path["where"]
    terms = []
    if path["bound"]:
        kind, value = path["bound"]
        if abs(value - period) > reports.TOLERANCE:
            fail(f"{where}: {kind} {value:.4f} is not one {CLOCK} period, so its move is unknown")
        if path["launch_edge"] and abs(path["launch_edge"][2]) > reports.TOLERANCE:
            fail(f"{where}: a bounded path launched at {path['launch_edge'][2]:.4f}")
        edges = 1.0
        terms.append("max delay of one period")
    else:
        if path["launch_edge"] is None or path["capture_edge"] is None:
            fail(f"{where}: a clocked path without its launch or capture edge")
        launch_clock, _, launch_time = path["launch_edge"]
        capture_clock, _, capture_time = path["capture_edge"]
        if launch_clock != capture_clock:
            fail(f"{where}: {launch_clock} to {capture_clock} without a max-delay bound")
        if capture_clock == CLOCK:
            edges = (capture_time - launch_time) / period
            terms.append(f"edges {edges:.3f}")
        else:
            edges = 0.0
            terms.append(f"{capture_clock} alone")

    outside = 0.0
    for side, delay, port, clock in (("input", path["input_delay"], path["start"], path["start_clock"]),
                                     ("output", path["output_delay"], path["end"], path["end_clock"])):
        if delay is None:
            continue
        if port not in sdc[side]:
            fail(f"{where}: no {side} delay of {port} in the effective constraints")
        sdc_clock, sdc_value = sdc[side][port]
        if sdc_clock != clock or abs(sdc_value - delay) > reports.TOLERANCE:
            fail(f"{where}: {side} delay {delay:.4f} on {clock} differs from the constraints' "
                 f"{sdc_value:.4f} on {sdc_clock}")
        if clock == CLOCK:
            outside += delay / period
            terms.append(f"{side} {delay / period:.3f}")

    a = edges - outside
    if a < -EPSILON or a > 1 + EPSILON:
        fail(f"{where}: a = {a:.3f} lies outside 0 to 1")
    return a, ", ".join(terms)


def zero_slack_period(slack, a, period):
    if a <= EPSILON:
        return None if slack >= 0 else float("inf")
    return period - slack / a


def end_pin(path):
    return path["launch"][-1]["pin"]


def analyse_mode(run, mode, period, target):
    folder = reports.timing_file(run["folder"], mode, reports.SLOW, "")
    setup_report = os.path.join(folder, "setup.rpt")
    paths = reports.read_report(setup_report)
    facts = reports.read_facts(os.path.join(folder, "sta.tsv"))
    sdc = read_sdc(os.path.join(folder, "effective.sdc"))
    floor = read_min_period(os.path.join(folder, "min_period.rpt"))
    reports.check_worst(paths, facts, "max", setup_report)
    if sdc["multicycle"]:
        fail(f"{folder}: multicycle paths, so a may exceed 1 on paths that are not printed")

    mode_period = sdc["clocks"][CLOCK]
    if abs(facts["clocks"].get(CLOCK, -1) - mode_period) > reports.TOLERANCE:
        fail(f"{folder}: the {CLOCK} period of sta.tsv differs from the effective constraints")
    moves = abs(mode_period - period) <= reports.TOLERANCE
    result = {"mode": mode, "clock": mode_period, "moves": moves, "paths": [], "groups": [],
              "floor": floor}

    for path in paths:
        if path["type"] != "max":
            fail(f"{path['where']}: a min path in the setup report")
        a, reading = coefficient(path, period, sdc) if moves else (0.0, f"{CLOCK} fixed at {mode_period:.3f}")
        result["paths"].append({"path": path, "a": a, "reading": reading,
                                "period": zero_slack_period(path["slack"], a, period),
                                "target": path["slack"] - a * (period - target) if target else None})

    moving = sorted((entry for entry in result["paths"] if entry["period"] is not None),
                    key=lambda entry: -entry["period"])
    result["limit"] = moving[0] if moving else None
    result["next"] = moving[1] if len(moving) > 1 else None

    # Paths that setup.rpt leaves out have at least the slack of their
    # group's last printed path, or of their printed endpoint, and a <= 1.
    for group in dict.fromkeys(entry["path"]["group"] for entry in result["paths"]):
        members = [entry for entry in result["paths"] if entry["path"]["group"] == group]
        last = max(entry["path"]["slack"] for entry in members)
        exposed = min([last] + [entry["path"]["slack"] for entry in members if entry["a"] < 1 - EPSILON])
        result["groups"].append({"group": group, "printed": len(members), "last": last,
                                 "exposed": exposed, "bound": period - exposed if moves else None})

    # The same bound over the run's per-endpoint slacks, which hold each
    # endpoint's worst path of every group
    ends = [fact for fact in facts["slacks"] if fact["side"] == "max" and fact["check"] in SETUP_CHECKS]
    if not ends:
        fail(f"{folder}/sta.tsv: no setup, recovery or output setup slack")
    matched = set()
    for entry in result["paths"]:
        pin, slack = end_pin(entry["path"]), entry["path"]["slack"]
        found = [number for number, fact in enumerate(ends)
                 if fact["pin"] == pin and abs(fact["slack"] - slack) <= reports.TOLERANCE]
        if not found:
            fail(f"{entry['path']['where']}: no endpoint slack of {pin} in sta.tsv matches {slack:.4f}")
        matched.update(found)
    unprinted = [fact for number, fact in enumerate(ends) if number not in matched]
    least = min(unprinted, key=lambda fact: fact["slack"]) if unprinted else None
    exposed = [entry for entry in result["paths"] if entry["a"] < 1 - EPSILON]
    slack = min(([least["slack"]] if least else []) + [entry["path"]["slack"] for entry in exposed],
                default=None)
    result["endpoints"] = {"count": len(ends), "unprinted": len(unprinted), "least": least,
                           "bound": period - slack if slack is not None and moves else None}
    return result


def analyse_run(folder, target):
    run = reports.read_run(folder)
    func = read_sdc(reports.timing_file(folder, "func", reports.SLOW, "effective.sdc"))
    period = func["clocks"][CLOCK]
    modes = [analyse_mode(run, mode, period, target) for mode in reports.MODES]

    limits = [mode["limit"] | {"mode": mode["mode"]} for mode in modes if mode["limit"]]
    if not limits:
        fail(f"{folder}: no path moves with {CLOCK}")
    worst = max(limits, key=lambda entry: entry["period"])
    worst["modes"] = [entry["mode"] for entry in limits
                      if abs(entry["period"] - worst["period"]) <= EPSILON
                      and (entry["path"]["start"], entry["path"]["end"]) == (worst["path"]["start"], worst["path"]["end"])]
    floor = max((row | {"mode": mode["mode"]} for mode in modes if mode["moves"] for row in mode["floor"]),
                key=lambda row: row["minimum"], default=None)
    bounds = [group["bound"] for mode in modes for group in mode["groups"] if group["bound"] is not None]
    return {"run": run, "period": period, "modes": modes, "limit": worst, "floor": floor,
            "bound": max(bounds) if bounds else None}


# ============================================================================
# Record
# ============================================================================

def mhz(period):
    return f"{1000.0 / period:.1f}"


def path_text(path):
    return f"{literal(path['start'])} to {literal(path['end'])}"


def level_period(level):
    period = level["limit"]["period"]
    if level["floor"] and level["floor"]["minimum"] > period:
        period = level["floor"]["minimum"]
    return period


def record(levels, command, target):
    text = [reports.banner("fmax.rst", "shortest core clock period of the sign-off runs"), ""]
    text.append(title("Shortest core clock period", "=", over=True))
    text.append("")
    runs = [f"``{level['run']['folder']}`` (verdict {level['run']['verdict']}, "
            f"``report.json`` sha256 ``{level['run']['sha256']}``)" for level in levels]
    runs = " and ".join([", ".join(runs[:-1]), runs[-1]] if len(runs) > 1 else runs)
    text.append(paragraph(
        f"This record is generated by ``scripts/fmax.py`` from the setup reports at the slow "
        f"corner of the sign-off runs {runs}. It is written again, never edited, with the "
        f"following command."))
    text.append("")
    text.append(f"    {command}")
    text.append("")

    text.append(title("1. Method", "="))
    text.append("")
    period = levels[0]["period"]
    text.append(paragraph(
        f"A path's slack at a {CLOCK} period P is its slack at {period:.3f} ns less "
        f"a({period:.3f} - P). The factor a is read from the path's lines: the capture edge less "
        f"the launch edge in periods of {CLOCK}, less each port delay on {CLOCK} as a fraction of "
        f"the period, or 1 for a max-delay bound of one period. It is 0 for paths of reg_clk alone "
        f"and in every mode in which {CLOCK} does not run at {period:.3f} ns (scan shift). Setup "
        f"uncertainty, library times, clock latencies and the other clocks stay as they are. "
        f"Every port delay is compared with the effective constraints."))
    text.append("")
    text.append(paragraph(
        "The path reports print the five worst endpoints of each path group. A path that is "
        "not printed has at least the slack of its group's last printed path, or of its printed "
        "endpoint where that endpoint's path has a below 1, and a of at most 1, since the "
        "constraints hold no multicycle path. That gives a bound on the period that such a "
        "path can need."))
    text.append("")

    text.append(title("2. Result", "="))
    text.append("")
    text.append(paragraph("The shortest period of each level is given in the following table."))
    text.append("")
    rows = []
    for level in levels:
        limit = level["limit"]
        row = [level["run"]["name"], f"{level_period(level):.4f}", mhz(level_period(level)),
               f"{', '.join(limit['modes'])}, {path_text(limit['path'])} ({limit['path']['group']})"]
        if target:
            row.append(f"{min(entry['target'] for mode in level['modes'] for entry in mode['paths']):+.4f}")
        rows.append(row)
    header = ["Level", "Period (ns)", "Fmax (MHz)", "Limiting modes and path"]
    widths = [8, 11, 10, 46]
    if target:
        header.append(f"Printed WNS at {target:.3f} ns")
        widths.append(10)
    text.append(table(header, rows, widths=widths))
    text.append("")
    chip = max(levels, key=level_period)
    sentence = (f"Both levels together allow {level_period(chip):.4f} ns "
                f"({mhz(level_period(chip))} MHz), which {chip['run']['name']} sets.")
    floors = [level for level in levels if level["floor"]]
    for level in floors:
        floor = level["floor"]
        sentence += (f" The minimum period check of {level['run']['name']} reads "
                     f"{floor['minimum']:.4f} ns at {literal(floor['pin'])}, which "
                     f"{'sets its period' if floor['minimum'] > level['limit']['period'] else 'lies below the period of its paths'}.")
    text.append(paragraph(sentence))
    text.append("")
    text.append(paragraph(
        f"The figures are projected from the reports at {levels[0]['period']:.3f} ns. No timing "
        f"run at a shorter period was made for this record."))
    text.append("")

    text.append(title("3. Limiting paths by mode", "="))
    text.append("")
    text.append(paragraph(
        "The limiting path of each mode and the next path are given in the following table. "
        "The margin is the difference between their periods."))
    text.append("")
    rows = []
    for level in levels:
        for mode in level["modes"]:
            if not mode["moves"]:
                rows.append([level["run"]["name"], mode["mode"], "--", "--",
                             f"none, {CLOCK} fixed at {mode['clock']:.3f} ns", "--", "--"])
                continue
            limit, after = mode["limit"], mode["next"]
            rows.append([level["run"]["name"], mode["mode"], f"{limit['period']:.4f}", mhz(limit["period"]),
                         f"{path_text(limit['path'])} ({limit['path']['group']}, slack "
                         f"{limit['path']['slack']:+.4f}, a {limit['a']:.3f} from {limit['reading']})",
                         f"{path_text(after['path'])} ({after['path']['group']}, {after['period']:.4f} ns)"
                         if after else "none",
                         f"{limit['period'] - after['period']:.4f}" if after else "--"])
    text.append(table(["Level", "Mode", "Period (ns)", "MHz", "Limiting path", "Next path", "Margin (ns)"],
                      rows, widths=[8, 12, 11, 5, 46, 46, 11]))
    text.append("")

    text.append(title("4. Paths not printed", "="))
    text.append("")
    text.append(paragraph(
        "The bound for the paths that are not printed is given for each path group in the "
        "following table. A bound above the level's period could limit."))
    text.append("")
    rows = []
    for level in levels:
        for mode in level["modes"]:
            if not mode["moves"]:
                continue
            for group in mode["groups"]:
                rows.append([level["run"]["name"], mode["mode"], group["group"], str(group["printed"]),
                             f"{group['last']:+.4f}", f"{group['exposed']:+.4f}", f"{group['bound']:.4f}",
                             "yes" if group["bound"] > level_period(level) + EPSILON else "no"])
    text.append(table(["Level", "Mode", "Group", "Printed", "Last slack", "Least slack", "Bound (ns)",
                       "Could limit"], rows, widths=[8, 12, 12, 7, 10, 11, 10, 11]))
    text.append("")
    text.append(paragraph(
        "The run's per-endpoint slacks, one for each endpoint and group, give the same bound "
        "over the setup, recovery and output slacks that no printed path matches, in the "
        "following table."))
    text.append("")
    rows = []
    for level in levels:
        for mode in level["modes"]:
            if not mode["moves"]:
                continue
            ends = mode["endpoints"]
            least = ends["least"]
            rows.append([level["run"]["name"], mode["mode"], str(ends["count"]), str(ends["unprinted"]),
                         f"{least['slack']:+.4f} at {literal(least['pin'])}" if least else "--",
                         f"{ends['bound']:.4f}" if least else "--",
                         "yes" if least and ends["bound"] > level_period(level) + EPSILON else "no"])
    text.append(table(["Level", "Mode", "Slacks", "Not printed", "Least slack not printed",
                       "Bound (ns)", "Could limit"], rows, widths=[8, 12, 9, 11, 46, 10, 11]))
    text.append("")
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--target", type=float, help="period in ns at which to give the printed WNS")
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    command = "python3 scripts/fmax.py " + " ".join(os.path.normpath(run) for run in arguments.runs)
    if arguments.target:
        command += f" --target {arguments.target:.3f}"
    if arguments.output:
        command += " -o " + os.path.normpath(arguments.output)
    try:
        levels = [analyse_run(run, arguments.target) for run in arguments.runs]
        periods = {level["period"] for level in levels}
        if len(periods) > 1:
            fail(f"the runs have different {CLOCK} periods: {sorted(periods)}")
        text = record(levels, command, arguments.target)
    except (ReportError, OSError) as error:
        sys.exit(f"fmax: {error}")

    for level in levels:
        limit = level["limit"]
        print(f"{level['run']['name']}: {level_period(level):.4f} ns ({mhz(level_period(level))} MHz), "
              f"{limit['mode']} {limit['path']['start']} to {limit['path']['end']}", file=sys.stderr)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
