#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off provenance, summaries, cell lists and manifest
# ============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Refused(f"cannot read {path}: {error}")
    for key in ("name", "verdict", "inputs", "checks"):
        if key not in report:
            raise Refused(f"{path} has no '{key}'")
    return report


def commit_of(paths):
    """HEAD, marked where one of the paths differs from it."""
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Refused("the checkout has no git commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True)
    return head.stdout.strip() + ("+changes" if changed.stdout.strip() else "")


# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
def verify(arguments):
    """The sign-off's sources equal the checkout, and each handed-off layout
    file is byte for byte the one that the run judged."""
    report = read_report(arguments.report)
    faults = []
    if report.get("not_run"):
        faults.append(f"run {report['name']} left out {', '.join(report['not_run'])}: hand off only a whole run")
    sources = [key for key in report["inputs"] if not key.startswith("build/")]
    for key in sources:
        if not os.path.isfile(key):
            faults.append(f"{key} was read by the sign-off and is missing now")
        elif sha256(key) != report["inputs"][key]:
            faults.append(f"{key} has changed since the sign-off")
    judged = {}
    for key, digest in report["inputs"].items():
        judged.setdefault(os.path.basename(key), []).append((key, digest))
    for path in arguments.files:
        name = os.path.basename(path)
        if name not in judged:
            faults.append(f"{name} is not among the files that the sign-off read")
            continue
        # Several files of one name (the frozen start beside the final DEF)
        # are told apart by content, and the one that matched is named.
        candidates = judged[name]
        if len(candidates) > 1:
            digest_here = sha256(path)
            matches = [(key, digest) for key, digest in candidates if digest == digest_here]
            candidates = matches or candidates[:1]
        key, digest = candidates[0]
        if sha256(path) != digest:
            faults.append(f"{path} differs from {key} as the sign-off judged it: rebuilt since, so run the sign-off again")
        else:
            print(f"  {name}: equals {key} of run {report['name']}")
    if faults:
        raise Refused("\n".join(f"  {fault}" for fault in faults))
    print(f"run {report['name']}: verdict {report['verdict']}, {len(sources)} sources as in {commit_of(sources)}")
    if report["verdict"] != "PASS":
        failed = sorted(name for name, check in report["checks"].items() if check.get("status") in ("fail", "error"))
        print(f"  note: {report['name']} is not signed off; failing checks: {', '.join(failed) or 'none'}")


def fresh(arguments):
    """Own checks that rest on the sign-off's files are newer than its runs."""
    newest = max(os.path.getmtime(report) for report in arguments.than)
    stale = [path for path in arguments.files if os.path.getmtime(path) < newest]
    if stale:
        raise Refused("\n".join(f"  {path} is older than the sign-off run; run the check again" for path in stale))


# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------
def summary(arguments):
    report = read_report(arguments.report)
    lines = [f"run {report['name']}, verdict {report['verdict']}, signoff {report.get('version', '?')}"]
    for name in arguments.checks:
        check = report["checks"].get(name)
        if check is None:
            raise Refused(f"{arguments.report} has no check '{name}'")
        lines.append("")
        lines.append(f"{name}: {check['status']}")
        for item in check.get("items", []):
            lines.append(f"  {item['status']:5} {item['name']}: {item.get('text', '')}")
        for figure, value in sorted(check.get("figures", {}).items()):
            lines.append(f"  figure {figure} = {value.get('value')}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------------
def netlist(arguments):
    """Instances of the layout whose master the netlist never uses (fill),
    and the count of the partitions' instances."""
    masters = {}
    text = pathlib.Path(arguments.netlist).read_text()
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        masters[master] = masters.get(master, 0) + 1
    for expected in arguments.instances:
        master, count = expected.split("=")
        if masters.get(master, 0) != int(count):
            raise Refused(f"{arguments.netlist} has {masters.get(master, 0)} instances of {master}, not {count}")
        print(f"  netlist: {count} instances of {master}")
    rows = []
    units = 1000.0
    inside = False
    entry = ""
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                words = entry.split()
                entry = ""
                if len(words) < 3 or words[0] != "-" or words[2] in masters:
                    continue
                where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                if not where:
                    raise Refused(f"{arguments.def_file}: {words[1]} has no placement")
                rows.append((words[1], words[2], int(where.group(1)) / units, int(where.group(2)) / units, where.group(3)))
    if not inside:
        raise Refused(f"{arguments.def_file} has no COMPONENTS")
    with open(arguments.physical, "w") as stream:
        stream.write("instance\tmaster\tx_um\ty_um\torientation\n")
        for row in rows:
            stream.write("%s\t%s\t%.3f\t%.3f\t%s\n" % row)
    kinds = {}
    for row in rows:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    listed = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
    print(f"  physical cells left out of the netlist: {listed or 'none'}")


def gds(arguments):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise Refused(f"{arguments.gds} has the top cells {tops}, not {arguments.top}")
    top = layout.cell(arguments.top)
    for expected in arguments.instances:
        master, count = expected.split("=")
        child = layout.cell(master)
        found = 0 if child is None else sum(1 for each in top.each_inst() if each.cell_index == child.cell_index())
        if found != int(count):
            raise Refused(f"{arguments.gds} places {found} instances of {master} in {arguments.top}, not {count}")
        if child.is_empty():
            raise Refused(f"{arguments.gds}: {master} is placed but its layout is not merged")
        print(f"  GDS {arguments.top}: {count} instances of {master}, merged with {child.child_cells()} cells below it")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def manifest(arguments):
    root = pathlib.Path(arguments.root)
    runs = {}
    for entry in arguments.run:
        key, path = entry.split("=", 1)
        report = read_report(path)
        top = report.get("top", report["name"])
        if key != top and not key.startswith(top + "_"):
            raise Refused(f"{path} is a run of {top}, not of {key}")
        runs[key] = (report, sha256(path), path)
    origins = {}
    for line in pathlib.Path(arguments.origins).read_text().splitlines():
        destination, origin = line.split("\t")
        origins[destination] = origin
    sources = sorted({key for report, _, _ in runs.values() for key in report["inputs"] if not key.startswith("build/")})
    commit = commit_of(sources)
    files = sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file())
    files = [name for name in files if name != arguments.out]
    unknown = [name for name in files if name not in origins]
    if unknown:
        raise Refused("files of unknown origin in the hand-off: " + ", ".join(unknown[:5]))

    # A speed grade's files sit in a folder grade_SPEED of their level, or
    # carry the grade's run in their name (gdm_core_125.func.sdc).
    def run_of(parts):
        for key in runs:
            grade = key[len(parts[0]) + 1:]
            if key.startswith(parts[0] + "_") and (f"grade_{grade}" in parts[1:-1] or parts[-1].startswith(key + ".")):
                return key
        return parts[0]

    levels = sorted(key for key in runs if (root / key).is_dir())
    lines = ["# generated by scripts/handoff.py through make handoff"]
    for key, (report, digest, path) in sorted(runs.items()):
        lines.append(f"# run {report['name']}\t{path}\tverdict {report['verdict']}\tsignoff {report.get('version', '?')}\treport.json sha256 {digest}")
    lines.append(f"# commit {commit}: the sources that the runs read, as in the checkout")
    lines.append("file\tlevel\tkind\trun\tcommit\torigin\tbytes\tsha256")
    counted = {key: 0 for key in runs}
    for name in files:
        parts = name.split("/")
        if parts[0] in levels:
            level = parts[0]
            key = run_of(parts)
            run = runs[key][0]["name"]
            counted[key] += 1
            if parts[1] == "reports":
                kind = "report/" + (parts[3] if parts[2].startswith("grade_") else parts[2])
            else:
                kind = parts[1]
        else:
            level = run = "+".join(levels)
            kind = f"report/{parts[0]}"
        path = root / name
        lines.append("\t".join([name, level, kind, run, commit, origins[name],
                                str(path.stat().st_size), sha256(path)]))
    empty = [key for key in runs if counted[key] == 0]
    if empty:
        raise Refused("runs with no file in the hand-off: " + ", ".join(empty))
    (root / arguments.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {root / arguments.out}")


# ----------------------------------------------------------------------------
# Inputs of the runs and their confirmation
# ----------------------------------------------------------------------------
def inputs(arguments):
    """The files that sign-off runs read, with their checksums, as a table."""
    header = [f"# generated by scripts/handoff.py inputs from the report.json of the {arguments.label}"]
    rows = []
    for path in arguments.reports:
        report = read_report(path)
        release = "release run" if report.get("release") else "not a release run"
        header.append(f"# run {report['name']}\t{release}\tverdict {report['verdict']}\tsignoff {report.get('version', '?')}"
                      f"\treport.json sha256 {sha256(path)}")
        rows += [f"{report['name']}\t{key}\t{digest}" for key, digest in sorted(report["inputs"].items())]
    pathlib.Path(arguments.out).write_text("\n".join(header + ["run\tpath\tsha256"] + rows) + "\n")
    print(f"inputs: {len(rows)} files of {len(arguments.reports)} runs in {arguments.out}")


def read_table(path, columns):
    """Comment lines and the rows of a tab-separated table, by column name."""
    comments, rows, names = [], [], None
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            comments.append(line)
        elif names is None:
            names = line.split("\t")
            missing = [column for column in columns if column not in names]
            if missing:
                raise Refused(f"{path}:{number}: no column {', '.join(missing)}")
        else:
            values = line.split("\t")
            if len(values) != len(names):
                raise Refused(f"{path}:{number}: {len(values)} fields, not {len(names)}")
            rows.append(dict(zip(names, values)))
    if names is None or not rows:
        raise Refused(f"{path} holds no table")
    return comments, rows


def run_digests(comments):
    """report.json checksum of each run, from the '# run' lines."""
    found = {}
    for line in comments:
        match = re.match(r"# run (\S+)\t.*report\.json sha256 ([0-9a-f]{64})", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def confirm(arguments):
    """Each hand-off file that a run's report names with the same checksum."""
    comments, files = read_table(arguments.manifest, ["file", "origin", "sha256"])
    named = {}
    if arguments.inputs:
        table_comments, rows = read_table(arguments.inputs, ["run", "path", "sha256"])
        reports = run_digests(table_comments)
        for row in rows:
            named.setdefault(row["run"], {})[row["path"]] = row["sha256"]
    else:
        reports = {}
        for path in arguments.reports:
            report = read_report(path)
            reports[report["name"]] = sha256(path)
            named[report["name"]] = dict(report["inputs"])
    faults = []

    # The manifest must come from the same reports
    runs = run_digests(comments)
    if not runs:
        faults.append(f"{arguments.manifest} names no run with its report.json sha256")
    for run, digest in sorted(runs.items()):
        if run not in reports:
            faults.append(f"run {run} of the manifest is not among the reports")
        elif reports[run] != digest:
            faults.append(f"run {run}: the manifest was made from another report.json ({digest[:12]}, not {reports[run][:12]})")

    confirmed, unnamed, differ = [], [], []
    for entry in files:
        matches = [(run, key) for run, keys in sorted(named.items())
                   for key, digest in sorted(keys.items()) if digest == entry["sha256"]]
        alike = [(run, key) for run, key in matches if os.path.basename(key) == os.path.basename(entry["file"])]
        matches = [f"{run} {key}" for run, key in alike or matches]
        # Only a copy has a bare path as its origin, given from the
        # checkout's root or whole, so the longest input path that ends it
        # is the one that names it. Summaries and rewritten files are not
        # held to the files that they were made from.
        origin = entry["origin"] if len(entry["origin"].split()) == 1 else ""
        ending = [(run, key, digest) for run, keys in sorted(named.items()) for key, digest in sorted(keys.items())
                  if origin and (origin == key or origin.endswith("/" + key))]
        longest = max((len(key) for _, key, _ in ending), default=0)
        others = [f"{run} {key} ({digest[:12]})" for run, key, digest in ending
                  if len(key) == longest and digest != entry["sha256"]]
        if others:
            differ.append((entry["file"], entry["sha256"], others))
        elif matches:
            confirmed.append((entry["file"], matches))
        else:
            unnamed.append(entry["file"])

    print(f"confirmed by the reports ({len(confirmed)}):")
    for name, matches in confirmed:
        print(f"  {name}: {', '.join(matches)}")
    print(f"not named by the reports ({len(unnamed)}):")
    for name in unnamed:
        print(f"  {name}")
    print(f"named by the reports with another sha256 ({len(differ)}):")
    for name, digest, others in differ:
        print(f"  {name} ({digest[:12]}) differs from {', '.join(others)}")
        faults.append(f"{name} differs from {others[0]}")
    print(f"confirm: {len(files)} files, {len(confirmed)} confirmed, {len(unnamed)} not named by the reports, "
          f"{len(differ)} differ")
    if faults:
        raise Refused("\n".join(f"  {fault}" for fault in faults))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("verify")
    command.add_argument("report")
    command.add_argument("files", nargs="*")
    command.set_defaults(handler=verify)

    command = commands.add_parser("fresh")
    command.add_argument("--than", nargs="+", required=True)
    command.add_argument("--files", nargs="+", required=True)
    command.set_defaults(handler=fresh)

    command = commands.add_parser("summary")
    command.add_argument("report")
    command.add_argument("out")
    command.add_argument("checks", nargs="+")
    command.set_defaults(handler=summary)

    command = commands.add_parser("netlist")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--physical", required=True)
    command.add_argument("--instances", nargs="*", default=[])
    command.set_defaults(handler=netlist)

    command = commands.add_parser("gds")
    command.add_argument("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--instances", nargs="*", default=[])
    command.set_defaults(handler=gds)

    command = commands.add_parser("manifest")
    command.add_argument("root")
    command.add_argument("--origins", required=True)
    command.add_argument("--run", action="append", default=[])
    command.add_argument("--out", default="MANIFEST.tsv")
    command.set_defaults(handler=manifest)

    command = commands.add_parser("inputs")
    command.add_argument("reports", nargs="+")
    command.add_argument("--out", required=True)
    command.add_argument("--label", required=True)
    command.set_defaults(handler=inputs)

    command = commands.add_parser("confirm")
    command.add_argument("manifest")
    against = command.add_mutually_exclusive_group(required=True)
    against.add_argument("--inputs")
    against.add_argument("--reports", nargs="+")
    command.set_defaults(handler=confirm)

    arguments = parser.parse_args()
    try:
        arguments.handler(arguments)
    except Refused as error:
        print(f"hand-off {arguments.command}: FAIL\n{error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
