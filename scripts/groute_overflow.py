#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# groute_overflow.py
# Global-route overflow from the router's congestion report
# -----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^violation type: (\S+) congestion$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
SOURCES = re.compile(r"^\s+srcs:")

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the last global route")
parser.add_argument("--limit", type=int, default=0, help="tracks of overflow allowed")
arguments = parser.parse_args()


def fail(message):
    print(f"groute_overflow: FAIL {message}")
    sys.exit(1)


try:
    with open(arguments.report) as stream:
        lines = stream.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.report}: {error}")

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

tracks = sum(edge["overflow"] for edge in edges)
for edge in sorted(edges, key=lambda edge: -edge["overflow"]):
    x0, y0, x1, y1 = edge["box"]
    print(f"{edge['direction']:<10} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um  "
          f"capacity {edge['capacity']}  usage {edge['usage']}")
summary = f"{tracks} tracks over capacity on {len(edges)} gcells, limit {arguments.limit}"
if tracks > arguments.limit:
    fail(summary)
print(f"groute_overflow: PASS {summary}")
