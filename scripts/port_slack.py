#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_slack.py
# Port slack of stand-alone against project constraints
# -----------------------------------------------------------------------------

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

INTERFACES = [
    ("seg_", r"^seg_"),
    ("fr_", r"^fr_"),
    ("ro_", r"^ro_"),
    ("ri_", r"^ri_"),
    ("s_axi_", r"^s_axi_"),
    ("rst_n, axi_phase", r"^(rst_n|axi_phase)$"),
    ("scan_", r"^scan_"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"port_slack: FAIL {message}")


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e9 else None


# Slack of each output port as the sign-off's timing table of a mode and
# corner gives it, in ps. Inputs are left out, because the table gives each
# endpoint's worst path only.
def signoff_outputs(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 5 and fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                slacks[fields[5], "setup" if fields[1] == "max" else "hold"] = 1000 * float(fields[4])
    if not slacks:
        raise ValueError(f"{path}: no output slack")
    return slacks


def read_table(path):
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no ports")
    return {row["port"]: row for row in rows}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--folder", type=Path, required=True, help="folder of the slack tables")
parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER of each pair of tables")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--run", required=True, help="run named in the caption")
parser.add_argument("--sdc", type=Path, nargs="+", default=[], help="stand-alone files for the insertion table")
parser.add_argument("--signoff", type=Path, help="sign-off run whose output slacks are shown beside")
parser.add_argument("--csv", type=Path, required=True)
parser.add_argument("--output", type=Path, required=True, help="reStructuredText table")
arguments = parser.parse_args()

groups = collections.OrderedDict()
untimed = {}
signoff_largest = {}
compared = 0
largest = 0.0
for case in arguments.cases:
    mode, corner = case.rsplit("_", 1)
    try:
        project = read_table(arguments.folder / f"{case}_project.tsv")
        standalone = read_table(arguments.folder / f"{case}_standalone.tsv")
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))
        continue
    if set(project) != set(standalone):
        missing = sorted(set(project) - set(standalone))
        extra = sorted(set(standalone) - set(project))
        fail(f"{case}: ports differ, without a stand-alone delay {missing[:4]}, only stand-alone {extra[:4]}")
        continue

    reference = {}
    if arguments.signoff:
        try:
            reference = signoff_outputs(arguments.signoff / "timing" / mode / corner.upper() / "sta.tsv")
        except (OSError, ValueError, IndexError) as error:
            fail(str(error))
    worst = collections.defaultdict(lambda: (0.0, ""))
    untimed[case] = sorted(port for port, row in project.items()
                           if number(row["setup"]) is None and number(row["hold"]) is None)
    for port, row in project.items():
        other = standalone[port]
        if row["clock"] != other["clock"]:
            fail(f"{case} {port}: clock {row['clock']} in the project's constraints, {other['clock']} stand-alone")
        if port in untimed[case] and number(other["setup"]) is None and number(other["hold"]) is None:
            continue
        key = (mode, corner.upper(), interface(port), row["direction"], row["clock"])
        group = groups.setdefault(key, {"ports": 0, "setup": [], "hold": [], "difference": 0.0,
                                        "signoff": {"setup": [], "hold": []}, "signoff_difference": None})
        group["ports"] += 1
        for check in ("setup", "hold"):
            mine, theirs = number(other[check]), number(row[check])
            if (mine is None) != (theirs is None):
                fail(f"{case} {port}: {check} slack {row[check]} with the project's constraints, "
                     f"{other[check]} stand-alone")
                continue
            if mine is None:
                continue
            compared += 1
            group[check].append((theirs, mine))
            if (port, check) in reference:
                group["signoff"][check].append(reference[port, check])
                apart = abs(mine - reference[port, check])
                group["signoff_difference"] = max(group["signoff_difference"] or 0.0, apart)
                signoff_largest[mode] = max(signoff_largest.get(mode, 0.0), apart)
            difference = abs(mine - theirs)
            group["difference"] = max(group["difference"], difference)
            largest = max(largest, difference)
            if difference > worst[check][0]:
                worst[check] = (difference, f"{port} {check} {theirs:.3f} against {mine:.3f} ps")
    for check, (difference, text) in worst.items():
        if difference > arguments.tolerance:
            fail(f"{case} {text}, {difference:.3f} ps apart, over {arguments.tolerance} ps")

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

rows = []
for (mode, corner, name, direction, clock), group in groups.items():
    figures = []
    for check in ("setup", "hold"):
        pairs = group[check]
        if pairs:
            figures += [f"{min(pair[0] for pair in pairs):.1f}", f"{min(pair[1] for pair in pairs):.1f}"]
        else:
            figures += ["none", "none"]
    row = [mode, corner, name, direction, clock, str(group["ports"])] + figures + [f"{group['difference']:.3f}"]
    if arguments.signoff:
        signed = group["signoff"]
        row += [f"{min(signed['setup']):.1f}" if signed["setup"] else "",
                f"{min(signed['hold']):.1f}" if signed["hold"] else ""]
    rows.append(row)

headers = ["Mode", "Corner", "Interface", "Direction", "Clock", "Ports", "Setup, project", "Setup, stand-alone",
           "Hold, project", "Hold, stand-alone", "Apart"]
if arguments.signoff:
    headers += ["Setup, sign-off", "Hold, sign-off"]
with open(arguments.csv, "w", newline="") as handle:
    handle.write(f"# Written by scripts/port_slack.py from {arguments.folder}, run {arguments.run}\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(headers)
    writer.writerows(rows)

# Clock insertion as the header of each stand-alone file gives it.
INSERTION = re.compile(r"^#\s+(\w+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)$")
insertion_rows = []
for path in arguments.sdc:
    match = re.match(r"^\w+?_(\w+)_(\w+)\.sdc$", path.name)
    found = [INSERTION.match(line) for line in path.read_text().splitlines()] if path.is_file() else []
    found = [item for item in found if item]
    if not match or not found:
        fail(f"{path}: no clock insertion")
        continue
    for item in found:
        source = f"{item.group(4)} to {item.group(5)}" if float(item.group(5)) else ""
        insertion_rows.append([match.group(1), match.group(2).upper(), item.group(1), item.group(2), item.group(3),
                               source, f"``{item.group(6).rsplit('/', 1)[0]}``"])

# Interface names end in an underscore, which is markup in reStructuredText.
for row in rows:
    row[2] = ", ".join(f"``{part}``" for part in row[2].split(", "))
widths = [max(len(line[column]) for line in rows + [headers]) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)


def line(values):
    return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()


with open(arguments.output, "w") as output:
    output.write(f".. Written by scripts/port_slack.py from {arguments.folder}, run {arguments.run}.\n\n")
    output.write("The worst port slack of each interface is listed below in ps, timed once with\n"
                 "the project's constraints and once with the stand-alone files, on the same\n"
                 "netlist and signed-off parasitics, one corner a session. Apart is the largest\n"
                 "difference between the two on any one port of the row, setup or hold.\n\n")
    output.write("\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n")
    if arguments.signoff:
        figures = ", ".join(f"{difference:.3f} ps in {mode} mode" for mode, difference in signoff_largest.items())
        output.write(f"\nThe sign-off columns give the outputs' slack as the sign-off run in\n"
                     f"{arguments.signoff} reported it. The stand-alone files differ from it on\n"
                     f"any one output by at most {figures}.\n")
    by_ports = collections.OrderedDict()
    for case, ports in untimed.items():
        if ports:
            by_ports.setdefault(tuple(ports), []).append(case)
    for ports, cases in by_ports.items():
        where = " and ".join(f"{case.rsplit('_', 1)[0]} mode at {case.rsplit('_', 1)[1].upper()}" for case in cases)
        if len(ports) <= 8:
            named = ", ".join(f"``{port}``" for port in ports)
        else:
            counts = collections.Counter(interface(port) for port in ports)
            named = f"{len(ports)} ports (" + ", ".join(f"{count} of ``{name}``" for name, count in counts.items()) + ")"
        output.write(f"\nIn {where} no path is timed from {named}, which are counted in no row above.\n")
    if insertion_rows:
        names = ["Mode", "Corner", "Clock", "Early (ps)", "Late (ps)", "Source (ps)", "Reference register"]
        sizes = [max(len(row[column]) for row in insertion_rows + [names]) for column in range(len(names))]
        border = "  ".join("=" * size for size in sizes)

        def entry(values):
            return "  ".join(value.ljust(size) for value, size in zip(values, sizes)).rstrip()

        output.write("\nThe clock insertion that each stand-alone file adds to its budgets is listed\n"
                     "below. For ``axi_clk`` it counts from the clock gate's output, whose own\n"
                     "arrival from ``clk`` is given under source.\n\n")
        output.write("\n".join([border, entry(names), border] + [entry(row) for row in insertion_rows] +
                                [border]) + "\n")

with open(arguments.output) as text:
    print(text.read(), end="")
if not compared:
    fail("no port slack compared")
if failures:
    print(f"port_slack: FAIL {len(failures)} differences or faults")
    sys.exit(1)
print(f"port_slack: PASS {len(arguments.cases)} cases, {compared} port slacks within "
      f"{arguments.tolerance} ps, largest difference {largest:.3f} ps")
