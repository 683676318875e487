#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# groute_overflow.py
# Global-route overflow before detailed routing
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^violation type: (\S+) congestion$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
SOURCES = re.compile(r"^\s+srcs:")

FIGURE = re.compile(r"^(first_route_tracks|repaired_tracks|incremental_route_tracks) (\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="overflow after the first and the repaired global route")
parser.add_argument("--report", required=True, help="congestion report of the last global route")
parser.add_argument("--limit", type=int, default=0, help="tracks of overflow allowed")
arguments = parser.parse_args()


def fail(message):
    print(f"groute_overflow: FAIL {message}")
    sys.exit(1)


figures = {}
try:
    with open(arguments.figures) as stream:
        for line in stream.read().splitlines():
            if not (match := FIGURE.match(line)):
                fail(f"line of {arguments.figures} not read: {line!r}")
            figures[match[1]] = int(match[2])
except OSError as error:
    fail(f"cannot read {arguments.figures}: {error}")
# An ECO's incremental route has one figure, and stands for the repaired one.
incremental = set(figures) == {"incremental_route_tracks"}
if incremental:
    figures = {"first_route_tracks": figures["incremental_route_tracks"],
               "repaired_tracks": figures["incremental_route_tracks"]}
elif set(figures) != {"first_route_tracks", "repaired_tracks"}:
    fail(f"{arguments.figures} lacks a figure")

# The router writes its report only where overflow is left.
lines = []
if figures["repaired_tracks"] > 0:
    try:
        with open(arguments.report) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"overflow left but no report: {error}")

# Each entry is a type line, its nets, the count and the box.
edges = []
entry = None
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    if match := ENTRY.match(line):
        entry = {"direction": match[1]}
        edges.append(entry)
    elif entry is None:
        fail(f"line {number} stands outside an entry: {line!r}")
    elif match := COMMENT.match(line):
        entry["capacity"], entry["usage"], entry["overflow"] = map(int, match.groups())
    elif match := BOX.match(line):
        entry["box"] = tuple(float(value) for value in match.groups()[:4])
    elif not SOURCES.match(line):
        fail(f"line {number} not read: {line!r}")

for edge in edges:
    if "overflow" not in edge or "box" not in edge:
        fail(f"an entry of {arguments.report} has no count or no box")

tracks = figures["repaired_tracks"]
for edge in sorted(edges, key=lambda edge: -edge["overflow"]):
    x0, y0, x1, y1 = edge["box"]
    print(f"{edge['direction']:<10} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um  "
          f"capacity {edge['capacity']}  usage {edge['usage']}")
summary = (f"{tracks} tracks over capacity after repair, {figures['first_route_tracks']} "
           f"after the first route, limit {arguments.limit}")
if incremental:
    summary = f"{tracks} tracks over capacity after the incremental route, limit {arguments.limit}"
if tracks > arguments.limit:
    fail(summary)
print(f"groute_overflow: PASS {summary}")
